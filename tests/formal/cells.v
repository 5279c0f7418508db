// Behavioural kit cells for the proofs
module DFFASRHQNx1_ASAP7_75t_R(output wire QN, input wire CLK, input wire D, input wire RESETN, input wire SETN);
  reg q;
  always @(posedge CLK or negedge SETN or negedge RESETN)
    if (!SETN) q <= 1'b1;
    else if (!RESETN) q <= 1'b0;
    else q <= D;
  assign QN = ~q;
endmodule

module ICGx1_ASAP7_75t_R(output wire GCLK, input wire CLK, input wire ENA, input wire SE);
  reg open;
  always @* if (!CLK) open = ENA | SE;
  assign GCLK = CLK & open;
endmodule

// The capture controller's own macros are not looked at
module fakeram_256x64(output wire [63:0] rd_out, input wire [7:0] addr_in, input wire we_in,
                      input wire [63:0] wd_in, input wire clk, input wire ce_in);
  assign rd_out = 64'd0;
endmodule
