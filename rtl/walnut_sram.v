// Capture memory with its read word held

module walnut_sram (
    input  wire        clk,
    input  wire        chip_enable,
    input  wire        write_enable,
    input  wire [7:0]  address,
    input  wire [63:0] write_data,
    output reg  [63:0] read_data
);

wire [63:0] macro_data;
reg         read_pending;

fakeram_256x64 u_macro (
    .clk     (clk),
    .ce_in   (chip_enable),
    .we_in   (write_enable),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (macro_data)
);

// The macro output is only good in the cycle after a read, so we keep the
// word here until the next read for the slower cfg side.
always @(posedge clk) begin
    read_pending <= chip_enable & ~write_enable;
    if (read_pending)
        read_data <= macro_data;
end

endmodule
