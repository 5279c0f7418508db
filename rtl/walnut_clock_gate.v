// Regional clock gate, held open by test_mode

module walnut_clock_gate (
    input  wire clk,
    input  wire enable,
    input  wire test_mode,
    output wire gated_clk
);

ICGx1_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (test_mode),
    .GCLK (gated_clk)
);

endmodule
