// Release 1.2's slice against the working one from a reset, with the FFE, rotator and gradient cut out
`include "walnut_config.vh"

module miter_slice #(
    parameter integer TAPS = `WALNUT_TAPS
) (
    input wire         rst_n,
    input wire [95:0]  smp_data,
    input wire         smp_valid,
    input wire         cap_raw,
    input wire [8:0]   rot_cos,
    input wire [8:0]   rot_sin,
    input wire [79:0]  tap_data,
    input wire [1:0]   tap_index,
    input wire         tap_load,
    input wire         tap_commit,
    input wire         grad_snap,
    input wire [1:0]   grad_index,
    input wire [3:0]   scan_in,
    input wire         scan_en,
    input wire         test_mode
);

    localparam integer WINDOW = 24 * (TAPS + 1);

    wire clk;

    formal_clock u_clock (
        .clk (clk)
    );

    genvar position;
    genvar tap;
    genvar component;
    genvar stage;

    wire [7:0]   dec_data_release;
    wire         dec_valid_release;
    wire [63:0]  cap_data_release;
    wire [11:0]  perr_data_release;
    wire [191:0] grad_data_release;
    wire [3:0]   scan_out_release;

    wire [7:0]   dec_data_current;
    wire         dec_valid_current;
    wire [63:0]  cap_data_current;
    wire [11:0]  perr_data_current;
    wire [191:0] grad_data_current;
    wire [3:0]   scan_out_current;

    release_walnut_slice u_release (
        .clk        (clk),
        .rst_n      (rst_n),
        .smp_data   (smp_data),
        .smp_valid  (smp_valid),
        .dec_data   (dec_data_release),
        .dec_valid  (dec_valid_release),
        .cap_data   (cap_data_release),
        .cap_raw    (cap_raw),
        .perr_data  (perr_data_release),
        .rot_cos    (rot_cos),
        .rot_sin    (rot_sin),
        .tap_data   (tap_data),
        .tap_index  (tap_index),
        .tap_load   (tap_load),
        .tap_commit (tap_commit),
        .grad_snap  (grad_snap),
        .grad_index (grad_index),
        .grad_data  (grad_data_release),
        .scan_in    (scan_in),
        .scan_out   (scan_out_release),
        .scan_en    (scan_en),
        .test_mode  (test_mode)
    );

    // The sanity run's working slice never takes a gradient snapshot
`ifdef SANITY
    wire current_snap = 1'b0;
`else
    wire current_snap = grad_snap;
