// AXI4-Lite slave and configuration registers.
// One transaction is served at a time, and a write goes ahead of a read that
// is pending in the same cycle. A memory read or an arm is passed to the dsp
// side and answered when its acknowledge returns, or with SLVERR if a dsp
// reset asserts first. Such an access is chosen one cfg cycle before its
// handshake, and held there while access_reset_ahead is asserted: the logic
// behind it takes the same reset two dsp edges later, so it is never in
// reset at the handshake.

module walnut_rx_axi (
    input  wire         clk,
    input  wire         reset,
    input  wire         dsp_reset,
    input  wire         access_reset,
    input  wire         access_reset_ahead,

    // Byte lanes are ignored, and wdata only carries the register fields.
    // verilator lint_off UNUSEDSIGNAL
    input  wire [13:0]  axi_awaddr,
    input  wire         axi_awvalid,
    output wire          axi_awready,
    input  wire [31:0]  axi_wdata,
    // verilator lint_on UNUSEDSIGNAL
    input  wire         axi_wvalid,
    output wire          axi_wready,
    output reg  [1:0]   axi_bresp,
    output reg          axi_bvalid,
    input  wire         axi_bready,
    // verilator lint_off UNUSEDSIGNAL
    input  wire [13:0]  axi_araddr,
    // verilator lint_on UNUSEDSIGNAL
    input  wire         axi_arvalid,
    output wire          axi_arready,
    output reg  [31:0]  axi_rdata,
    output reg  [1:0]   axi_rresp,
    output reg          axi_rvalid,
    input  wire         axi_rready,

    output reg          run,
    output reg          iq_swap,
    output reg          cap_mode,
    output reg  [3:0]   kp,
    output reg  [3:0]   ki,
    output reg  [9:0]   tap_period,
    output reg  [4:0]   mu,

    input  wire         running,
    input  wire         capture_busy,
    input  wire         capture_done,
    input  wire         capture_cut,
    input  wire [8:0]   capture_count,
    input  wire [255:0] memory_data,

    output reg          access_read,
    output reg  [1:0]   access_slice,
    output reg  [7:0]   access_word,
    output wire         access_request,
    input  wire         access_complete
);

// Ready outputs
// The synchronized reset masks them at once, because the registers behind
// them only clear at the next edge and a handshake there would be lost.
reg axi_awready_q;
reg axi_wready_q;
reg axi_arready_q;

assign axi_awready = axi_awready_q & ~reset;
assign axi_wready = axi_wready_q & ~reset;
assign axi_arready = axi_arready_q & ~reset;

localparam IDLE = 3'd0;
localparam WRITE_ACCEPT = 3'd1;
localparam READ_ACCEPT = 3'd2;
localparam ACCESS = 3'd3;
localparam WRITE_RESPONSE = 3'd4;
localparam READ_RESPONSE = 3'd5;

localparam OKAY = 2'b00;
localparam SLVERR = 2'b10;

localparam CTRL = 12'h000;
localparam STATUS = 12'h001;
localparam LOOP = 12'h002;
localparam TAP = 12'h003;
localparam CAP_CTRL = 12'h004;
localparam CAP_STATUS = 12'h005;

reg  [2:0]  state;
reg  [31:0] register_data;
reg         access_high;
wire        write_arm;
wire        write_memory;
wire        read_memory;
wire        write_held;
wire        read_held;
wire        access_cut;
wire [63:0] memory_word;
wire [31:0] memory_half;

assign write_arm = (axi_awaddr[13:2] == CAP_CTRL) & axi_wdata[0];
assign write_memory = axi_awaddr[13];
assign read_memory = axi_araddr[13];

// Accesses that need the dsp side wait for its reset to end. The choice is
// registered, so the readies stay free of the bus inputs.
assign write_held = write_arm & access_reset_ahead;
assign read_held = read_memory & access_reset_ahead;
assign access_cut = dsp_reset | access_reset;

assign access_request = (state == WRITE_ACCEPT && axi_awvalid && axi_wvalid && write_arm)
                      || (state == READ_ACCEPT && axi_arvalid && read_memory && !capture_busy);

