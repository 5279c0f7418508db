// LMS gradient of the slice. The slicer error of each position is rotated back
// to the FFE frame with the cosine and sine that rotated its word, in
// carry-save form in stage 10, and rounded and saturated to 6 bits in stage 11.
// For every real tap component, stage 12 holds position 0's error times the
// conjugate tap input, and stage 13 adds position 1's, whose error and tap
// inputs stage 12 carries.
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
    reg  [23:0]        error_late;
    reg  [24*TAPS-1:0] symbols_late;

    // Rows of two products and a base in one sum, so that synthesis builds a single adder tree
    function automatic [13:0] correlation(input [83:0] rows, input [27:0] carries, input [27:0] offsets, input [13:0] base);
        integer index;
        begin
            correlation = base;
            for (index = 0; index < 6; index = index + 1)
                correlation = correlation + rows[index*14 +: 14];
            for (index = 0; index < 2; index = index + 1)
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

    // Stage 12: position 1's error and tap inputs
    always @(posedge clk) begin
        error_late <= rotated[47:24];
        symbols_late <= symbols[24*TAPS+23:24];
    end

    // e.re*x.re + e.im*x.im and e.im*x.re - e.re*x.im, position 0 in stage 12 and position 1 in stage 13
    generate
        for (tap = 0; tap < TAPS; tap = tap + 1) begin : tap_gradient
            for (filter = 0; filter < 4; filter = filter + 1) begin : filter_gradient
                for (part = 0; part < 2; part = part + 1) begin : gradient_part
                    localparam integer SYMBOL = (TAPS - 1 - tap)*24 + (filter % 2)*12;

                    wire [83:0] rows_early;
                    wire [27:0] carries_early;
                    wire [27:0] offsets_early;
                    wire [83:0] rows_late;
                    wire [27:0] carries_late;
                    wire [27:0] offsets_late;
                    reg  [12:0] partial;
                    reg  [13:0] value;

                    for (product = 0; product < 2; product = product + 1) begin : multiply
                        wire [5:0] error_re = rotated[(filter / 2)*12 +: 6];
                        wire [5:0] error_im = rotated[(filter / 2)*12 + 6 +: 6];
                        wire [5:0] sample_re = symbols[SYMBOL +: 6];
                        wire [5:0] sample_im = symbols[SYMBOL + 6 +: 6];
                        wire [5:0] late_error_re = error_late[(filter / 2)*12 +: 6];
                        wire [5:0] late_error_im = error_late[(filter / 2)*12 + 6 +: 6];
                        wire [5:0] late_sample_re = symbols_late[SYMBOL +: 6];
                        wire [5:0] late_sample_im = symbols_late[SYMBOL + 6 +: 6];

                        walnut_slice_booth #(.WIDTH(6), .DIGITS(3), .OUT(14)) u_early (
                            .multiplier   (part == product ? error_re : error_im),
                            .multiplicand (product == 1 ? sample_im : sample_re),
                            .subtract     (part == 1 && product == 1),
                            .rows         (rows_early[product*42 +: 42]),
                            .carry        (carries_early[product*14 +: 14]),
                            .offset       (offsets_early[product*14 +: 14])
                        );

                        walnut_slice_booth #(.WIDTH(6), .DIGITS(3), .OUT(14)) u_late (
                            .multiplier   (part == product ? late_error_re : late_error_im),
                            .multiplicand (product == 1 ? late_sample_im : late_sample_re),
                            .subtract     (part == 1 && product == 1),
                            .rows         (rows_late[product*42 +: 42]),
                            .carry        (carries_late[product*14 +: 14]),
                            .offset       (offsets_late[product*14 +: 14])
                        );
                    end

                    // verilator lint_off UNUSEDSIGNAL
                    wire [13:0] early = correlation(rows_early, carries_early, offsets_early, 14'd0);
                    // verilator lint_on UNUSEDSIGNAL

                    always @(posedge clk) begin
                        partial <= early[12:0];
                    end

                    always @(posedge clk) begin
                        value <= correlation(rows_late, carries_late, offsets_late, {partial[12], partial});
                    end

                    assign gradient[(tap*8 + filter*2 + part)*14 +: 14] = value;
                end
            end
        end
    endgenerate

endmodule
