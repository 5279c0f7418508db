// Reset synchronizer with synchronous assertion at its output
//
// reset is the domain's reset. reset_ahead and reset_behind are the same
// reset one edge earlier and one edge later. The dsp domain gives
// reset_behind to the logic behind the AXI port's memory reads and arms,
// and reset_ahead to the port, which chooses an access one cfg cycle (two
// dsp cycles) before its handshake. A domain that leaves either unread has
// no flop for it after synthesis.

module walnut_reset_sync (
    input  wire clk,
    input  wire rst_n,
    output wire reset,
    output wire reset_ahead,
    output wire reset_behind
);

wire released;
wire reset_async;
reg  reset_stage3;
reg  reset_stage4;
reg  reset_stage5;

// Asynchronous assertion
DFFASRHQNx1_ASAP7_75t_R u_stage1 (
    .CLK    (clk),
    .D      (1'b0),
    .SETN   (rst_n),
    .RESETN (1'b1),
    .QN     (released)
);

DFFASRHQNx1_ASAP7_75t_R u_stage2 (
    .CLK    (clk),
    .D      (released),
    .SETN   (1'b1),
    .RESETN (rst_n),
    .QN     (reset_async)
);

// The pin can assert between edges, so plain flops retime the assertion
// too. Logic that keeps running never sees an asynchronous edge. Stage 3
// samples the asynchronous assertion, and the logic that reads it as
// reset_ahead samples it one full edge later, as stage 4 does.
always @(posedge clk) begin
    reset_stage3 <= reset_async;
    reset_stage4 <= reset_stage3;
    reset_stage5 <= reset_stage4;
end

assign reset = reset_stage4;
assign reset_ahead = reset_stage3;
assign reset_behind = reset_stage5;

endmodule
