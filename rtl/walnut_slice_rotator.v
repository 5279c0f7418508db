// Carrier-phase rotator of one output position, both polarizations. Each
// output component sums the Booth rows of its two products with the rounding
// constant in one adder tree, and stage 7 holds the bits that survive the
// shift. Stage 8 saturates them to 8 bits.

module walnut_slice_rotator (
    input  wire        clk,
    input  wire [39:0] y,
    input  wire [8:0]  cosine,
    input  wire [8:0]  sine,
    output wire [31:0] z
);

    // One sum over every row, so that synthesis builds a single adder tree
    function automatic [19:0] total(input [199:0] rows, input [39:0] carries, input [39:0] offsets);
        integer index;
        begin
            total = 20'd128;
            for (index = 0; index < 10; index = index + 1)
                total = total + rows[index*20 +: 20];
            for (index = 0; index < 2; index = index + 1)
                total = total + carries[index*20 +: 20] + offsets[index*20 +: 20];
        end
    endfunction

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
                reg  [11:0]  scaled;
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

                // verilator lint_off UNUSEDSIGNAL
                wire [19:0] sum = total(rows, carries, offsets);
                // verilator lint_on UNUSEDSIGNAL

                wire high = ~scaled[11] & (|scaled[10:7]);
                wire low = scaled[11] & ~(&scaled[10:7]);

                always @(posedge clk) begin
                    scaled <= sum[19:8];
                end

                always @(posedge clk) begin
                    if (high)
                        value <= 8'h7f;
                    else if (low)
                        value <= 8'h80;
                    else
                        value <= scaled[7:0];
                end

                assign z[polarization*16 + part*8 +: 8] = value;
            end
        end
    endgenerate

endmodule
