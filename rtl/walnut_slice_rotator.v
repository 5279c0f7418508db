// Carrier-phase rotator of one output position, both polarizations. Each
// output component reduces the Booth rows of its two products and the
// rounding constant in one carry-save tree, and stage 7 holds the tree's bits
// 19:8 with the carry out of bits 7:0. Stage 8 adds them and saturates to
// 8 bits.

module walnut_slice_rotator (
    input  wire        clk,
    input  wire [39:0] y,
    input  wire [8:0]  cosine,
    input  wire [8:0]  sine,
    output wire [31:0] z
);

    genvar polarization;
    genvar part;
    genvar product;

    generate
        for (polarization = 0; polarization < 2; polarization = polarization + 1) begin : symbol
            wire [9:0] y_re = y[polarization*20 +: 10];
            wire [9:0] y_im = y[polarization*20 + 10 +: 10];

            for (part = 0; part < 2; part = part + 1) begin : component
                wire [199:0] rows;
                wire [39:0]  carries;
                wire [39:0]  offsets;
                wire [19:0]  tree_sum;
                wire [19:0]  tree_carry;
                reg  [11:0]  sum_high;
                reg  [11:0]  carry_high;
                reg          low_carry;
                reg  [7:0]   value;

                // Real part y.re*C + y.im*S, imaginary y.im*C - y.re*S
                for (product = 0; product < 2; product = product + 1) begin : multiply
                    walnut_slice_booth #(.WIDTH(9), .DIGITS(5), .OUT(20)) u_booth (
                        .multiplier   ((part == 0) == (product == 0) ? y_re : y_im),
                        .multiplicand (product == 0 ? cosine : sine),
                        .subtract     (part == 1 && product == 1),
                        .rows         (rows[product*100 +: 100]),
                        .carry        (carries[product*20 +: 20]),
                        .offset       (offsets[product*20 +: 20])
                    );
                end

                // Stage 7: the sum plus 128 in carry-save form
                walnut_slice_compressor #(.WIDTH(20), .COUNT(13)) u_tree (
                    .words ({offsets[19:0] + offsets[39:20] + 20'd128, carries, rows}),
                    .sum   (tree_sum),
                    .carry (tree_carry)
                );

                // verilator lint_off UNUSEDSIGNAL
                wire [8:0] low = {1'b0, tree_sum[7:0]} + {1'b0, tree_carry[7:0]};
                // verilator lint_on UNUSEDSIGNAL

                always @(posedge clk) begin
                    sum_high <= tree_sum[19:8];
                    carry_high <= tree_carry[19:8];
                    low_carry <= low[8];
                end

                // Stage 8: bits 19:8, saturated
                wire [11:0] scaled = sum_high + carry_high + {11'd0, low_carry};
                wire        over = ~scaled[11] & (|scaled[10:7]);
                wire        under = scaled[11] & ~(&scaled[10:7]);

                always @(posedge clk) begin
                    if (over)
                        value <= 8'h7f;
                    else if (under)
                        value <= 8'h80;
                    else
                        value <= scaled[7:0];
                end

                assign z[polarization*16 + part*8 +: 8] = value;
            end
        end
    endgenerate

endmodule
