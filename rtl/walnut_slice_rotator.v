// Carrier-phase rotator of one output position, both polarizations. Stage 7
// holds the four products of each symbol with the cosine and sine of the
// cycle, and stage 8 the sums rounded half up at bit 8 and saturated to
// 8 bits.

module walnut_slice_rotator (
    input  wire        clk,
    input  wire [39:0] y,
    input  wire [8:0]  cosine,
    input  wire [8:0]  sine,
    output wire [31:0] z
);

    genvar polarization;
    genvar product;

    generate
        for (polarization = 0; polarization < 2; polarization = polarization + 1) begin : symbol
            wire [9:0]  y_re = y[polarization*20 +: 10];
            wire [9:0]  y_im = y[polarization*20 + 10 +: 10];
            wire [75:0] products;
            reg  [7:0]  z_re;
            reg  [7:0]  z_im;

            // Stage 7: y.re * C, y.im * S, y.im * C, y.re * S
            for (product = 0; product < 4; product = product + 1) begin : multiply
                wire [94:0] rows;
                wire [18:0] carry;
                wire [18:0] offset;
                reg  [18:0] value;

                walnut_slice_booth #(.WIDTH(9), .DIGITS(5), .OUT(19)) u_booth (
                    .multiplier   ((product == 0 || product == 3) ? y_re : y_im),
                    .multiplicand ((product % 2 == 0) ? cosine : sine),
                    .subtract     (1'b0),
                    .rows         (rows),
                    .carry        (carry),
                    .offset       (offset)
                );

                always @(posedge clk) begin
                    value <= rows[18:0] + rows[37:19] + rows[56:38] + rows[75:57] + rows[94:76] + carry + offset;
                end

                assign products[product*19 +: 19] = value;
            end

            // Stage 8: sums, round and saturate
            wire [18:0] re_cos = products[18:0];
            wire [18:0] im_sin = products[37:19];
            wire [18:0] im_cos = products[56:38];
            wire [18:0] re_sin = products[75:57];
            // verilator lint_off UNUSEDSIGNAL
            wire [19:0] sum_re = {re_cos[18], re_cos} + {im_sin[18], im_sin} + 20'd128;
            wire [19:0] sum_im = {im_cos[18], im_cos} - {re_sin[18], re_sin} + 20'd128;
            // verilator lint_on UNUSEDSIGNAL
            wire [11:0] scaled_re = sum_re[19:8];
            wire [11:0] scaled_im = sum_im[19:8];
            wire        high_re = ~scaled_re[11] & (|scaled_re[10:7]);
            wire        low_re = scaled_re[11] & ~(&scaled_re[10:7]);
            wire        high_im = ~scaled_im[11] & (|scaled_im[10:7]);
            wire        low_im = scaled_im[11] & ~(&scaled_im[10:7]);

            always @(posedge clk) begin
                if (high_re)
                    z_re <= 8'h7f;
                else if (low_re)
                    z_re <= 8'h80;
                else
                    z_re <= scaled_re[7:0];
            end

            always @(posedge clk) begin
                if (high_im)
                    z_im <= 8'h7f;
                else if (low_im)
                    z_im <= 8'h80;
                else
                    z_im <= scaled_im[7:0];
            end

            assign z[polarization*16 +: 8] = z_re;
            assign z[polarization*16 + 8 +: 8] = z_im;
        end
    endgenerate

endmodule
