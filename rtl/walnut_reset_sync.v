// Reset synchronizer with synchronous assertion at its output

module walnut_reset_sync (
    input  wire clk,
    input  wire rst_n,
    output wire reset
);

wire released;
wire reset_async;
reg  reset_stage3;
reg  reset_stage4;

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

// The pin can assert between edges, so two plain flops retime the
// assertion too. Logic that keeps running never sees an asynchronous edge.
always @(posedge clk) begin
    reset_stage3 <= reset_async;
    reset_stage4 <= reset_stage3;
end

assign reset = reset_stage4;

endmodule
