// Request and acknowledge toggles between cfg_clk and dsp_clk.
// The cfg side toggles the request for a memory read or an arm, and the
// always-on dsp side runs a short access sequence and toggles the
// acknowledge once the memory word is held or the arm has been applied.
// The clocks are a synchronous 2:1 pair, so each side reads the other's
// toggle directly. Both resets clear every toggle register, and neither side
// acts while either reset is asserted.

module walnut_rx_crossing (
    input  wire cfg_clk,
    input  wire dsp_clk,
    input  wire cfg_reset,
    input  wire dsp_reset,
    input  wire request,
    output wire complete,
    output wire strobe,
    output wire capture_open
);

localparam HELD_STEP = 2;
localparam LAST_STEP = 5;

reg        request_toggle;
reg        acknowledge_seen;
reg        request_seen;
reg        acknowledge_toggle;
reg  [2:0] step;
wire       pending;

// cfg side
always @(posedge cfg_clk) begin
    if (cfg_reset || dsp_reset) begin
        request_toggle <= 1'b0;
        acknowledge_seen <= 1'b0;
    end
    else begin
        if (request)
            request_toggle <= ~request_toggle;
        if (complete)
            acknowledge_seen <= acknowledge_toggle;
    end
end

assign complete = acknowledge_toggle ^ acknowledge_seen;

// dsp side, always-on
assign pending = (request_toggle ^ request_seen) & ~cfg_reset & ~dsp_reset;

always @(posedge dsp_clk) begin
    if (cfg_reset || dsp_reset) begin
        request_seen <= 1'b0;
        acknowledge_toggle <= 1'b0;
    end
    else begin
        if (pending && step == 3'd0)
            request_seen <= request_toggle;
        if (step == HELD_STEP)
            acknowledge_toggle <= ~acknowledge_toggle;
    end
end

// Access sequence
// Step 1 reads the memory or applies the arm, and the word is held at the
// end of step 2. The capture gate stays open for the steps after that.
always @(posedge dsp_clk) begin
    if (dsp_reset)
        step <= 3'd0;
    else if (step == LAST_STEP)
        step <= 3'd0;
    else if (step != 3'd0)
        step <= step + 3'd1;
    else if (pending)
        step <= 3'd1;
end

assign strobe = (step == 3'd1);
assign capture_open = pending | (step != 3'd0);

endmodule
