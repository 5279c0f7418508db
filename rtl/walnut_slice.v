// Partition for output positions 2k and 2k+1. Two butterfly FFEs equalize the
// 96-bit sample window, their outputs are rotated by the shared carrier phase,
// sliced and decoded, and the four phase errors are summed for the loop in the
// top. The slicer errors are rotated back and correlated with the delayed
// inputs into gradient accumulators, which the tap engine reads after a
// snapshot and answers with new taps.
`include "walnut_config.vh"

module walnut_slice #(
    parameter integer TAPS = `WALNUT_TAPS
) (
    input  wire         clk,
    input  wire         rst_n,
    // Symbol 2k-2 is left unread when TAPS is 2.
    // verilator lint_off UNUSEDSIGNAL
    input  wire [95:0]  smp_data,
    // verilator lint_on UNUSEDSIGNAL
    input  wire         smp_valid,
    output reg  [7:0]   dec_data,
    output wire         dec_valid,
    output reg  [63:0]  cap_data,
    input  wire         cap_raw,
    output reg  [11:0]  perr_data,
    input  wire [8:0]   rot_cos,
    input  wire [8:0]   rot_sin,
    input  wire [79:0]  tap_data,
    input  wire [1:0]   tap_index,
    input  wire         tap_load,
    input  wire         tap_commit,
    input  wire         grad_snap,
    input  wire [1:0]   grad_index,
    output wire [191:0] grad_data,
    // verilator lint_off UNUSEDSIGNAL
    input  wire [3:0]   scan_in,
    output wire [3:0]   scan_out,
    input  wire         scan_en,
    input  wire         test_mode
    // verilator lint_on UNUSEDSIGNAL
);

    // The window holds the symbols that some tap reaches, m-TAPS+1 to m for
    // both positions, so with 2 taps symbol 2k-2 is never registered.
    localparam integer WINDOW = 24 * (TAPS + 1);
    localparam integer OLDEST = 24 * (3 - TAPS);

    genvar position;
    genvar tap;
    genvar component;

    // Boundary registers
    reg                reset_n;
    reg [WINDOW-1:0]   window;
    reg [13:3]         valid;
    reg [8:0]          cosine;
    reg [8:0]          sine;
    reg [79:0]         tap_data_q;
    reg [1:0]          tap_index_q;
    reg                tap_load_q;
    reg                tap_commit_q;
    reg                grad_snap_q;
    reg [1:0]          grad_index_q;
    reg                cap_raw_q;

    always @(posedge clk) begin
        reset_n <= rst_n;
    end

    always @(posedge clk) begin
        window <= smp_data[95:OLDEST];
        cosine <= rot_cos;
        sine <= rot_sin;
        tap_data_q <= tap_data;
        tap_index_q <= tap_index;
        grad_index_q <= grad_index;
        cap_raw_q <= cap_raw;
    end

    always @(posedge clk) begin
        if (!reset_n) begin
            tap_load_q <= 1'b0;
            tap_commit_q <= 1'b0;
            grad_snap_q <= 1'b0;
        end else begin
            tap_load_q <= tap_load;
            tap_commit_q <= tap_commit;
            grad_snap_q <= grad_snap;
        end
    end

    // Qualifier, stages 3 to 13
    always @(posedge clk) begin
        if (!reset_n)
            valid <= 11'd0;
        else
            valid <= {valid[12:3], smp_valid};
    end

    // Samples for raw capture and the gradient, stages 4 to 11
    reg [8*WINDOW-1:0] window_delay;

    always @(posedge clk) begin
        window_delay <= {window_delay[7*WINDOW-1:0], window};
    end

    // Rotator phase for the rotate-back, stages 7 to 9
    reg [3*18-1:0] phase_delay;

    always @(posedge clk) begin
        phase_delay <= {phase_delay[2*18-1:0], sine, cosine};
    end

    // Taps
    wire [TAPS*80-1:0] taps;

    walnut_slice_taps u_taps (
        .clk        (clk),
        .rst_n      (reset_n),
        .test_mode  (test_mode),
        .tap_data   (tap_data_q),
        .tap_index  (tap_index_q),
        .tap_load   (tap_load_q),
        .tap_commit (tap_commit_q),
        .taps       (taps)
    );

    // Positions
    wire [7:0]           bits;
    wire [47:0]          error;
    wire [35:0]          phase_error;
    wire [63:0]          z;
    wire [63:0]          raw;
    wire [TAPS*8*14-1:0] gradient;

    generate
        for (position = 0; position < 2; position = position + 1) begin : lane
            wire [TAPS*24-1:0] ffe_symbols;
            wire [39:0]        y;

            // Symbol m-j on tap j
            for (tap = 0; tap < TAPS; tap = tap + 1) begin : tap_symbol
                assign ffe_symbols[tap*24 +: 24] = window[(position - tap + TAPS - 1)*24 +: 24];
            end

            walnut_slice_ffe u_ffe (
                .clk     (clk),
                .symbols (ffe_symbols),
                .taps    (taps),
                .y       (y)
            );

            walnut_slice_rotator u_rotator (
                .clk    (clk),
                .y      (y),
                .cosine (cosine),
                .sine   (sine),
                .z      (z[position*32 +: 32])
            );

            walnut_slice_decision u_decision (
                .clk         (clk),
                .z           (z[position*32 +: 32]),
                .bits        (bits[position*4 +: 4]),
                .error       (error[position*24 +: 24]),
                .phase_error (phase_error[position*18 +: 18])
            );

            // Raw capture bytes of symbol 2k+s, sign-extended
            for (component = 0; component < 4; component = component + 1) begin : raw_byte
                wire [5:0] sample = window_delay[5*WINDOW + (position + TAPS - 1)*24 + component*6 +: 6];

                assign raw[position*32 + component*8 +: 8] = {{2{sample[5]}}, sample};
            end
        end
    endgenerate

    // Gradient and accumulators
    walnut_slice_gradient u_gradient (
        .clk      (clk),
        .error    (error),
        .cosine   (phase_delay[44:36]),
        .sine     (phase_delay[53:45]),
        .symbols  (window_delay[7*WINDOW +: WINDOW]),
        .gradient (gradient)
    );

    walnut_slice_accumulator u_accumulator (
        .clk       (clk),
        .rst_n     (reset_n),
        .test_mode (test_mode),
        .gradient  (gradient),
        .valid     (valid[13]),
        .snap      (grad_snap_q),
        .index     (grad_index_q),
        .grad_data (grad_data)
    );

    // Stage 9 copy of z for capture
    reg [63:0] equalized;

    always @(posedge clk) begin
        equalized <= z;
    end

    // Stage 10 outputs
    wire [11:0] phase_x0 = {{3{phase_error[8]}}, phase_error[8:0]};
    wire [11:0] phase_y0 = {{3{phase_error[17]}}, phase_error[17:9]};
    wire [11:0] phase_x1 = {{3{phase_error[26]}}, phase_error[26:18]};
    wire [11:0] phase_y1 = {{3{phase_error[35]}}, phase_error[35:27]};
    wire [11:0] phase_sum = phase_x0 + phase_y0 + phase_x1 + phase_y1;

    always @(posedge clk) begin
        if (!reset_n || !valid[9]) begin
            dec_data <= 8'd0;
            perr_data <= 12'd0;
        end else begin
            dec_data <= bits;
            perr_data <= phase_sum;
        end
    end

    always @(posedge clk) begin
        cap_data <= cap_raw_q ? raw : equalized;
    end

    assign dec_valid = valid[10];
    assign scan_out = 4'd0;

endmodule
