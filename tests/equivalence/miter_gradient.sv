// Release 1.2's gradient against the working one, equal once stage 13 has filled
`include "walnut_config.vh"

module miter_gradient #(
    parameter integer TAPS = `WALNUT_TAPS
) (
    input wire                clk,
    input wire [47:0]         error,
    input wire [8:0]          cosine,
    input wire [8:0]          sine,
    input wire [24*TAPS+23:0] window
);

    // Release 1.2 takes every tap input of both positions
    wire [TAPS*48-1:0] symbols;

    genvar position;
    genvar tap;

    generate
        for (position = 0; position < 2; position = position + 1) begin : lane
            for (tap = 0; tap < TAPS; tap = tap + 1) begin : tap_symbol
                assign symbols[(position*TAPS + tap)*24 +: 24] = window[(position - tap + TAPS - 1)*24 +: 24];
            end
        end
    endgenerate

    wire [TAPS*8*14-1:0] gradient_release;
    wire [TAPS*8*14-1:0] gradient_current;

    release_walnut_slice_gradient u_release (
        .clk      (clk),
        .error    (error),
        .cosine   (cosine),
        .sine     (sine),
        .symbols  (symbols),
        .gradient (gradient_release)
    );

    // The sanity run's working copy sees the window's lowest bit inverted
`ifdef SANITY
    wire [24*TAPS+23:0] current_window = window ^ 1;
`else
    wire [24*TAPS+23:0] current_window = window;
`endif

    walnut_slice_gradient u_current (
        .clk      (clk),
        .error    (error),
        .cosine   (cosine),
        .sine     (sine),
        .symbols  (current_window),
        .gradient (gradient_current)
    );

    // The assert is made at the latency's edge after the start alone. Both
    // copies start from any state, so this covers every later edge too, and
    // no trace of the induction step holds the start, so the base case
    // carries the proof.
    wire start;

    formal_start u_start (
        .start (start)
    );

    reg [4:1] after_start = 4'd0;

    always @(posedge clk) begin
        after_start <= {after_start[3:1], start};
    end

    // The proof is taken in two runs. ROTATE compares the rotated errors of
    // stage 11, and the other run, whose script drives release 1.2's rotated
    // errors from the working copy's, compares the gradients. In one run the
    // solver has to show that multipliers on different but equal inputs agree,
    // which took it over 2 minutes against 20 seconds for the two.
`ifdef ROTATE
    genvar component;

    generate
        for (component = 0; component < 4; component = component + 1) begin : rotated
            always @(*) begin
                if (after_start[2]) begin
                    assert (u_current.rotate_back[component].rotate_part[0].value
                        == u_release.rotate_back[component].rotated_re);
                    assert (u_current.rotate_back[component].rotate_part[1].value
                        == u_release.rotate_back[component].rotated_im);
                end
            end
        end
    endgenerate
`else
    always @(*) begin
        if (after_start[4])
            assert (gradient_current == gradient_release);
    end
`endif

endmodule
