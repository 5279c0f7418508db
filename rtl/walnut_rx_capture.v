// Capture write controller and the four capture memories.
// An arm with RUN set starts a capture that writes the next 256 qualified
// words of every slice to addresses 0 to 255. Clearing RUN or a dsp reset
// ends it early and marks it cut. A read from the cfg side uses the same
// single port, which is free because reads and captures never overlap.

module walnut_rx_capture (
    input  wire         clk,
    input  wire         reset,
    input  wire         cfg_reset,
    input  wire         run,
    input  wire         cap_mode,
    input  wire         word_valid,
    input  wire [255:0] cap_data,
    input  wire         arm_strobe,
    input  wire         read_strobe,
    input  wire [1:0]   read_slice,
    input  wire [7:0]   read_word,
    output reg          cap_raw,
    output reg          busy,
    output reg          done,
    output reg          cut,
    output reg  [8:0]   count,
    output wire [255:0] read_data
);

reg        keep_status;
wire       cut_by_reset;
wire       write;
wire [7:0] address;
wire [3:0] read_select;
wire [3:0] chip_enable;

// Capture mode to the slices
always @(posedge clk) begin
    cap_raw <= cap_mode;
end

// Capture status
// A dsp reset alone keeps the status of the last capture, and a capture
// that it cuts short keeps its count and reads as cut. Only both resets
// together (as at power-up) clear the status, because nothing else defines
// it then.
assign cut_by_reset = busy | keep_status;

always @(posedge clk) begin
    if (reset) begin
        busy <= 1'b0;
        keep_status <= cut_by_reset & ~cfg_reset;
        if (cfg_reset) begin
            done <= 1'b0;
            cut <= 1'b0;
            count <= 9'd0;
        end
        else if (cut_by_reset) begin
            done <= 1'b0;
            cut <= 1'b1;
        end
    end
    else begin
        keep_status <= 1'b0;
        if (arm_strobe && !busy) begin
            busy <= run;
            done <= 1'b0;
            cut <= ~run;
            count <= 9'd0;
        end
        else if (busy && !run) begin
            busy <= 1'b0;
            cut <= 1'b1;
        end
        else if (write) begin
            count <= count + 9'd1;
            if (count == 9'd255) begin
                busy <= 1'b0;
                done <= 1'b1;
            end
        end
    end
end

// Memory port
assign write = busy & run & word_valid & ~reset;
assign address = read_strobe ? read_word : count[7:0];
assign read_select[0] = read_strobe & (read_slice == 2'd0);
assign read_select[1] = read_strobe & (read_slice == 2'd1);
assign read_select[2] = read_strobe & (read_slice == 2'd2);
assign read_select[3] = read_strobe & (read_slice == 2'd3);
assign chip_enable = {4{write}} | read_select;

walnut_sram u_sram0 (
    .clk          (clk),
    .chip_enable  (chip_enable[0]),
    .write_enable (write),
    .address      (address),
    .write_data   (cap_data[63:0]),
    .read_data    (read_data[63:0])
);

walnut_sram u_sram1 (
    .clk          (clk),
    .chip_enable  (chip_enable[1]),
    .write_enable (write),
    .address      (address),
    .write_data   (cap_data[127:64]),
    .read_data    (read_data[127:64])
);

walnut_sram u_sram2 (
    .clk          (clk),
    .chip_enable  (chip_enable[2]),
    .write_enable (write),
    .address      (address),
    .write_data   (cap_data[191:128]),
    .read_data    (read_data[191:128])
);

walnut_sram u_sram3 (
    .clk          (clk),
    .chip_enable  (chip_enable[3]),
    .write_enable (write),
    .address      (address),
    .write_data   (cap_data[255:192]),
    .read_data    (read_data[255:192])
);

endmodule
