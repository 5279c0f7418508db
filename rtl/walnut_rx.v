// Walnut-RX top level over four walnut_slice partitions

module walnut_rx (
    input  wire         dsp_clk,
    input  wire         cfg_clk,
    input  wire         dsp_rst_n,
    input  wire         cfg_rst_n,
    input  wire [191:0] adc_data,
    input  wire         adc_valid,
    input  wire [47:0]  ovl_south_data,
    input  wire         scan_clk,
    input  wire         scan_en,
    input  wire         test_mode,
    input  wire [19:0]  scan_in,
    output wire [47:0]  ovl_north_data,
    output wire [19:0]  scan_out,
    output wire [31:0]  dec_data,
    output wire         dec_valid,

    input  wire [13:0]  axi_awaddr,
    input  wire         axi_awvalid,
    output wire         axi_awready,
    input  wire [31:0]  axi_wdata,
    // Every write is whole, so the strobes are not used.
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [3:0]   axi_wstrb,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire         axi_wvalid,
    output wire         axi_wready,
    output wire [1:0]   axi_bresp,
    output wire         axi_bvalid,
    input  wire         axi_bready,
    input  wire [13:0]  axi_araddr,
    input  wire         axi_arvalid,
    output wire         axi_arready,
    output wire [31:0]  axi_rdata,
    output wire [1:0]   axi_rresp,
    output wire         axi_rvalid,
    input  wire         axi_rready
);

wire         dsp_root_clk;
wire         cfg_root_clk;
wire [3:0]   slice_clk;
wire         io_clk;
wire         loop_clk;
wire         capture_clk;
wire         dsp_reset;
wire         access_reset;
wire         access_reset_ahead;
wire         cfg_reset;

wire [3:0]   slice_enable;
wire         io_enable;
wire         loop_enable;
wire         capture_enable;
wire         valid_enable;
wire         running;
wire         slice_rst_n;

wire [383:0] smp_data;
wire         smp_valid;
wire [31:0]  slice_dec_data;
wire [3:0]   slice_dec_valid;
wire         word_valid;
wire [255:0] cap_data;
wire         cap_raw;
wire [47:0]  perr_data;
wire [8:0]   rot_cos;
wire [8:0]   rot_sin;
wire [79:0]  tap_data;
wire [1:0]   tap_index;
wire         tap_load;
wire         tap_commit;
wire         grad_snap;
wire [1:0]   grad_index;
wire [767:0] grad_data;
wire [15:0]  slice_scan_out;

wire         run;
wire         iq_swap;
wire         cap_mode;
wire [3:0]   kp;
wire [3:0]   ki;
wire [9:0]   tap_period;
wire [4:0]   mu;

wire         capture_busy;
wire         capture_done;
wire         capture_cut;
wire [8:0]   capture_count;
wire [255:0] memory_data;
wire         access_read;
wire [1:0]   access_slice;
wire [7:0]   access_word;
wire         access_request;
wire         access_complete;
wire         access_strobe;
wire         capture_access;

