// Decoded output register with IQ_SWAP

module walnut_rx_output (
    input  wire        clk,
    input  wire        reset,
    input  wire        iq_swap,
    input  wire [31:0] slice_dec_data,
    input  wire        slice_dec_valid,
    output reg  [31:0] dec_data,
    output reg         dec_valid
);

wire [31:0] swapped;

// XI with XQ and YI with YQ at every position
genvar position;
generate
    for (position = 0; position < 8; position = position + 1) begin : g_swap
        assign swapped[4*position] = slice_dec_data[4*position+1];
        assign swapped[4*position+1] = slice_dec_data[4*position];
        assign swapped[4*position+2] = slice_dec_data[4*position+3];
        assign swapped[4*position+3] = slice_dec_data[4*position+2];
    end
endgenerate

always @(posedge clk) begin
    if (reset) begin
        dec_valid <= 1'b0;
        dec_data <= 32'd0;
    end
    else begin
        dec_valid <= slice_dec_valid;
        if (!slice_dec_valid)
            dec_data <= 32'd0;
        else if (iq_swap)
            dec_data <= swapped;
        else
            dec_data <= slice_dec_data;
    end
end

endmodule
