// Sample registers, overlap and word qualifier

module walnut_rx_input (
    input  wire         clk,
    input  wire         io_clk,
    input  wire         reset,
    input  wire         valid_enable,
    input  wire [191:0] adc_data,
    input  wire         adc_valid,
    input  wire [47:0]  ovl_south_data,
    output wire [47:0]  ovl_north_data,
    output wire [383:0] smp_data,
    output reg          smp_valid
);

reg [191:0] in_reg;
reg         in_valid;
reg [191:0] align_reg;
reg [47:0]  ovl_reg;
reg         align_valid;
wire [239:0] window;

// in_reg, always-on
// The data bits have no reset and no enable, so the block above always
// receives live samples whatever our own RUN or reset state is.
always @(posedge clk) begin
    in_reg <= adc_data;
end

always @(posedge clk) begin
    if (reset)
        in_valid <= 1'b0;
    else
        in_valid <= adc_valid & valid_enable;
end

assign ovl_north_data = in_reg[191:144];

// align_reg and ovl_reg
always @(posedge io_clk) begin
    align_reg <= in_reg;
    ovl_reg <= ovl_south_data;
end

// Qualifier, own valid and the valid of the word before
always @(posedge io_clk) begin
    if (reset) begin
        align_valid <= 1'b0;
        smp_valid <= 1'b0;
    end
    else begin
        align_valid <= in_valid;
        smp_valid <= in_valid & align_valid;
    end
end

// Symbols -2 to 7, so slice k takes bits 48k+95 to 48k
assign window = {align_reg, ovl_reg};
assign smp_data[95:0] = window[95:0];
assign smp_data[191:96] = window[143:48];
assign smp_data[287:192] = window[191:96];
assign smp_data[383:288] = window[239:144];

endmodule
