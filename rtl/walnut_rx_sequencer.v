// RUN sequencer and regional gate enables.
// Setting RUN opens every gate at once and unmasks adc_valid two cycles
// later. Clearing RUN masks adc_valid at once and closes the gates 32 cycles
// later, once the pipeline and the gradient pipeline have drained. A tap
// sweep still under way then stops with the gates and finishes after the
// next RUN set. A dsp reset forces every gate open so that every region sees
// it.

module walnut_rx_sequencer (
    input  wire       clk,
    input  wire       reset,
    input  wire       run,
    input  wire       capture_access,
    output wire       valid_enable,
    output reg        running,
    output reg  [3:0] slice_enable,
    output reg        io_enable,
    output reg        loop_enable,
    output reg        capture_enable,
    output reg        slice_rst_n
);

localparam DRAIN_CYCLES = 6'd32;

reg  [5:0] drain_count;
reg  [1:0] run_age;
wire       open_next;

// Gate state
assign open_next = run | (running & (drain_count != DRAIN_CYCLES));

always @(posedge clk) begin
    if (reset) begin
        running <= 1'b0;
        drain_count <= 6'd0;
    end
    else begin
        running <= open_next;
        if (run || !running)
            drain_count <= 6'd0;
        else
            drain_count <= drain_count + 6'd1;
    end
end

// Gate enables
always @(posedge clk) begin
    slice_enable <= {4{reset | open_next}};
    io_enable <= reset | open_next;
    loop_enable <= reset | open_next;
    capture_enable <= reset | open_next | capture_access;
end

// Valid mask
always @(posedge clk) begin
    if (reset || !run)
        run_age <= 2'd0;
    else if (run_age != 2'd2)
        run_age <= run_age + 2'd1;
end

assign valid_enable = run & (run_age == 2'd2);

// Registered reset for the slices
always @(posedge clk) begin
    slice_rst_n <= ~reset;
end

endmodule
