// LMS gradient of the slice. The slicer error of each position is rotated back
// to the FFE frame with the cosine and sine that rotated its word, in
// carry-save form in stage 10, rounded and saturated to 6 bits in stage 11, and
// carried through stage 12 to meet its tap inputs. Stage 13 holds, for every
// real tap component, the sum over both positions of the error times the
// conjugate tap input.
`include "walnut_config.vh"

module walnut_slice_gradient #(
    parameter integer TAPS = `WALNUT_TAPS
) (
    input  wire                  clk,
    input  wire [47:0]           error,
    input  wire [8:0]            cosine,
    input  wire [8:0]            sine,
    input  wire [24*TAPS+23:0]   symbols,
    output wire [TAPS*8*14-1:0]  gradient
);

    wire [47:0]        rotated;
    reg [47:0]         rotated_late;
    reg [24*TAPS+23:0] symbols_late;

    // One sum over every row, so that synthesis builds a single adder tree
    function automatic [13:0] correlation(input [167:0] rows, input [55:0] carries, input [55:0] offsets);
        integer index;
        begin
            correlation = 14'd0;
            for (index = 0; index < 12; index = index + 1)
                correlation = correlation + rows[index*14 +: 14];
            for (index = 0; index < 4; index = index + 1)
                correlation = correlation + carries[index*14 +: 14] + offsets[index*14 +: 14];
        end
    endfunction

    genvar component;
    genvar part;
    genvar product;
    genvar tap;
    genvar filter;

    // Stages 10 and 11: rotate back, e.re*C - e.im*S and e.im*C + e.re*S
    generate
        for (component = 0; component < 4; component = component + 1) begin : rotate_back
            wire [5:0] error_re = error[component*12 +: 6];
            wire [5:0] error_im = error[component*12 + 6 +: 6];

            for (part = 0; part < 2; part = part + 1) begin : rotate_part
                wire [95:0] rows;
                wire [31:0] carries;
                wire [31:0] offsets;
                wire [15:0] tree_sum;
                wire [15:0] tree_carry;
                reg  [7:0]  sum_high;
                reg  [7:0]  carry_high;
                reg         low_carry;
                reg  [5:0]  value;

                for (product = 0; product < 2; product = product + 1) begin : multiply
                    walnut_slice_booth #(.WIDTH(9), .DIGITS(3), .OUT(16)) u_booth (
                        .multiplier   ((part == 0) == (product == 0) ? error_re : error_im),
                        .multiplicand (product == 0 ? cosine : sine),
                        .subtract     (part == 0 && product == 1),
                        .rows         (rows[product*48 +: 48]),
                        .carry        (carries[product*16 +: 16]),
                        .offset       (offsets[product*16 +: 16])
                    );
                end

                walnut_slice_compressor #(.WIDTH(16), .COUNT(9)) u_tree (
                    .words ({offsets[15:0] + offsets[31:16] + 16'd128, carries, rows}),
                    .sum   (tree_sum),
                    .carry (tree_carry)
                );

                // verilator lint_off UNUSEDSIGNAL
                wire [8:0] low = {1'b0, tree_sum[7:0]} + {1'b0, tree_carry[7:0]};
                // verilator lint_on UNUSEDSIGNAL

                always @(posedge clk) begin
                    sum_high <= tree_sum[15:8];
                    carry_high <= tree_carry[15:8];
                    low_carry <= low[8];
                end

                wire [7:0] scaled = sum_high + carry_high + {7'd0, low_carry};
                wire       over = ~scaled[7] & (|scaled[6:5]);
                wire       under = scaled[7] & ~(&scaled[6:5]);

                always @(posedge clk) begin
                    if (over)
                        value <= 6'h1f;
                    else if (under)
                        value <= 6'h20;
                    else
                        value <= scaled[5:0];
                end

                assign rotated[component*12 + part*6 +: 6] = value;
            end
        end
    endgenerate

    // Stage 12
    always @(posedge clk) begin
        rotated_late <= rotated;
        symbols_late <= symbols;
    end

    // Stage 13: e.re*x.re + e.im*x.im and e.im*x.re - e.re*x.im over both positions
    generate
        for (tap = 0; tap < TAPS; tap = tap + 1) begin : tap_gradient
            for (filter = 0; filter < 4; filter = filter + 1) begin : filter_gradient
                for (part = 0; part < 2; part = part + 1) begin : gradient_part
                    wire [167:0] rows;
                    wire [55:0]  carries;
                    wire [55:0]  offsets;
                    reg  [13:0]  value;

                    for (product = 0; product < 4; product = product + 1) begin : multiply
                        localparam integer POSITION = product / 2;
                        localparam integer CROSS = product % 2;
                        localparam integer SYMBOL = (POSITION - tap + TAPS - 1)*24 + (filter % 2)*12;

                        wire [5:0]  error_re = rotated_late[POSITION*24 + (filter / 2)*12 +: 6];
                        wire [5:0]  error_im = rotated_late[POSITION*24 + (filter / 2)*12 + 6 +: 6];
                        wire [5:0]  sample_re = symbols_late[SYMBOL +: 6];
                        wire [5:0]  sample_im = symbols_late[SYMBOL + 6 +: 6];

                        walnut_slice_booth #(.WIDTH(6), .DIGITS(3), .OUT(14)) u_booth (
                            .multiplier   (part == CROSS ? error_re : error_im),
                            .multiplicand (CROSS == 1 ? sample_im : sample_re),
                            .subtract     (part == 1 && CROSS == 1),
                            .rows         (rows[product*42 +: 42]),
                            .carry        (carries[product*14 +: 14]),
                            .offset       (offsets[product*14 +: 14])
                        );
                    end

                    always @(posedge clk) begin
                        value <= correlation(rows, carries, offsets);
                    end

                    assign gradient[(tap*8 + filter*2 + part)*14 +: 14] = value;
                end
            end
        end
    endgenerate

endmodule
