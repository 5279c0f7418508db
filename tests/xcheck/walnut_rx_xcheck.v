// Four-state check that no control output of walnut_rx is unknown after reset
`timescale 1ns/1ps

module walnut_rx_xcheck;

    reg          dsp_clk = 1'b0;
    reg          cfg_clk = 1'b0;
    reg          dsp_rst_n = 1'b0;
    reg          cfg_rst_n = 1'b0;
    reg  [191:0] adc_data = 192'bx;
    reg          adc_valid = 1'b0;
    reg  [47:0]  ovl_south_data = 48'bx;
    reg  [19:0]  scan_in = 20'd0;
    wire [47:0]  ovl_north_data;
    wire [19:0]  scan_out;
    wire [31:0]  dec_data;
    wire         dec_valid;
    wire         axi_awready;
    wire         axi_wready;
    wire [1:0]   axi_bresp;
    wire         axi_bvalid;
    wire         axi_arready;
    wire [31:0]  axi_rdata;
    wire [1:0]   axi_rresp;
    wire         axi_rvalid;
    integer      cycle;
    integer      errors = 0;

    // Clocks, cfg_clk at half rate with rising edges aligned
    always #0.4705 dsp_clk = ~dsp_clk;
    always #0.941 cfg_clk = ~cfg_clk;

    // Samples and the overlap stay unknown, as from an idle neighbour
    walnut_rx dut (
        .dsp_clk        (dsp_clk),
        .cfg_clk        (cfg_clk),
        .dsp_rst_n      (dsp_rst_n),
        .cfg_rst_n      (cfg_rst_n),
        .adc_data       (adc_data),
        .adc_valid      (adc_valid),
        .ovl_south_data (ovl_south_data),
        .scan_clk       (1'b0),
        .scan_en        (1'b0),
        .test_mode      (1'b0),
        .scan_in        (scan_in),
        .ovl_north_data (ovl_north_data),
        .scan_out       (scan_out),
        .dec_data       (dec_data),
        .dec_valid      (dec_valid),
        .axi_awaddr     (14'd0),
        .axi_awvalid    (1'b0),
        .axi_awready    (axi_awready),
        .axi_wdata      (32'd0),
        .axi_wstrb      (4'd0),
        .axi_wvalid     (1'b0),
        .axi_wready     (axi_wready),
        .axi_bresp      (axi_bresp),
        .axi_bvalid     (axi_bvalid),
        .axi_bready     (1'b0),
        .axi_araddr     (14'd0),
        .axi_arvalid    (1'b0),
        .axi_arready    (axi_arready),
        .axi_rdata      (axi_rdata),
        .axi_rresp      (axi_rresp),
        .axi_rvalid     (axi_rvalid),
        .axi_rready     (1'b0)
    );

    // Both resets for their minimum length and more, then 200 dsp cycles
    initial begin
        repeat (16) @(posedge dsp_clk);
        dsp_rst_n = 1'b1;
        cfg_rst_n = 1'b1;
        repeat (8) @(posedge dsp_clk);
        for (cycle = 0; cycle < 200; cycle = cycle + 1) begin
            @(negedge dsp_clk);
            if (^{dec_valid, dec_data, scan_out, axi_awready, axi_wready, axi_bresp, axi_bvalid,
                  axi_arready, axi_rdata, axi_rresp, axi_rvalid} === 1'bx) begin
                errors = errors + 1;
                if (errors <= 5)
                    $display("unknown control output in cycle %0d: dec_valid %b axi %b%b%b%b%b%b%b scan_out %h dec_data %h",
                             cycle, dec_valid, axi_awready, axi_wready, axi_bresp, axi_bvalid, axi_arready,
                             axi_rresp, axi_rvalid, scan_out, dec_data);
            end
        end
        if (errors == 0)
            $display("XCHECK PASS");
        else
            $display("XCHECK FAIL: %0d cycles with an unknown control output", errors);
        $finish;
    end

endmodule
