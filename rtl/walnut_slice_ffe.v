// Butterfly FFE of one output position, both polarizations. Each output
// component reduces the Booth rows of its eight products (two filters, every
// tap) and the rounding constant in one carry-save tree, and stage 4 holds the
// tree's bits 18:7 with the carry out of bits 6:0. Stage 5 adds them and
// saturates to 10 bits, and stage 6 is a copy that lines y up with the
// rotator's phase.
`include "walnut_config.vh"

module walnut_slice_ffe #(
    parameter integer TAPS = `WALNUT_TAPS
) (
    input  wire               clk,
    input  wire [TAPS*24-1:0] symbols,
    input  wire [TAPS*80-1:0] taps,
    output wire [39:0]        y
);

    localparam integer PRODUCTS = 4 * TAPS;
    localparam integer WORDS = 4 * PRODUCTS + 1;

    // Sign constants of every product and the rounding constant, folded at elaboration
    function automatic [18:0] constant(input [PRODUCTS*19-1:0] offsets);
        integer index;
        begin
            constant = 19'd64;
            for (index = 0; index < PRODUCTS; index = index + 1)
                constant = constant + offsets[index*19 +: 19];
        end
    endfunction

    genvar polarization;
    genvar part;
    genvar product;

    generate
        for (polarization = 0; polarization < 2; polarization = polarization + 1) begin : output_sum
            for (part = 0; part < 2; part = part + 1) begin : output_part
                wire [PRODUCTS*57-1:0] rows;
                wire [PRODUCTS*19-1:0] carries;
                wire [PRODUCTS*19-1:0] offsets;
                wire [18:0]            tree_sum;
                wire [18:0]            tree_carry;
                reg  [11:0]            sum_high;
                reg  [11:0]            carry_high;
                reg                    low_carry;
                reg  [9:0]             value;
                reg  [9:0]             aligned;

                // Products of filters 2p (X) and 2p+1 (Y) on every tap
                for (product = 0; product < PRODUCTS; product = product + 1) begin : multiply
                    localparam integer TAP = product / 4;
                    localparam integer FILTER = 2 * polarization + (product / 2) % 2;
                    localparam integer CROSS = product % 2;

                    wire [5:0] sample_re = symbols[TAP*24 + (FILTER % 2)*12 +: 6];
                    wire [5:0] sample_im = symbols[TAP*24 + (FILTER % 2)*12 + 6 +: 6];
                    wire [9:0] weight_re = taps[TAP*80 + FILTER*20 +: 10];
                    wire [9:0] weight_im = taps[TAP*80 + FILTER*20 + 10 +: 10];

                    // Real part h.re*x.re - h.im*x.im, imaginary h.re*x.im + h.im*x.re
                    walnut_slice_booth #(.WIDTH(10), .DIGITS(3), .OUT(19)) u_booth (
                        .multiplier   (part == 0 ? (CROSS == 0 ? sample_re : sample_im) : (CROSS == 0 ? sample_im : sample_re)),
                        .multiplicand (CROSS == 0 ? weight_re : weight_im),
                        .subtract     (part == 0 && CROSS == 1),
                        .rows         (rows[product*57 +: 57]),
                        .carry        (carries[product*19 +: 19]),
                        .offset       (offsets[product*19 +: 19])
                    );
                end

                // Stage 4: S + 64 in carry-save form, exact modulo 2^19
                walnut_slice_compressor #(.WIDTH(19), .COUNT(WORDS)) u_tree (
                    .words ({constant(offsets), carries, rows}),
                    .sum   (tree_sum),
                    .carry (tree_carry)
                );

                // verilator lint_off UNUSEDSIGNAL
                wire [7:0] low = {1'b0, tree_sum[6:0]} + {1'b0, tree_carry[6:0]};
                // verilator lint_on UNUSEDSIGNAL

                always @(posedge clk) begin
                    sum_high <= tree_sum[18:7];
                    carry_high <= tree_carry[18:7];
                    low_carry <= low[7];
                end

                // Stage 5: bits 18:7 of S + 64, saturated
                wire [11:0] scaled = sum_high + carry_high + {11'd0, low_carry};
                wire        over = ~scaled[11] & (|scaled[10:9]);
                wire        under = scaled[11] & ~(&scaled[10:9]);

                always @(posedge clk) begin
                    if (over)
                        value <= 10'h1ff;
                    else if (under)
                        value <= 10'h200;
                    else
                        value <= scaled[9:0];
                end

                always @(posedge clk) begin
                    aligned <= value;
                end

                assign y[(polarization*2 + part)*10 +: 10] = aligned;
            end
        end
    endgenerate

endmodule
