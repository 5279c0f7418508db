// Shadow and active tap registers.
`include "walnut_config.vh"

module walnut_slice_taps #(
    parameter integer TAPS = `WALNUT_TAPS
) (
    input  wire               clk,
    input  wire               rst_n,
    input  wire [79:0]        tap_data,
    input  wire [1:0]         tap_index,
    input  wire               tap_load,
    input  wire               tap_commit,
    output reg  [TAPS*80-1:0] taps
);

    // Reset taps, 256 on the real part of XX and YY at index 1
    localparam [79:0]        UNITY = {10'd0, 10'd256, 50'd0, 10'd256};
    localparam [TAPS*80-1:0] IDENTITY = {{(TAPS*80-80){1'b0}}, UNITY} << 80;

    wire [TAPS*80-1:0] shadow;

    genvar tap;

    // Shadow taps
    generate
        for (tap = 0; tap < TAPS; tap = tap + 1) begin : shadow_tap
            localparam [1:0] INDEX = tap;
            reg [79:0] value;

            always @(posedge clk) begin
                if (!rst_n)
                    value <= IDENTITY[tap*80 +: 80];
                else if (tap_load && tap_index == INDEX)
                    value <= tap_data;
            end

            assign shadow[tap*80 +: 80] = value;
        end
    endgenerate

    // Active taps
    always @(posedge clk) begin
        if (!rst_n)
            taps <= IDENTITY;
        else if (tap_commit)
            taps <= shadow;
    end

endmodule
