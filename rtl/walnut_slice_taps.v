// Shadow and active tap registers. Each register set is clocked through its
// own gate, which opens only for a load, a commit or the reset, because the
// taps hold their values for whole update periods.
`include "walnut_config.vh"

module walnut_slice_taps #(
    parameter integer TAPS = `WALNUT_TAPS
) (
    input  wire               clk,
    input  wire               rst_n,
    input  wire               test_mode,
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
    wire               active_clk;

    genvar tap;

    // Shadow taps
    generate
        for (tap = 0; tap < TAPS; tap = tap + 1) begin : shadow_tap
            localparam [1:0] INDEX = tap;
            wire       shadow_clk;
            reg [79:0] value;

            walnut_clock_gate u_gate (
                .clk       (clk),
                .enable    (!rst_n || (tap_load && tap_index == INDEX)),
                .test_mode (test_mode),
                .gated_clk (shadow_clk)
            );

            always @(posedge shadow_clk) begin
                if (!rst_n)
                    value <= IDENTITY[tap*80 +: 80];
                else
                    value <= tap_data;
            end

            assign shadow[tap*80 +: 80] = value;
        end
    endgenerate

    // Active taps
    walnut_clock_gate u_gate (
        .clk       (clk),
        .enable    (!rst_n || tap_commit),
        .test_mode (test_mode),
        .gated_clk (active_clk)
    );

    always @(posedge active_clk) begin
        if (!rst_n)
            taps <= IDENTITY;
        else
            taps <= shadow;
    end

endmodule