// Clock muxes
walnut_clock_mux u_dsp_clock_mux (
    .clk       (dsp_clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (dsp_root_clk)
);

walnut_clock_mux u_cfg_clock_mux (
    .clk       (cfg_clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (cfg_root_clk)
);

// Regional clock gates
walnut_clock_gate u_gate_slice0 (
    .clk       (dsp_root_clk),
    .enable    (slice_enable[0]),
    .test_mode (test_mode),
    .gated_clk (slice_clk[0])
);

walnut_clock_gate u_gate_slice1 (
    .clk       (dsp_root_clk),
    .enable    (slice_enable[1]),
    .test_mode (test_mode),
    .gated_clk (slice_clk[1])
);

walnut_clock_gate u_gate_slice2 (
    .clk       (dsp_root_clk),
    .enable    (slice_enable[2]),
    .test_mode (test_mode),
    .gated_clk (slice_clk[2])
);

walnut_clock_gate u_gate_slice3 (
    .clk       (dsp_root_clk),
    .enable    (slice_enable[3]),
    .test_mode (test_mode),
    .gated_clk (slice_clk[3])
);

walnut_clock_gate u_gate_io (
    .clk       (dsp_root_clk),
    .enable    (io_enable),
    .test_mode (test_mode),
    .gated_clk (io_clk)
);

walnut_clock_gate u_gate_loop (
    .clk       (dsp_root_clk),
    .enable    (loop_enable),
    .test_mode (test_mode),
    .gated_clk (loop_clk)
);

walnut_clock_gate u_gate_capture (
    .clk       (dsp_root_clk),
    .enable    (capture_enable),
    .test_mode (test_mode),
    .gated_clk (capture_clk)
);

// Reset synchronizers
// The logic behind the AXI port's memory reads and arms (the request
// crossing, the capture controller and the memories) takes the dsp reset
// one edge after the rest of the dsp side, as access_reset. The port
// chooses such an access one cfg cycle before its handshake, and holds it
// while access_reset_ahead, the same reset two dsp edges earlier, is
// asserted. So no handshake falls on an edge at which access_reset is.
walnut_reset_sync u_dsp_reset_sync (
    .clk          (dsp_root_clk),
    .rst_n        (dsp_rst_n),
    .reset        (dsp_reset),
    .reset_ahead  (access_reset_ahead),
    .reset_behind (access_reset)
);

walnut_reset_sync u_cfg_reset_sync (
    .clk          (cfg_root_clk),
    .rst_n        (cfg_rst_n),
    .reset        (cfg_reset),
    .reset_ahead  (),
    .reset_behind ()
);

// RUN sequencer
walnut_rx_sequencer u_sequencer (
    .clk            (dsp_root_clk),
    .reset          (dsp_reset),
    .run            (run),
    .capture_access (capture_access),
    .valid_enable   (valid_enable),
    .running        (running),
    .slice_enable   (slice_enable),
    .io_enable      (io_enable),
    .loop_enable    (loop_enable),
    .capture_enable (capture_enable),
    .slice_rst_n    (slice_rst_n)
);

// Input registers
walnut_rx_input u_input (
    .clk            (dsp_root_clk),
    .io_clk         (io_clk),
    .reset          (dsp_reset),
    .valid_enable   (valid_enable),
    .adc_data       (adc_data),
    .adc_valid      (adc_valid),
    .ovl_south_data (ovl_south_data),
    .ovl_north_data (ovl_north_data),
    .smp_data       (smp_data),
    .smp_valid      (smp_valid)
);

// Slices
walnut_slice u_slice0 (
    .clk        (slice_clk[0]),
    .rst_n      (slice_rst_n),
    .smp_data   (smp_data[95:0]),
    .smp_valid  (smp_valid),
    .dec_data   (slice_dec_data[7:0]),
    .dec_valid  (slice_dec_valid[0]),
    .cap_data   (cap_data[63:0]),
    .cap_raw    (cap_raw),
    .perr_data  (perr_data[11:0]),
    .rot_cos    (rot_cos),
    .rot_sin    (rot_sin),
    .tap_data   (tap_data),
    .tap_index  (tap_index),
    .tap_load   (tap_load),
    .tap_commit (tap_commit),
    .grad_snap  (grad_snap),
    .grad_index (grad_index),
    .grad_data  (grad_data[191:0]),
    .scan_in    (scan_in[7:4]),
    .scan_out   (slice_scan_out[3:0]),
    .scan_en    (scan_en),
    .test_mode  (test_mode)
);

walnut_slice u_slice1 (
    .clk        (slice_clk[1]),
    .rst_n      (slice_rst_n),
    .smp_data   (smp_data[191:96]),
    .smp_valid  (smp_valid),
    .dec_data   (slice_dec_data[15:8]),
    .dec_valid  (slice_dec_valid[1]),
    .cap_data   (cap_data[127:64]),
    .cap_raw    (cap_raw),
    .perr_data  (perr_data[23:12]),
    .rot_cos    (rot_cos),
    .rot_sin    (rot_sin),
    .tap_data   (tap_data),
    .tap_index  (tap_index),
    .tap_load   (tap_load),
    .tap_commit (tap_commit),
    .grad_snap  (grad_snap),
    .grad_index (grad_index),
    .grad_data  (grad_data[383:192]),
    .scan_in    (scan_in[11:8]),
    .scan_out   (slice_scan_out[7:4]),
    .scan_en    (scan_en),
    .test_mode  (test_mode)
);

walnut_slice u_slice2 (
    .clk        (slice_clk[2]),
    .rst_n      (slice_rst_n),
    .smp_data   (smp_data[287:192]),
    .smp_valid  (smp_valid),
    .dec_data   (slice_dec_data[23:16]),
    .dec_valid  (slice_dec_valid[2]),
    .cap_data   (cap_data[191:128]),
    .cap_raw    (cap_raw),
    .perr_data  (perr_data[35:24]),
    .rot_cos    (rot_cos),
    .rot_sin    (rot_sin),
    .tap_data   (tap_data),
    .tap_index  (tap_index),
    .tap_load   (tap_load),
    .tap_commit (tap_commit),
    .grad_snap  (grad_snap),
    .grad_index (grad_index),
    .grad_data  (grad_data[575:384]),
    .scan_in    (scan_in[15:12]),
    .scan_out   (slice_scan_out[11:8]),
    .scan_en    (scan_en),
    .test_mode  (test_mode)
);

walnut_slice u_slice3 (
    .clk        (slice_clk[3]),
    .rst_n      (slice_rst_n),
    .smp_data   (smp_data[383:288]),
    .smp_valid  (smp_valid),
    .dec_data   (slice_dec_data[31:24]),
    .dec_valid  (slice_dec_valid[3]),
    .cap_data   (cap_data[255:192]),
    .cap_raw    (cap_raw),
    .perr_data  (perr_data[47:36]),
    .rot_cos    (rot_cos),
    .rot_sin    (rot_sin),
    .tap_data   (tap_data),
    .tap_index  (tap_index),
    .tap_load   (tap_load),
    .tap_commit (tap_commit),
    .grad_snap  (grad_snap),
    .grad_index (grad_index),
    .grad_data  (grad_data[767:576]),
    .scan_in    (scan_in[19:16]),
    .scan_out   (slice_scan_out[15:12]),
    .scan_en    (scan_en),
    .test_mode  (test_mode)
);

// The four slices carry the same qualifier
assign word_valid = &slice_dec_valid;

// Decoded output
walnut_rx_output u_output (
    .clk             (io_clk),
    .reset           (dsp_reset),
    .iq_swap         (iq_swap),
    .slice_dec_data  (slice_dec_data),
    .slice_dec_valid (word_valid),
    .dec_data        (dec_data),
    .dec_valid       (dec_valid)
);

// Carrier-phase loop and tap engine
walnut_rx_loop u_loop (
    .clk       (loop_clk),
    .reset     (dsp_reset),
    .kp        (kp),
    .ki        (ki),
    .perr_data (perr_data),
    .rot_cos   (rot_cos),
    .rot_sin   (rot_sin)
);

walnut_rx_tap_engine u_tap_engine (
    .clk        (loop_clk),
    .reset      (dsp_reset),
    .word_valid (word_valid),
    .tap_period (tap_period),
    .mu         (mu),
    .grad_data  (grad_data),
    .grad_snap  (grad_snap),
    .grad_index (grad_index),
    .tap_data   (tap_data),
    .tap_index  (tap_index),
    .tap_load   (tap_load),
    .tap_commit (tap_commit)
);

// Capture
walnut_rx_capture u_capture (
    .clk         (capture_clk),
    .reset       (access_reset),
    .cfg_reset   (cfg_reset),
    .run         (run),
    .cap_mode    (cap_mode),
    .word_valid  (word_valid),
    .cap_data    (cap_data),
    .arm_strobe  (access_strobe & ~access_read),
    .read_strobe (access_strobe & access_read),
    .read_slice  (access_slice),
    .read_word   (access_word),
    .cap_raw     (cap_raw),
    .busy        (capture_busy),
    .done        (capture_done),
    .cut         (capture_cut),
    .count       (capture_count),
    .read_data   (memory_data)
);

// cfg and dsp handshake
walnut_rx_crossing u_crossing (
    .cfg_clk      (cfg_root_clk),
    .dsp_clk      (dsp_root_clk),
    .cfg_reset    (cfg_reset),
    .dsp_reset    (access_reset),
    .request      (access_request),
    .complete     (access_complete),
    .strobe       (access_strobe),
    .capture_open (capture_access)
);

// Registers and AXI4-Lite port
walnut_rx_axi u_axi (
    .clk             (cfg_root_clk),
    .reset           (cfg_reset),
    .dsp_reset       (dsp_reset),
    .access_reset    (access_reset),
    .access_reset_ahead (access_reset_ahead),
    .axi_awaddr      (axi_awaddr),
    .axi_awvalid     (axi_awvalid),
    .axi_awready     (axi_awready),
    .axi_wdata       (axi_wdata),
    .axi_wvalid      (axi_wvalid),
    .axi_wready      (axi_wready),
    .axi_bresp       (axi_bresp),
    .axi_bvalid      (axi_bvalid),
    .axi_bready      (axi_bready),
    .axi_araddr      (axi_araddr),
    .axi_arvalid     (axi_arvalid),
    .axi_arready     (axi_arready),
    .axi_rdata       (axi_rdata),
    .axi_rresp       (axi_rresp),
    .axi_rvalid      (axi_rvalid),
    .axi_rready      (axi_rready),
    .run             (run),
    .iq_swap         (iq_swap),
    .cap_mode        (cap_mode),
    .kp              (kp),
    .ki              (ki),
    .tap_period      (tap_period),
    .mu              (mu),
    .running         (running),
    .capture_busy    (capture_busy),
    .capture_done    (capture_done),
    .capture_cut     (capture_cut),
    .capture_count   (capture_count),
    .memory_data     (memory_data),
    .access_read     (access_read),
    .access_slice    (access_slice),
    .access_word     (access_word),
    .access_request  (access_request),
    .access_complete (access_complete)
);

// Scan outputs
// Chains 0 to 3 are stitched through the top's flops by scan insertion.
// The outputs are forced low outside test mode.
assign scan_out = {slice_scan_out, scan_in[3:0]} & {20{test_mode}};

endmodule
