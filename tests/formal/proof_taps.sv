// Proof B: shadow tap 1's load never changes a slice's active taps when its
// clock gate opens at a load of any index (slice survivors 95 and 107 of
// release 2.0, the index compare stuck at 1) or in every cycle out of reset
// (top survivor 101 of release 2.0, '!rst_n' inverted in the same enable;
// define MUT101), and proof C: grad_index bit 1 is never 1 at a slice (slice
// survivor 8 of release 2.0), in walnut_rx at TAPS = 2. Release 1.2's
// survivors here were the inverted load condition of the same register and
// the same grad_index bit (record "Mutant survivors").
// One dsp_clk from the global clock. The real reset synchronizer, sequencer,
// slice and loop clock gates and tap engine are used, with any dsp_rst_n, RUN,
// capture gate request, qualifier, TAP_PERIOD and MU in any cycle. The tap
// values that the engine broadcasts are cut to any value (a cut point on
// u_engine.rounded, driven from one free bit: see broadcast_bits), so its
// arithmetic is left out.
// The slice's boundary registers of the tap and gradient controls are those
// of walnut_slice.v (lines 64 to 89); copy A of its tap registers is
// walnut_slice_taps as written, with test_mode low as in the functional
// mode, copy B the mutant.
module proof_taps (
    input wire         dsp_rst_n,
    input wire         run, capture_access, word_valid,
    input wire [9:0]   tap_period,
    input wire [4:0]   mu,
    input wire [767:0] grad_data,
    input wire         data_bit
);
  // Every bit of a tap value takes its own path from u_engine.rounded to the
  // active taps, under the same controls, so one free bit driven onto all 80
  // of them covers every value of every bit (set by the proof's script).
  wire [79:0] broadcast_bits = {80{data_bit}};
  reg       dsp_clk = 0;
  reg [5:0] startup = 0;
  always @($global_clock) begin
    dsp_clk <= ~dsp_clk;
    if (startup != 6'd63) startup <= startup + 6'd1;
  end
  always @* if (startup < 6'd24) assume (!dsp_rst_n);

  wire dsp_reset;
  walnut_reset_sync u_dsp_sync (.clk(dsp_clk), .rst_n(dsp_rst_n), .reset(dsp_reset));

  wire [3:0] slice_enable; wire io_enable, loop_enable, capture_enable, valid_enable, running, slice_rst_n;
  walnut_rx_sequencer u_sequencer (.clk(dsp_clk), .reset(dsp_reset), .run(run), .capture_access(capture_access),
      .valid_enable(valid_enable), .running(running), .slice_enable(slice_enable), .io_enable(io_enable),
      .loop_enable(loop_enable), .capture_enable(capture_enable), .slice_rst_n(slice_rst_n));

  wire slice_clk, loop_clk;
  walnut_clock_gate u_gate_slice0 (.clk(dsp_clk), .enable(slice_enable[0]), .test_mode(1'b0), .gated_clk(slice_clk));
  walnut_clock_gate u_gate_loop (.clk(dsp_clk), .enable(loop_enable), .test_mode(1'b0), .gated_clk(loop_clk));

  wire        grad_snap, tap_load, tap_commit;
  wire [1:0]  grad_index, tap_index;
  wire [79:0] tap_data;
  walnut_rx_tap_engine u_engine (.clk(loop_clk), .reset(dsp_reset), .word_valid(word_valid),
      .tap_period(tap_period), .mu(mu), .grad_data(grad_data), .grad_snap(grad_snap), .grad_index(grad_index),
      .tap_data(tap_data), .tap_index(tap_index), .tap_load(tap_load), .tap_commit(tap_commit));

  // Slice boundary registers (walnut_slice.v)
  reg        reset_n;
  reg [79:0] tap_data_q;
  reg [1:0]  tap_index_q, grad_index_q;
  reg        tap_load_q, tap_commit_q, grad_snap_q;
  always @(posedge slice_clk) reset_n <= slice_rst_n;
  always @(posedge slice_clk) begin
    tap_data_q <= tap_data;
    tap_index_q <= tap_index;
    grad_index_q <= grad_index;
  end
  always @(posedge slice_clk) begin
    if (!reset_n) begin
      tap_load_q <= 1'b0; tap_commit_q <= 1'b0; grad_snap_q <= 1'b0;
    end else begin
      tap_load_q <= tap_load; tap_commit_q <= tap_commit; grad_snap_q <= grad_snap;
    end
  end

`ifdef TAPS3
  wire [239:0] taps_a, taps_b;
  walnut_slice_taps #(.TAPS(3)) u_taps_a (
`else
  wire [159:0] taps_a, taps_b;
  walnut_slice_taps u_taps_a (
`endif
    .clk(slice_clk), .rst_n(reset_n), .test_mode(1'b0), .tap_data(tap_data_q), .tap_index(tap_index_q),
      .tap_load(tap_load_q), .tap_commit(tap_commit_q), .taps(taps_a));
  walnut_slice_taps_mutant u_taps_b (.clk(slice_clk), .rst_n(reset_n), .tap_data(tap_data_q), .tap_index(tap_index_q),
      .tap_load(tap_load_q), .tap_commit(tap_commit_q), .taps(taps_b));

  always @* if (startup == 6'd63) begin
    assert (taps_a == taps_b);
`ifndef TAPS3
    assert (!grad_index[1] && !grad_index_q[1]);
`endif
  end
endmodule

// walnut_slice_taps.v with the mutant in the enable of shadow tap 1's clock
// gate: 'tap_index == INDEX' stuck at 1 (the default), '!rst_n' inverted
// (MUT101), the load of index 0 (SANITY, which must fail) or as written
// (UNMUTATED). test_mode is low.
module walnut_slice_taps_mutant (
    input  wire         clk,
    input  wire         rst_n,
    input  wire [79:0]  tap_data,
    input  wire [1:0]   tap_index,
    input  wire         tap_load,
    input  wire         tap_commit,
`ifdef TAPS3
    output reg  [239:0] taps
`else
    output reg  [159:0] taps
`endif
);
  localparam [79:0]  UNITY = {10'd0, 10'd256, 50'd0, 10'd256};
`ifdef TAPS3
  localparam [239:0] IDENTITY = {{160{1'b0}}, UNITY} << 80;
  reg [79:0] value0, value1, value2;
  wire clk2;
  walnut_clock_gate u_gate2 (.clk(clk), .enable(!rst_n || (tap_load && tap_index == 2'd2)), .test_mode(1'b0),
      .gated_clk(clk2));
  always @(posedge clk2) value2 <= !rst_n ? IDENTITY[239:160] : tap_data;
`else
  localparam [159:0] IDENTITY = {{80{1'b0}}, UNITY} << 80;
  reg [79:0] value0, value1;
`endif
  wire clk0, clk1, active_clk;
  walnut_clock_gate u_gate0 (.clk(clk), .enable(!rst_n || (tap_load && tap_index == 2'd0)), .test_mode(1'b0),
      .gated_clk(clk0));
  always @(posedge clk0) value0 <= !rst_n ? IDENTITY[79:0] : tap_data;
  walnut_clock_gate u_gate1 (.clk(clk),
`ifdef SANITY
      .enable(!rst_n || (tap_load && tap_index == 2'd0)),
`elsif UNMUTATED
      .enable(!rst_n || (tap_load && tap_index == 2'd1)),
`elsif MUT101
      .enable(rst_n || (tap_load && tap_index == 2'd1)),
`else
      .enable(!rst_n || tap_load),
`endif
      .test_mode(1'b0), .gated_clk(clk1));
  always @(posedge clk1) value1 <= !rst_n ? IDENTITY[159:80] : tap_data;
  walnut_clock_gate u_gate (.clk(clk), .enable(!rst_n || tap_commit), .test_mode(1'b0), .gated_clk(active_clk));
  always @(posedge active_clk) begin
`ifdef TAPS3
    taps <= !rst_n ? IDENTITY : {value2, value1, value0};
`else
    taps <= !rst_n ? IDENTITY : {value1, value0};
`endif
  end
endmodule