`endif

    walnut_slice u_current (
        .clk        (clk),
        .rst_n      (rst_n),
        .smp_data   (smp_data),
        .smp_valid  (smp_valid),
        .dec_data   (dec_data_current),
        .dec_valid  (dec_valid_current),
        .cap_data   (cap_data_current),
        .cap_raw    (cap_raw),
        .perr_data  (perr_data_current),
        .rot_cos    (rot_cos),
        .rot_sin    (rot_sin),
        .tap_data   (tap_data),
        .tap_index  (tap_index),
        .tap_load   (tap_load),
        .tap_commit (tap_commit),
        .grad_snap  (current_snap),
        .grad_index (grad_index),
        .grad_data  (grad_data_current),
        .scan_in    (scan_in),
        .scan_out   (scan_out_current),
        .scan_en    (scan_en),
        .test_mode  (test_mode)
    );

    // Edges since the start, held at 15 once every boundary has filled
    reg [3:0] edges = 4'd0;

    always @(posedge clk) begin
        if (edges != 4'd15)
            edges <= edges + 4'd1;
    end

    // Reset in the first two cycles, and functional mode throughout, in which
    // the working slice's clock gates open only for a load, commit or snapshot
    always @(*) begin
        if (edges < 4'd2)
            assume (!rst_n);
        assume (!test_mode);
    end

    // Unit ties
    // A cut unit's outputs are free, except that the two copies agree once
    // they have seen equal inputs for the unit's latency, which is what the
    // unit's own proof shows. A history bit records equal inputs in one cycle
    // and starts at 0, so that the start counts for nothing.
    generate
        for (position = 0; position < 2; position = position + 1) begin : lane_tie
            reg [2:0] ffe_history = 3'd0;
            reg [1:0] rotator_history = 2'd0;

            wire ffe_match = u_release.lane[position].ffe_symbols == u_current.lane[position].ffe_symbols
                && u_release.taps == u_current.taps;
            wire rotator_match = u_release.lane[position].y == u_current.lane[position].y
                && u_release.cosine == u_current.cosine && u_release.sine == u_current.sine;

            always @(posedge clk) begin
                ffe_history <= {ffe_history[1:0], ffe_match};
                rotator_history <= {rotator_history[0], rotator_match};
            end

            always @(*) begin
                if (&ffe_history)
                    assume (u_release.lane[position].y == u_current.lane[position].y);
                if (&rotator_history)
                    assume (u_release.z[position*32 +: 32] == u_current.z[position*32 +: 32]);
            end
        end
    endgenerate

    reg [3:0] gradient_history = 4'd0;

    // Release 1.2's gradient takes each position's tap inputs from the window
    wire [TAPS*48-1:0] expanded_symbols;

    generate
        for (position = 0; position < 2; position = position + 1) begin : expand
            for (tap = 0; tap < TAPS; tap = tap + 1) begin : tap_symbol
                assign expanded_symbols[(position*TAPS + tap)*24 +: 24] =
                    u_current.window_delay[7*WINDOW + (position - tap + TAPS - 1)*24 +: 24];
            end
        end
    endgenerate

    wire gradient_match = u_release.error == u_current.error
        && u_release.phase_delay[53:36] == u_current.phase_delay[53:36]
        && u_release.gradient_symbols == expanded_symbols;

    always @(posedge clk) begin
        gradient_history <= {gradient_history[2:0], gradient_match};
    end

    always @(*) begin
        if (&gradient_history)
            assume (u_release.gradient == u_current.gradient);
    end

    // Outputs
    always @(*) begin
        if (edges >= 4'd9) begin
            assert (dec_data_current == dec_data_release);
            assert (dec_valid_current == dec_valid_release);
            assert (cap_data_current == cap_data_release);
            assert (perr_data_current == perr_data_release);
            assert (grad_data_current == grad_data_release);
            assert (scan_out_current == scan_out_release);
        end
    end

    // The asserts from here on make the proof inductive: every held or
    // pipeline register is equal from the edge by which it has filled.

    // Reset and boundary registers
    always @(*) begin
        if (edges == 4'd1 || edges == 4'd2)
            assert (!u_release.reset_n && !u_current.reset_n);
        if (edges >= 4'd1) begin
            assert (u_current.reset_n == u_release.reset_n);
            assert (u_current.window == u_release.window);
            assert (u_current.cosine == u_release.cosine);
            assert (u_current.sine == u_release.sine);
            assert (u_current.tap_data_q == u_release.tap_data_q);
            assert (u_current.tap_index_q == u_release.tap_index_q);
            assert (u_current.grad_index_q == u_release.grad_index_q);
            assert (u_current.cap_raw_q == u_release.cap_raw_q);
        end
        if (edges >= 4'd2) begin
            assert (u_current.tap_load_q == u_release.tap_load_q);
            assert (u_current.tap_commit_q == u_release.tap_commit_q);
            assert (u_current.grad_snap_q == u_release.grad_snap_q);
            assert (u_current.valid == u_release.valid);
        end
    end

    // Qualifier bit s can be set only from edge s + 1, since the reset clears it up to edge 3
    generate
        for (stage = 3; stage <= 13; stage = stage + 1) begin : qualifier
            always @(*) begin
                if (edges >= 4'd2 && edges < stage + 1)
                    assert (!u_release.valid[stage]);
            end
        end
    endgenerate

    // Held registers
    generate
        for (tap = 0; tap < TAPS; tap = tap + 1) begin : held_tap
            always @(*) begin
                if (edges >= 4'd2)
                    assert (u_current.u_taps.shadow_tap[tap].value == u_release.u_taps.shadow_tap[tap].value);
            end
        end

        for (component = 0; component < TAPS*8; component = component + 1) begin : held_gradient
            always @(*) begin
                if (edges >= 4'd2) begin
                    assert (u_current.u_accumulator.accumulator[component].total
                        == u_release.u_accumulator.accumulator[component].total);
                    assert (u_current.u_accumulator.accumulator[component].snapshot
                        == u_release.u_accumulator.accumulator[component].snapshot);
                end
            end
        end
    endgenerate

    always @(*) begin
        if (edges >= 4'd2)
            assert (u_current.taps == u_release.taps);
    end

    // Delay lines, stage s from edge s + 2
    generate
        for (stage = 0; stage < 8; stage = stage + 1) begin : window_stage
            always @(*) begin
                if (edges >= stage + 2)
                    assert (u_current.window_delay[stage*WINDOW +: WINDOW]
                        == u_release.window_delay[stage*WINDOW +: WINDOW]);
            end
        end

        for (stage = 0; stage < 3; stage = stage + 1) begin : phase_stage
            always @(*) begin
                if (edges >= stage + 2)
                    assert (u_current.phase_delay[stage*18 +: 18] == u_release.phase_delay[stage*18 +: 18]);
            end
        end
    endgenerate

    // Each unit's output from the edge after its inputs have matched for its latency
    always @(*) begin
        if (edges >= 4'd5)
            assert (u_current.lane[0].y == u_release.lane[0].y && u_current.lane[1].y == u_release.lane[1].y);
        if (edges >= 4'd7)
            assert (u_current.z == u_release.z);
        if (edges >= 4'd8) begin
            assert (u_current.bits == u_release.bits);
            assert (u_current.error == u_release.error);
            assert (u_current.phase_error == u_release.phase_error);
            assert (u_current.equalized == u_release.equalized);
        end
        if (edges >= 4'd13)
            assert (u_current.gradient == u_release.gradient);
    end

endmodule
