// Butterfly FFE of one output position, both polarizations. Each output
// component sums the Booth rows of its eight products (two filters, every tap)
// in one adder tree with the rounding constant, and stage 4 holds the bits
// that survive the shift. Stage 5 saturates to 10 bits, and stage 6 is a copy
// that lines y up with the rotator's phase.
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

    // One sum over every row, so that synthesis builds a single adder tree
    function automatic [18:0] total(input [PRODUCTS*57-1:0] rows, input [PRODUCTS*19-1:0] carries, input [PRODUCTS*19-1:0] offsets);
        integer index;
        begin
            total = 19'd64;
            for (index = 0; index < 3*PRODUCTS; index = index + 1)
                total = total + rows[index*19 +: 19];
            for (index = 0; index < PRODUCTS; index = index + 1)
                total = total + carries[index*19 +: 19] + offsets[index*19 +: 19];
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
                reg  [11:0]            scaled;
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

                // verilator lint_off UNUSEDSIGNAL
                wire [18:0] sum = total(rows, carries, offsets);
                // verilator lint_on UNUSEDSIGNAL

                wire high = ~scaled[11] & (|scaled[10:9]);
                wire low = scaled[11] & ~(&scaled[10:9]);

                always @(posedge clk) begin
                    scaled <= sum[18:7];
                end

                always @(posedge clk) begin
                    if (high)
                        value <= 10'h1ff;
                    else if (low)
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
