// Release 1.2's FFE against the working one, equal once stage 6 has filled
`include "walnut_config.vh"

module miter_ffe #(
    parameter integer TAPS = `WALNUT_TAPS
) (
    input wire               clk,
    input wire [TAPS*24-1:0] symbols,
    input wire [TAPS*80-1:0] taps
);

    wire [39:0] y_release;
    wire [39:0] y_current;

    release_walnut_slice_ffe u_release (
        .clk     (clk),
        .symbols (symbols),
        .taps    (taps),
        .y       (y_release)
    );

    walnut_slice_ffe u_current (
        .clk     (clk),
        .symbols (symbols),
        .taps    (taps),
        .y       (y_current)
    );

    // The assert is made at the latency's edge after the start alone. Both
    // copies start from any state, so this covers every later edge too, and
    // no trace of the induction step holds the start, so the base case
    // carries the proof.
    wire start;

    formal_start u_start (
        .start (start)
    );

    reg [3:1] after_start = 3'd0;

    always @(posedge clk) begin
        after_start <= {after_start[2:1], start};
    end

    // One output component a run, given by COMPONENT (0 to 3: X real, X imaginary, Y real, Y imaginary)
    always @(*) begin
        if (after_start[3])
            assert (y_current[`COMPONENT*10 +: 10] == y_release[`COMPONENT*10 +: 10]);
    end

endmodule
