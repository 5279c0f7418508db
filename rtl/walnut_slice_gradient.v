// LMS gradient of the slice. The slicer error of each position is rotated back
// to the FFE frame with the cosine and sine that rotated its word (products in
// stage 10, summed, rounded and saturated to 6 bits in stage 11). Stage 12
// holds the error times the conjugate tap input for every real tap component
// of each position, and stage 13 the sum of the two positions.
`include "walnut_config.vh"

module walnut_slice_gradient #(
    parameter integer TAPS = `WALNUT_TAPS
) (
    input  wire                 clk,
    input  wire [47:0]          error,
    input  wire [8:0]           cosine,
    input  wire [8:0]           sine,
    input  wire [TAPS*48-1:0]   symbols,
    output wire [TAPS*8*14-1:0] gradient
);

    wire [47:0] rotated;

    genvar component;
    genvar part;
    genvar tap;
    genvar filter;
    genvar position;

    // Rotate back
    generate
        for (component = 0; component < 4; component = component + 1) begin : rotate_back
            wire [5:0]  error_re = error[component*12 +: 6];
            wire [5:0]  error_im = error[component*12 + 6 +: 6];
            wire [59:0] products;
            reg  [5:0]  rotated_re;
            reg  [5:0]  rotated_im;

            // Stage 10: e.re * C, e.im * S, e.im * C, e.re * S
            for (part = 0; part < 4; part = part + 1) begin : multiply
                wire [44:0] rows;
                wire [14:0] carry;
                wire [14:0] offset;
                reg  [14:0] value;

                walnut_slice_booth #(.WIDTH(9), .DIGITS(3), .OUT(15)) u_booth (
                    .multiplier   ((part == 0 || part == 3) ? error_re : error_im),
                    .multiplicand ((part % 2 == 0) ? cosine : sine),
                    .subtract     (1'b0),
                    .rows         (rows),
                    .carry        (carry),
                    .offset       (offset)
                );

                always @(posedge clk) begin
                    value <= rows[14:0] + rows[29:15] + rows[44:30] + carry + offset;
                end

                assign products[part*15 +: 15] = value;
            end

            // Stage 11: sums, round and saturate
            wire [14:0] re_cos = products[14:0];
            wire [14:0] im_sin = products[29:15];
            wire [14:0] im_cos = products[44:30];
            wire [14:0] re_sin = products[59:45];
            // verilator lint_off UNUSEDSIGNAL
            wire [15:0] sum_re = {re_cos[14], re_cos} - {im_sin[14], im_sin} + 16'd128;
            wire [15:0] sum_im = {im_cos[14], im_cos} + {re_sin[14], re_sin} + 16'd128;
            // verilator lint_on UNUSEDSIGNAL
            wire [7:0]  scaled_re = sum_re[15:8];
            wire [7:0]  scaled_im = sum_im[15:8];
            wire        high_re = ~scaled_re[7] & (|scaled_re[6:5]);
            wire        low_re = scaled_re[7] & ~(&scaled_re[6:5]);
            wire        high_im = ~scaled_im[7] & (|scaled_im[6:5]);
            wire        low_im = scaled_im[7] & ~(&scaled_im[6:5]);

            always @(posedge clk) begin
                if (high_re)
                    rotated_re <= 6'h1f;
                else if (low_re)
                    rotated_re <= 6'h20;
                else
                    rotated_re <= scaled_re[5:0];
            end

            always @(posedge clk) begin
                if (high_im)
                    rotated_im <= 6'h1f;
                else if (low_im)
                    rotated_im <= 6'h20;
                else
                    rotated_im <= scaled_im[5:0];
            end

            assign rotated[component*12 +: 6] = rotated_re;
            assign rotated[component*12 + 6 +: 6] = rotated_im;
        end
    endgenerate

    // Stage 12: error times conjugate input per position, stage 13: both positions
    generate
        for (tap = 0; tap < TAPS; tap = tap + 1) begin : tap_gradient
            for (filter = 0; filter < 4; filter = filter + 1) begin : filter_gradient
                wire [25:0] products_re;
                wire [25:0] products_im;
                reg  [13:0] gradient_re;
                reg  [13:0] gradient_im;

                for (position = 0; position < 2; position = position + 1) begin : term
                    wire [5:0]  error_re = rotated[position*24 + (filter / 2)*12 +: 6];
                    wire [5:0]  error_im = rotated[position*24 + (filter / 2)*12 + 6 +: 6];
                    wire [5:0]  sample_re = symbols[position*TAPS*24 + tap*24 + (filter % 2)*12 +: 6];
                    wire [5:0]  sample_im = symbols[position*TAPS*24 + tap*24 + (filter % 2)*12 + 6 +: 6];
                    wire [38:0] re_re_rows;
                    wire [38:0] im_im_rows;
                    wire [38:0] im_re_rows;
                    wire [38:0] re_im_rows;
                    wire [12:0] re_re_carry;
                    wire [12:0] im_im_carry;
                    wire [12:0] im_re_carry;
                    wire [12:0] re_im_carry;
                    wire [12:0] re_re_offset;
                    wire [12:0] im_im_offset;
                    wire [12:0] im_re_offset;
                    wire [12:0] re_im_offset;
                    reg  [12:0] product_re;
                    reg  [12:0] product_im;

                    // Real part, e.re * x.re + e.im * x.im
                    walnut_slice_booth #(.WIDTH(6), .DIGITS(3), .OUT(13)) u_re_re (
                        .multiplier   (error_re),
                        .multiplicand (sample_re),
                        .subtract     (1'b0),
                        .rows         (re_re_rows),
                        .carry        (re_re_carry),
                        .offset       (re_re_offset)
                    );

                    walnut_slice_booth #(.WIDTH(6), .DIGITS(3), .OUT(13)) u_im_im (
                        .multiplier   (error_im),
                        .multiplicand (sample_im),
                        .subtract     (1'b0),
                        .rows         (im_im_rows),
                        .carry        (im_im_carry),
                        .offset       (im_im_offset)
                    );

                    // Imaginary part, e.im * x.re - e.re * x.im
                    walnut_slice_booth #(.WIDTH(6), .DIGITS(3), .OUT(13)) u_im_re (
                        .multiplier   (error_im),
                        .multiplicand (sample_re),
                        .subtract     (1'b0),
                        .rows         (im_re_rows),
                        .carry        (im_re_carry),
                        .offset       (im_re_offset)
                    );

                    walnut_slice_booth #(.WIDTH(6), .DIGITS(3), .OUT(13)) u_re_im (
                        .multiplier   (error_re),
                        .multiplicand (sample_im),
                        .subtract     (1'b1),
                        .rows         (re_im_rows),
                        .carry        (re_im_carry),
                        .offset       (re_im_offset)
                    );

                    always @(posedge clk) begin
                        product_re <= re_re_rows[12:0] + re_re_rows[25:13] + re_re_rows[38:26] + im_im_rows[12:0] + im_im_rows[25:13] + im_im_rows[38:26] + re_re_carry + im_im_carry + (re_re_offset + im_im_offset);
                        product_im <= im_re_rows[12:0] + im_re_rows[25:13] + im_re_rows[38:26] + re_im_rows[12:0] + re_im_rows[25:13] + re_im_rows[38:26] + im_re_carry + re_im_carry + (im_re_offset + re_im_offset);
                    end

                    assign products_re[position*13 +: 13] = product_re;
                    assign products_im[position*13 +: 13] = product_im;
                end

                always @(posedge clk) begin
                    gradient_re <= {products_re[12], products_re[12:0]} + {products_re[25], products_re[25:13]};
                    gradient_im <= {products_im[12], products_im[12:0]} + {products_im[25], products_im[25:13]};
                end

                assign gradient[(tap*8 + filter*2)*14 +: 14] = gradient_re;
                assign gradient[(tap*8 + filter*2 + 1)*14 +: 14] = gradient_im;
            end
        end
    endgenerate

endmodule
