// Butterfly FFE of one output position, both polarizations. Stage 4 holds
// the complex product of every tap, summed from Booth rows of the sample times
// the tap, stage 5 the tap sum of each of the four filters, and stage 6 adds
// the two filters of each polarization, rounds half up at bit 7 and saturates
// to 10 bits.
`include "walnut_config.vh"

module walnut_slice_ffe #(
    parameter integer TAPS = `WALNUT_TAPS
) (
    input  wire               clk,
    input  wire [TAPS*24-1:0] symbols,
    input  wire [TAPS*80-1:0] taps,
    output wire [39:0]        y
);

    wire [TAPS*8*17-1:0] products;
    wire [8*18-1:0]      filter_sums;

    genvar tap;
    genvar filter;
    genvar part;
    genvar polarization;

    // Stage 4: tap products
    generate
        for (tap = 0; tap < TAPS; tap = tap + 1) begin : tap_product
            for (filter = 0; filter < 4; filter = filter + 1) begin : filter_product
                wire [5:0]  sample_re = symbols[tap*24 + (filter % 2)*12 +: 6];
                wire [5:0]  sample_im = symbols[tap*24 + (filter % 2)*12 + 6 +: 6];
                wire [9:0]  weight_re = taps[tap*80 + filter*20 +: 10];
                wire [9:0]  weight_im = taps[tap*80 + filter*20 + 10 +: 10];
                wire [50:0] re_re_rows;
                wire [50:0] im_im_rows;
                wire [50:0] im_re_rows;
                wire [50:0] re_im_rows;
                wire [16:0] re_re_carry;
                wire [16:0] im_im_carry;
                wire [16:0] im_re_carry;
                wire [16:0] re_im_carry;
                wire [16:0] re_re_offset;
                wire [16:0] im_im_offset;
                wire [16:0] im_re_offset;
                wire [16:0] re_im_offset;
                reg  [16:0] product_re;
                reg  [16:0] product_im;

                // Real part, h.re * x.re - h.im * x.im
                walnut_slice_booth #(.WIDTH(10), .DIGITS(3), .OUT(17)) u_re_re (
                    .multiplier   (sample_re),
                    .multiplicand (weight_re),
                    .subtract     (1'b0),
                    .rows         (re_re_rows),
                    .carry        (re_re_carry),
                    .offset       (re_re_offset)
                );

                walnut_slice_booth #(.WIDTH(10), .DIGITS(3), .OUT(17)) u_im_im (
                    .multiplier   (sample_im),
                    .multiplicand (weight_im),
                    .subtract     (1'b1),
                    .rows         (im_im_rows),
                    .carry        (im_im_carry),
                    .offset       (im_im_offset)
                );

                // Imaginary part, h.re * x.im + h.im * x.re
                walnut_slice_booth #(.WIDTH(10), .DIGITS(3), .OUT(17)) u_re_im (
                    .multiplier   (sample_im),
                    .multiplicand (weight_re),
                    .subtract     (1'b0),
                    .rows         (re_im_rows),
                    .carry        (re_im_carry),
                    .offset       (re_im_offset)
                );

                walnut_slice_booth #(.WIDTH(10), .DIGITS(3), .OUT(17)) u_im_re (
                    .multiplier   (sample_re),
                    .multiplicand (weight_im),
                    .subtract     (1'b0),
                    .rows         (im_re_rows),
                    .carry        (im_re_carry),
                    .offset       (im_re_offset)
                );

                always @(posedge clk) begin
                    product_re <= re_re_rows[16:0] + re_re_rows[33:17] + re_re_rows[50:34] + im_im_rows[16:0] + im_im_rows[33:17] + im_im_rows[50:34] + re_re_carry + im_im_carry + (re_re_offset + im_im_offset);
                    product_im <= re_im_rows[16:0] + re_im_rows[33:17] + re_im_rows[50:34] + im_re_rows[16:0] + im_re_rows[33:17] + im_re_rows[50:34] + re_im_carry + im_re_carry + (re_im_offset + im_re_offset);
                end

                assign products[(tap*8 + filter*2)*17 +: 17] = product_re;
                assign products[(tap*8 + filter*2 + 1)*17 +: 17] = product_im;
            end
        end
    endgenerate

    // Stage 5: tap sums per filter
    generate
        for (filter = 0; filter < 4; filter = filter + 1) begin : filter_sum
            for (part = 0; part < 2; part = part + 1) begin : part_sum
                wire [TAPS*18-1:0] running;
                reg  [17:0]        total;

                for (tap = 0; tap < TAPS; tap = tap + 1) begin : chain
                    wire [16:0] term = products[(tap*8 + filter*2 + part)*17 +: 17];

                    if (tap == 0) begin : first
                        assign running[17:0] = {term[16], term};
                    end else begin : next
                        assign running[tap*18 +: 18] = running[(tap-1)*18 +: 18] + {term[16], term};
                    end
                end

                always @(posedge clk) begin
                    total <= running[TAPS*18-1 -: 18];
                end

                assign filter_sums[(filter*2 + part)*18 +: 18] = total;
            end
        end
    endgenerate

    // Stage 6: filter pair sum, round and saturate
    generate
        for (polarization = 0; polarization < 2; polarization = polarization + 1) begin : output_sum
            for (part = 0; part < 2; part = part + 1) begin : output_part
                wire [17:0] from_x = filter_sums[(polarization*4 + part)*18 +: 18];
                wire [17:0] from_y = filter_sums[(polarization*4 + 2 + part)*18 +: 18];
                // verilator lint_off UNUSEDSIGNAL
                wire [18:0] rounded = {from_x[17], from_x} + {from_y[17], from_y} + 19'd64;
                // verilator lint_on UNUSEDSIGNAL
                wire [11:0] scaled = rounded[18:7];
                wire        high = ~scaled[11] & (|scaled[10:9]);
                wire        low = scaled[11] & ~(&scaled[10:9]);
                reg  [9:0]  value;

                always @(posedge clk) begin
                    if (high)
                        value <= 10'h1ff;
                    else if (low)
                        value <= 10'h200;
                    else
                        value <= scaled[9:0];
                end

                assign y[(polarization*2 + part)*10 +: 10] = value;
            end
        end
    endgenerate

endmodule
