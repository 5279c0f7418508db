// s08 proof D: u_sequencer.io_enable stuck at 1 (top survivor 108).
// One dsp_clk from the global clock. The real reset synchronizer, sequencer,
// clock gates, input registers (walnut_rx_input) and output register
// (walnut_rx_output) are used, with any dsp_rst_n, RUN, adc_valid, IQ_SWAP
// and slice bits in any cycle. Copy A clocks the io region through its gate,
// copy B (the mutant) on every edge. The slices' qualifier pipeline and
// dec_data register are those of walnut_slice.v (lines 64, 91 to 97, 209 to
// 216 and 225), one per copy; the slices' decided bits are any value, the
// same in both copies. Every sample bit takes its own path from adc_data and
// ovl_south_data to smp_data, so one free bit driven onto all of them covers
// every value of every bit. dsp_rst_n keeps the interface's minimum length.
// Both copies must also zero dec_data and dec_valid from the third dsp edge
// of a dsp reset, from any power-up state. With MUT109, copy B's io gate
// follows a copy of the sequencer's gate state with the reset inverted in
// io_enable (top survivor 109 of run r26), and only that rule is asserted,
// which it must fail: the mutant leaves the io region unreset when the
// reset is seen from the first edge with the io enable low.
module proof_io (
    input wire        dsp_rst_n, run, capture_access, adc_valid, iq_swap,
    input wire        sample_bit,
    input wire [7:0]  bits
);
  reg       dsp_clk = 0;
  reg [5:0] startup = 0;
  always @($global_clock) begin
    dsp_clk <= ~dsp_clk;
    if (startup != 6'd63) startup <= startup + 6'd1;
  end
  always @* if (startup < 6'd24) assume (!dsp_rst_n);

  // The interface's minimum: dsp_rst_n low for at least 8 dsp_clk cycles
  reg [4:0] low_steps = 0;
  always @($global_clock) low_steps <= dsp_rst_n ? 5'd0 : (low_steps == 5'd31 ? 5'd31 : low_steps + 5'd1);
  always @* if (low_steps != 5'd0 && low_steps < 5'd16) assume (!dsp_rst_n);

  wire dsp_reset;
  walnut_reset_sync u_dsp_sync (.clk(dsp_clk), .rst_n(dsp_rst_n), .reset(dsp_reset));

  wire [3:0] slice_enable; wire io_enable, loop_enable, capture_enable, valid_enable, running, slice_rst_n;
  walnut_rx_sequencer u_sequencer (.clk(dsp_clk), .reset(dsp_reset), .run(run), .capture_access(capture_access),
      .valid_enable(valid_enable), .running(running), .slice_enable(slice_enable), .io_enable(io_enable),
      .loop_enable(loop_enable), .capture_enable(capture_enable), .slice_rst_n(slice_rst_n));

  wire slice_clk, io_clk_a, io_clk_b;
  walnut_clock_gate u_gate_slice0 (.clk(dsp_clk), .enable(slice_enable[0]), .test_mode(1'b0), .gated_clk(slice_clk));
  walnut_clock_gate u_gate_io_a (.clk(dsp_clk), .enable(io_enable), .test_mode(1'b0), .gated_clk(io_clk_a));
`ifdef MUT109
  // The sequencer's gate state as walnut_rx_sequencer.v has it, with the
  // reset inverted in io_enable (top survivor 109 of the AXI repair's run)
  reg [5:0] drain_b;
  reg       running_b, io_enable_b;
  wire      open_next_b = run | (running_b & (drain_b != 6'd32));
  always @(posedge dsp_clk) begin
    if (dsp_reset) begin
      running_b <= 1'b0;
      drain_b <= 6'd0;
    end
    else begin
      running_b <= open_next_b;
      drain_b <= (run || !running_b) ? 6'd0 : drain_b + 6'd1;
    end
    io_enable_b <= !dsp_reset | open_next_b;
  end
  walnut_clock_gate u_gate_io_b (.clk(dsp_clk), .enable(io_enable_b), .test_mode(1'b0), .gated_clk(io_clk_b));
`else
  walnut_clock_gate u_gate_io_b (.clk(dsp_clk), .enable(1'b1), .test_mode(1'b0), .gated_clk(io_clk_b));
`endif

  wire [191:0] adc_data = {192{sample_bit}};
  wire [47:0]  ovl_south_data = {48{sample_bit}};
  wire [47:0]  north_a, north_b;
  wire [383:0] smp_a, smp_b;
  wire         smp_valid_a, smp_valid_b;
  walnut_rx_input u_input_a (.clk(dsp_clk), .io_clk(io_clk_a), .reset(dsp_reset), .valid_enable(valid_enable),
      .adc_data(adc_data), .adc_valid(adc_valid), .ovl_south_data(ovl_south_data), .ovl_north_data(north_a),
      .smp_data(smp_a), .smp_valid(smp_valid_a));
  walnut_rx_input u_input_b (.clk(dsp_clk), .io_clk(io_clk_b), .reset(dsp_reset), .valid_enable(valid_enable),
      .adc_data(adc_data), .adc_valid(adc_valid), .ovl_south_data(ovl_south_data), .ovl_north_data(north_b),
      .smp_data(smp_b), .smp_valid(smp_valid_b));

  // Slice qualifier and dec_data register (walnut_slice.v), per copy
  reg        reset_n_a, reset_n_b;
  reg [13:3] valid_a, valid_b;
  reg [7:0]  dec_a, dec_b;
  always @(posedge slice_clk) begin
    reset_n_a <= slice_rst_n;
    reset_n_b <= slice_rst_n;
    if (!reset_n_a) valid_a <= 11'd0; else valid_a <= {valid_a[12:3], smp_valid_a};
    if (!reset_n_b) valid_b <= 11'd0; else valid_b <= {valid_b[12:3], smp_valid_b};
    if (!reset_n_a || !valid_a[9]) dec_a <= 8'd0; else dec_a <= bits;
    if (!reset_n_b || !valid_b[9]) dec_b <= 8'd0; else dec_b <= bits;
  end

  wire [31:0] dec_data_a, dec_data_b;
  wire        dec_valid_a, dec_valid_b;
  walnut_rx_output u_output_a (.clk(io_clk_a), .reset(dsp_reset), .iq_swap(iq_swap), .slice_dec_data({4{dec_a}}),
      .slice_dec_valid(valid_a[10]), .dec_data(dec_data_a), .dec_valid(dec_valid_a));
  walnut_rx_output u_output_b (.clk(io_clk_b), .reset(dsp_reset), .iq_swap(iq_swap), .slice_dec_data({4{dec_b}}),
      .slice_dec_valid(valid_b[10]), .dec_data(dec_data_b), .dec_valid(dec_valid_b));

  // From the third dsp edge of a dsp reset the outputs are zero, whatever
  // the power-up state. The mutant (define MUT109) must fail this.
  reg [1:0] reset_edges = 0;
  always @(posedge dsp_clk) reset_edges <= !dsp_reset ? 2'd0 : (reset_edges == 2'd3 ? 2'd3 : reset_edges + 2'd1);
`ifdef MUT109
  always @* if (reset_edges == 2'd3) assert (dec_data_b == 32'd0 && !dec_valid_b);
`else
  always @* if (reset_edges == 2'd3) assert (dec_data_a == 32'd0 && !dec_valid_a && dec_data_b == 32'd0 && !dec_valid_b);

  always @* if (startup == 6'd63) begin
    // The ports agree, and so do the qualifiers that the slices take
    assert (dec_data_a == dec_data_b && dec_valid_a == dec_valid_b && north_a == north_b);
    assert (smp_valid_a == smp_valid_b && valid_a == valid_b);
    // A slice edge that takes a qualified word takes the same samples
    if (!dsp_clk && slice_enable[0] && smp_valid_a)
      assert (smp_a == smp_b);
  end
`endif
endmodule
