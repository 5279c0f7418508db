// Carrier-phase loop: four-way sum, PI filter, phase accumulator and table.
// The slices' phase errors are summed into E (stage 11), the filter forms I
// and P (stage 12), the accumulator A integrates P (stage 13), and the top
// 8 bits of A select the cosine and sine sent back to the rotators (stage 14).
// Everything wraps modulo 2^24, one turn of phase.

module walnut_rx_loop (
    input  wire        clk,
    input  wire        reset,
    input  wire [3:0]  kp,
    input  wire [3:0]  ki,
    input  wire [47:0] perr_data,
    output reg  [8:0]  rot_cos,
    output reg  [8:0]  rot_sin
);

reg  [13:0] error_sum;
reg  [23:0] integral;
reg  [23:0] proportional;
reg  [23:0] phase;
wire [23:0] error_wide;
wire [23:0] integral_step;
wire [23:0] proportional_step;
wire [23:0] integral_next;
wire [7:0]  index;
wire [6:0]  cos_offset;
wire [6:0]  sin_offset;
wire [7:0]  cos_magnitude;
wire [7:0]  sin_magnitude;
wire        cos_negative;
wire        sin_negative;

// Quarter-wave table, round(255 * sin(2 * pi * k / 256)) half away from zero
function [7:0] quarter_sine;
    input [6:0] k;
    begin
        case (k)
            7'd0: quarter_sine = 8'd0;
            7'd1: quarter_sine = 8'd6;
            7'd2: quarter_sine = 8'd13;
            7'd3: quarter_sine = 8'd19;
            7'd4: quarter_sine = 8'd25;
            7'd5: quarter_sine = 8'd31;
            7'd6: quarter_sine = 8'd37;
            7'd7: quarter_sine = 8'd44;
            7'd8: quarter_sine = 8'd50;
            7'd9: quarter_sine = 8'd56;
            7'd10: quarter_sine = 8'd62;
            7'd11: quarter_sine = 8'd68;
            7'd12: quarter_sine = 8'd74;
            7'd13: quarter_sine = 8'd80;
            7'd14: quarter_sine = 8'd86;
            7'd15: quarter_sine = 8'd92;
            7'd16: quarter_sine = 8'd98;
            7'd17: quarter_sine = 8'd103;
            7'd18: quarter_sine = 8'd109;
            7'd19: quarter_sine = 8'd115;
            7'd20: quarter_sine = 8'd120;
            7'd21: quarter_sine = 8'd126;
            7'd22: quarter_sine = 8'd131;
            7'd23: quarter_sine = 8'd136;
            7'd24: quarter_sine = 8'd142;
            7'd25: quarter_sine = 8'd147;
            7'd26: quarter_sine = 8'd152;
            7'd27: quarter_sine = 8'd157;
            7'd28: quarter_sine = 8'd162;
            7'd29: quarter_sine = 8'd167;
            7'd30: quarter_sine = 8'd171;
            7'd31: quarter_sine = 8'd176;
            7'd32: quarter_sine = 8'd180;
            7'd33: quarter_sine = 8'd185;
            7'd34: quarter_sine = 8'd189;
            7'd35: quarter_sine = 8'd193;
            7'd36: quarter_sine = 8'd197;
            7'd37: quarter_sine = 8'd201;
            7'd38: quarter_sine = 8'd205;
            7'd39: quarter_sine = 8'd208;
            7'd40: quarter_sine = 8'd212;
            7'd41: quarter_sine = 8'd215;
            7'd42: quarter_sine = 8'd219;
            7'd43: quarter_sine = 8'd222;
            7'd44: quarter_sine = 8'd225;
            7'd45: quarter_sine = 8'd228;
            7'd46: quarter_sine = 8'd231;
            7'd47: quarter_sine = 8'd233;
            7'd48: quarter_sine = 8'd236;
            7'd49: quarter_sine = 8'd238;
            7'd50: quarter_sine = 8'd240;
            7'd51: quarter_sine = 8'd242;
            7'd52: quarter_sine = 8'd244;
            7'd53: quarter_sine = 8'd246;
            7'd54: quarter_sine = 8'd247;
            7'd55: quarter_sine = 8'd249;
            7'd56: quarter_sine = 8'd250;
            7'd57: quarter_sine = 8'd251;
            7'd58: quarter_sine = 8'd252;
            7'd59: quarter_sine = 8'd253;
            7'd60: quarter_sine = 8'd254;
            7'd61: quarter_sine = 8'd254;
            default: quarter_sine = 8'd255;
        endcase
    end
endfunction

// Four-way sum, stage 11
always @(posedge clk) begin
    if (reset)
        error_sum <= 14'd0;
    else
        error_sum <= {{2{perr_data[11]}}, perr_data[11:0]}
                   + {{2{perr_data[23]}}, perr_data[23:12]}
                   + {{2{perr_data[35]}}, perr_data[35:24]}
                   + {{2{perr_data[47]}}, perr_data[47:36]};
end

// PI filter, stage 12
assign error_wide = {{10{error_sum[13]}}, error_sum};
assign integral_step = error_wide << ki;
assign proportional_step = error_wide << kp;
assign integral_next = integral + integral_step;

always @(posedge clk) begin
    if (reset) begin
        integral <= 24'd0;
        proportional <= 24'd0;
    end
    else begin
        integral <= integral_next;
        proportional <= proportional_step + integral_step + integral;
    end
end

// Phase accumulator, stage 13
always @(posedge clk) begin
    if (reset)
        phase <= 24'd0;
    else
        phase <= phase + proportional;
end

// Cosine and sine, stage 14
// sin(i) mirrors in quadrants 1 and 3 and changes sign in 2 and 3, and
// cos(i) is sin(i + 64).
assign index = phase[23:16];
assign sin_offset = index[6] ? 7'd64 - {1'b0, index[5:0]} : {1'b0, index[5:0]};
assign cos_offset = index[6] ? {1'b0, index[5:0]} : 7'd64 - {1'b0, index[5:0]};
assign sin_negative = index[7];
assign cos_negative = index[7] ^ index[6];
assign sin_magnitude = quarter_sine(sin_offset);
assign cos_magnitude = quarter_sine(cos_offset);

always @(posedge clk) begin
    if (reset) begin
        rot_cos <= 9'd255;
        rot_sin <= 9'd0;
    end
    else begin
        rot_cos <= cos_negative ? 9'd0 - {1'b0, cos_magnitude} : {1'b0, cos_magnitude};
        rot_sin <= sin_negative ? 9'd0 - {1'b0, sin_magnitude} : {1'b0, sin_magnitude};
    end
end

endmodule