// Register read data
always @(*) begin
    case (axi_araddr[13:2])
        CTRL: register_data = {29'd0, cap_mode, iq_swap, run};
        STATUS: register_data = {30'd0, running, dsp_reset};
        LOOP: register_data = {20'd0, ki, 4'd0, kp};
        TAP: register_data = {11'd0, mu, 6'd0, tap_period};
        CAP_STATUS: register_data = {7'd0, capture_count, 13'd0, capture_cut, capture_done, capture_busy};
        default: register_data = 32'd0;
    endcase
end

// Memory read data, from the word held in the SRAM wrapper
assign memory_word = memory_data[64*access_slice +: 64];
assign memory_half = access_high ? memory_word[63:32] : memory_word[31:0];

// Transaction sequence
always @(posedge clk) begin
    if (reset) begin
        state <= IDLE;
        axi_awready_q <= 1'b0;
        axi_wready_q <= 1'b0;
        axi_bvalid <= 1'b0;
        axi_bresp <= OKAY;
        axi_arready_q <= 1'b0;
        axi_rvalid <= 1'b0;
        axi_rresp <= OKAY;
        axi_rdata <= 32'd0;
        access_read <= 1'b0;
        access_slice <= 2'd0;
        access_word <= 8'd0;
        access_high <= 1'b0;
    end
    else begin
        case (state)
            IDLE: begin
                if (axi_awvalid && axi_wvalid) begin
                    if (!write_held) begin
                        state <= WRITE_ACCEPT;
                        axi_awready_q <= 1'b1;
                        axi_wready_q <= 1'b1;
                    end
                end
                else if (axi_arvalid && !read_held) begin
                    state <= READ_ACCEPT;
                    axi_arready_q <= 1'b1;
                end
            end

            // The accept states act only at a handshake. A master in a cfg
            // reset drops its valids before the synchronized reset masks
            // the readies, and a request withdrawn so is not served.
            WRITE_ACCEPT: begin
                axi_awready_q <= 1'b0;
                axi_wready_q <= 1'b0;
                if (!(axi_awvalid && axi_wvalid)) begin
                    state <= IDLE;
                end
                else if (write_arm) begin
                    state <= ACCESS;
                    access_read <= 1'b0;
                end
                else begin
                    state <= WRITE_RESPONSE;
                    axi_bvalid <= 1'b1;
                    axi_bresp <= write_memory ? SLVERR : OKAY;
                end
            end

            READ_ACCEPT: begin
                axi_arready_q <= 1'b0;
                if (!axi_arvalid) begin
                    state <= IDLE;
                end
                else if (read_memory && !capture_busy) begin
                    state <= ACCESS;
                    access_read <= 1'b1;
                    access_slice <= axi_araddr[12:11];
                    access_word <= axi_araddr[10:3];
                    access_high <= axi_araddr[2];
                end
                else begin
                    state <= READ_RESPONSE;
                    axi_rvalid <= 1'b1;
                    axi_rresp <= read_memory ? SLVERR : OKAY;
                    axi_rdata <= read_memory ? 32'd0 : register_data;
                end
            end

            // The request logic behind the access takes access_reset, one
            // dsp edge after dsp_reset. While it clears, its acknowledge can
            // differ from the one seen here for a dsp cycle, so either reset
            // ends the access with SLVERR.
            ACCESS: begin
                if (access_cut || access_complete) begin
                    if (access_read) begin
                        state <= READ_RESPONSE;
                        axi_rvalid <= 1'b1;
                        axi_rresp <= access_cut ? SLVERR : OKAY;
                        axi_rdata <= access_cut ? 32'd0 : memory_half;
                    end
                    else begin
                        state <= WRITE_RESPONSE;
                        axi_bvalid <= 1'b1;
                        axi_bresp <= access_cut ? SLVERR : OKAY;
                    end
                end
            end

            WRITE_RESPONSE: begin
                if (axi_bready) begin
                    state <= IDLE;
                    axi_bvalid <= 1'b0;
                    axi_bresp <= OKAY;
                end
            end

            READ_RESPONSE: begin
                if (axi_rready) begin
                    state <= IDLE;
                    axi_rvalid <= 1'b0;
                    axi_rresp <= OKAY;
                    axi_rdata <= 32'd0;
                end
            end

            default: begin
                state <= IDLE;
            end
        endcase
    end
end

// Configuration registers, written at the write handshake
always @(posedge clk) begin
    if (reset) begin
        run <= 1'b0;
        iq_swap <= 1'b0;
        cap_mode <= 1'b0;
        kp <= 4'd7;
        ki <= 4'd0;
        tap_period <= 10'd64;
        mu <= 5'd1;
    end
    else if (state == WRITE_ACCEPT && axi_awvalid && axi_wvalid) begin
        case (axi_awaddr[13:2])
            CTRL: begin
                run <= axi_wdata[0];
                iq_swap <= axi_wdata[1];
                cap_mode <= axi_wdata[2];
            end
            LOOP: begin
                kp <= axi_wdata[3:0];
                ki <= axi_wdata[11:8];
            end
            TAP: begin
                tap_period <= axi_wdata[9:0];
                mu <= axi_wdata[20:16];
            end
            default: begin
            end
        endcase
    end
end

endmodule
