// Clock mux: scan_clk replaces the functional clock in test mode

module walnut_clock_mux (
    input  wire clk,
    input  wire scan_clk,
    input  wire test_mode,
    output wire clk_out
);

wire functional_select;

assign functional_select = ~test_mode;

AO22x2_ASAP7_75t_R u_mux (
    .A1 (clk),
    .A2 (functional_select),
    .B1 (scan_clk),
    .B2 (test_mode),
    .Y  (clk_out)
);

endmodule
