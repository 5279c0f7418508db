// Gradient accumulators of the slice. The stage 13 gradient of every
// qualified word goes into one 24-bit accumulator per real tap component. A
// snapshot takes the accumulators with this edge's word included and clears
// them, and the tap engine reads the snapshots one tap index at a time. The
// snapshots are clocked through a gate that opens only for a snapshot or the
// reset, because they hold their values for whole update periods.
`include "walnut_config.vh"

module walnut_slice_accumulator #(
    parameter integer TAPS = `WALNUT_TAPS
) (
    input  wire                 clk,
    input  wire                 rst_n,
    input  wire                 test_mode,
    input  wire [TAPS*8*14-1:0] gradient,
    input  wire                 valid,
    input  wire                 snap,
    input  wire [1:0]           index,
    output reg  [191:0]         grad_data
);

    wire [TAPS*8*24-1:0] snapshots;
    wire                 snapshot_clk;

    genvar component;

    walnut_clock_gate u_gate (
        .clk       (clk),
        .enable    (!rst_n || snap),
        .test_mode (test_mode),
        .gated_clk (snapshot_clk)
    );

    generate
        for (component = 0; component < TAPS*8; component = component + 1) begin : accumulator
            wire [13:0] term = gradient[component*14 +: 14];
            reg  [23:0] total;
            reg  [23:0] snapshot;

            // Unqualified words are muxed out rather than zeroed, so an unknown
            // gradient never reaches the accumulator in simulation.
            wire [23:0] sum = valid ? total + {{10{term[13]}}, term} : total;

            always @(posedge clk) begin
                if (!rst_n || snap)
                    total <= 24'd0;
                else
                    total <= sum;
            end

            always @(posedge snapshot_clk) begin
                if (!rst_n)
                    snapshot <= 24'd0;
                else
                    snapshot <= sum;
            end

            assign snapshots[component*24 +: 24] = snapshot;
        end
    endgenerate

    // Read port, indexes without taps read as zero
    wire [4*192-1:0] padded = {{((4-TAPS)*192){1'b0}}, snapshots};

    always @(posedge clk) begin
        grad_data <= padded[index*192 +: 192];
    end

endmodule
