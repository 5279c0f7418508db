// Gradient accumulators of the slice. The stage 13 gradient of every
// qualified word goes into one 24-bit accumulator per real tap component. A
// snapshot takes the accumulators with this edge's word included and clears
// them, and the tap engine reads the snapshots one tap index at a time.
`include "walnut_config.vh"

module walnut_slice_accumulator #(
    parameter integer TAPS = `WALNUT_TAPS
) (
    input  wire                 clk,
    input  wire                 rst_n,
    input  wire [TAPS*8*14-1:0] gradient,
    input  wire                 valid,
    input  wire                 snap,
    input  wire [1:0]           index,
    output reg  [191:0]         grad_data
);

    wire [TAPS*8*24-1:0] snapshots;

    genvar component;

    generate
        for (component = 0; component < TAPS*8; component = component + 1) begin : accumulator
            wire [13:0] term = gradient[component*14 +: 14];
            reg  [23:0] total;
            reg  [23:0] snapshot;

            // Unqualified words are muxed out rather than zeroed, so an unknown
            // gradient never reaches the accumulator in simulation.
            wire [23:0] sum = valid ? total + {{10{term[13]}}, term} : total;

            always @(posedge clk) begin
                if (!rst_n) begin
                    total <= 24'd0;
                    snapshot <= 24'd0;
                end else if (snap) begin
                    total <= 24'd0;
                    snapshot <= sum;
                end else begin
                    total <= sum;
                end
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
