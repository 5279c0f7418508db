// s08 proof A: u_capture.u_sram3.read_pending stuck at 1 changes no AXI output.
// dsp_clk and cfg_clk are built from the global clock with aligned rising
// edges (cfg_clk = dsp_clk / 2). The real reset synchronizers, sequencer,
// capture gate, crossing, capture controller and AXI port are used, with any
// input at the ports in any cycle. Two AXI ports share every input; port A
// reads slice 3's wrapper as written, port B the mutant (read_pending stuck
// at 1). Slice 3's macro is over-approximated: every read returns any word,
// and every other cycle shows the last read word inverted, as the project's
// model does. The other slices' words are any value, the same for both.
module proof_sram (
    input wire        dsp_rst_n, cfg_rst_n,
    input wire [13:0] axi_awaddr, axi_araddr,
    input wire        axi_awvalid, axi_wvalid, axi_bready, axi_arvalid, axi_rready,
    input wire [31:0] axi_wdata,
    input wire        word_valid, cap_mode,
    input wire [255:0] cap_data,
    input wire [63:0] macro_word,
    input wire [191:0] other_words
`ifdef STRETCH
    , input wire       skip_now
`endif
);
  reg [1:0] phase;
  reg [5:0] startup = 0;
  always @($global_clock) begin
    phase <= phase + 2'd1;
    if (startup != 6'd63) startup <= startup + 6'd1;
  end
  wire dsp_clk = ~phase[0];
`ifdef STRETCH
  // Out of the specification: one cfg_clk cycle may last three dsp_clk cycles
  reg cfg_level = 0, skipped = 0;
  always @($global_clock)
    if (phase[0]) begin
      if (skip_now && !skipped && startup == 6'd63) skipped <= 1'b1;
      else cfg_level <= ~cfg_level;
    end
  wire cfg_clk = cfg_level;
`else
  wire cfg_clk = ~phase[1];
`endif
  always @* if (startup < 6'd40) assume (!dsp_rst_n && !cfg_rst_n);

  wire dsp_reset, cfg_reset, access_reset, access_reset_ahead;
  walnut_reset_sync u_dsp_sync (.clk(dsp_clk), .rst_n(dsp_rst_n), .reset(dsp_reset), .reset_ahead(access_reset_ahead),
      .reset_behind(access_reset));
  walnut_reset_sync u_cfg_sync (.clk(cfg_clk), .rst_n(cfg_rst_n), .reset(cfg_reset));

  wire run, capture_access, capture_enable, capture_clk;
  wire [3:0] slice_enable; wire io_enable, loop_enable, valid_enable, running, slice_rst_n;
  walnut_rx_sequencer u_sequencer (.clk(dsp_clk), .reset(dsp_reset), .run(run), .capture_access(capture_access),
      .valid_enable(valid_enable), .running(running), .slice_enable(slice_enable), .io_enable(io_enable),
      .loop_enable(loop_enable), .capture_enable(capture_enable), .slice_rst_n(slice_rst_n));
  walnut_clock_gate u_gate_capture (.clk(dsp_clk), .enable(capture_enable), .test_mode(1'b0), .gated_clk(capture_clk));

  wire access_request, access_complete, access_strobe;
  walnut_rx_crossing u_crossing (.cfg_clk(cfg_clk), .dsp_clk(dsp_clk), .cfg_reset(cfg_reset), .dsp_reset(access_reset),
      .request(access_request), .complete(access_complete), .strobe(access_strobe), .capture_open(capture_access));

  // Port A, which also drives the crossing
  wire        a_awready, a_wready, a_bvalid, a_arready, a_rvalid;
  wire [1:0]  a_bresp, a_rresp;
  wire [31:0] a_rdata;
  wire        a_iq_swap, a_cap_mode, a_access_read;
  wire [3:0]  a_kp, a_ki; wire [9:0] a_tap_period; wire [4:0] a_mu;
  wire [1:0]  a_access_slice; wire [7:0] a_access_word;
  wire [63:0] word_a, word_b;
  walnut_rx_axi u_axi_a (.clk(cfg_clk), .reset(cfg_reset), .dsp_reset(dsp_reset), .access_reset(access_reset),
      .access_reset_ahead(access_reset_ahead),
      .axi_awaddr(axi_awaddr), .axi_awvalid(axi_awvalid), .axi_awready(a_awready), .axi_wdata(axi_wdata),
      .axi_wvalid(axi_wvalid), .axi_wready(a_wready), .axi_bresp(a_bresp), .axi_bvalid(a_bvalid), .axi_bready(axi_bready),
      .axi_araddr(axi_araddr), .axi_arvalid(axi_arvalid), .axi_arready(a_arready), .axi_rdata(a_rdata),
      .axi_rresp(a_rresp), .axi_rvalid(a_rvalid), .axi_rready(axi_rready),
      .run(run), .iq_swap(a_iq_swap), .cap_mode(a_cap_mode), .kp(a_kp), .ki(a_ki), .tap_period(a_tap_period), .mu(a_mu),
      .running(running), .capture_busy(busy), .capture_done(done), .capture_cut(cut), .capture_count(count),
      .memory_data({word_a, other_words}), .access_read(a_access_read), .access_slice(a_access_slice),
      .access_word(a_access_word), .access_request(access_request), .access_complete(access_complete));

  // Port B, the same but for slice 3's word
  wire        b_awready, b_wready, b_bvalid, b_arready, b_rvalid, b_run, b_request;
  wire [1:0]  b_bresp, b_rresp;
  wire [31:0] b_rdata;
  wire        b_iq_swap, b_cap_mode, b_access_read;
  wire [3:0]  b_kp, b_ki; wire [9:0] b_tap_period; wire [4:0] b_mu;
  wire [1:0]  b_access_slice; wire [7:0] b_access_word;
  walnut_rx_axi u_axi_b (.clk(cfg_clk), .reset(cfg_reset), .dsp_reset(dsp_reset), .access_reset(access_reset),
      .access_reset_ahead(access_reset_ahead),
      .axi_awaddr(axi_awaddr), .axi_awvalid(axi_awvalid), .axi_awready(b_awready), .axi_wdata(axi_wdata),
      .axi_wvalid(axi_wvalid), .axi_wready(b_wready), .axi_bresp(b_bresp), .axi_bvalid(b_bvalid), .axi_bready(axi_bready),
      .axi_araddr(axi_araddr), .axi_arvalid(axi_arvalid), .axi_arready(b_arready), .axi_rdata(b_rdata),
      .axi_rresp(b_rresp), .axi_rvalid(b_rvalid), .axi_rready(axi_rready),
      .run(b_run), .iq_swap(b_iq_swap), .cap_mode(b_cap_mode), .kp(b_kp), .ki(b_ki), .tap_period(b_tap_period), .mu(b_mu),
      .running(running), .capture_busy(busy), .capture_done(done), .capture_cut(cut), .capture_count(count),
      .memory_data({word_b, other_words}), .access_read(b_access_read), .access_slice(b_access_slice),
      .access_word(b_access_word), .access_request(b_request), .access_complete(access_complete));

  // Capture controller (its own memories are not looked at)
  wire cap_raw, busy, done, cut;
  wire [8:0] count;
  wire [255:0] unused_read_data;
  walnut_rx_capture u_capture (.clk(capture_clk), .reset(access_reset), .cfg_reset(cfg_reset), .run(run),
      .cap_mode(cap_mode), .word_valid(word_valid), .cap_data(cap_data),
      .arm_strobe(access_strobe & ~a_access_read), .read_strobe(access_strobe & a_access_read),
      .read_slice(a_access_slice), .read_word(a_access_word), .cap_raw(cap_raw), .busy(busy), .done(done),
      .cut(cut), .count(count), .read_data(unused_read_data));

  // Slice 3's memory port, as walnut_rx_capture drives it (its lines 83, 88 and 89)
  wire capture_write = busy & run & word_valid & ~access_reset;
  wire read3 = access_strobe & a_access_read & (a_access_slice == 2'd3);
  wire chip_enable = capture_write | read3;
  wire write_enable = capture_write;

  // Macro, over-approximated
  reg [63:0] macro_data, last_read;
  always @(posedge capture_clk) begin
    if (chip_enable && !write_enable) begin
      macro_data <= macro_word;
      last_read <= macro_word;
    end else
      macro_data <= ~last_read;
  end

  // The wrapper as written (walnut_sram.v) and the mutant
  reg read_pending;
  reg [63:0] held_a, held_b;
  always @(posedge capture_clk) begin
    read_pending <= chip_enable & ~write_enable;
    if (read_pending)
      held_a <= macro_data;
`ifdef SANITY
    // read_pending stuck at 0 in place of the mutant: must fail
    if (1'b0) held_b <= macro_data;
`else
    held_b <= macro_data;
`endif
  end
  assign word_a = held_a;
  assign word_b = held_b;

  always @* if (startup == 6'd63) begin
    assert ({a_awready, a_wready, a_bresp, a_bvalid, a_arready, a_rdata, a_rresp, a_rvalid} ==
            {b_awready, b_wready, b_bresp, b_bvalid, b_arready, b_rdata, b_rresp, b_rvalid});
    assert (b_request == access_request);
  end
endmodule
