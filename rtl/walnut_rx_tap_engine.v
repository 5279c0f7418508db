// Tap-update engine for the tap set that the four slices share.
// It counts the qualified words added to the slices' gradient accumulators
// and, once TAP_PERIOD words are in, snapshots them and sweeps the tap
// indices. For each index the four slices' gradients are summed, scaled by MU
// and subtracted from the master taps, and the rounded taps are loaded into
// the slices' shadow registers before one commit strobe makes them active.

`include "walnut_config.vh"

module walnut_rx_tap_engine (
    input  wire         clk,
    input  wire         reset,
    input  wire         word_valid,
    input  wire [9:0]   tap_period,
    input  wire [4:0]   mu,
    input  wire [767:0] grad_data,
    output reg          grad_snap,
    output reg  [1:0]   grad_index,
    output reg  [79:0]  tap_data,
    output reg  [1:0]   tap_index,
    output reg          tap_load,
    output reg          tap_commit
);

localparam TAPS = `WALNUT_TAPS;
localparam WIDTH = 192 * TAPS;

// Sweep steps, numbered by cycle after the edge E0 that requests the
// snapshot. The slices snapshot at the end of step 2 (Ts) and commit at the
// end of step 18 (Ts + 16), one cycle after our own registers.
localparam INDEX_STEP = 1;
localparam SNAPSHOT_STEP = 2;
localparam UPDATE_STEP = 7;
localparam LOAD_STEP = 8;
localparam COMMIT_STEP = 16;
localparam LAST_STEP = 18;

// Identity on tap index 1, XX and YY real parts at unity (2^20)
localparam [191:0] IDENTITY = (192'd1 << 20) | (192'd1 << 164);

reg  [2:0]       word_valid_delay;
reg  [10:0]      count;
reg  [4:0]       step;
wire [WIDTH-1:0] master;
// Rounding drops the low bits of each component
// verilator lint_off UNUSEDSIGNAL
wire [191:0]     load_row;
// verilator lint_on UNUSEDSIGNAL
wire [10:0]      count_next;
wire [10:0]      period;
wire             start;
reg              update;
reg  [1:0]       update_select;
wire             update_next;
wire             load;
// verilator lint_off UNUSEDSIGNAL
wire [4:0]       update_index;
// verilator lint_on UNUSEDSIGNAL
// verilator lint_off UNUSEDSIGNAL
wire [4:0]       load_index;
// verilator lint_on UNUSEDSIGNAL
reg  [191:0]     master_update;
wire [191:0]     master_next;
wire [79:0]      rounded;

// Qualifier of the word whose gradient the slices add at this edge
always @(posedge clk) begin
    if (reset)
        word_valid_delay <= 3'd0;
    else
        word_valid_delay <= {word_valid_delay[1:0], word_valid};
end

// Period count, a period of 0 acts as 1
assign count_next = count + {10'd0, word_valid_delay[2]};
assign period = (tap_period == 10'd0) ? 11'd1 : {1'b0, tap_period};
assign start = (step == 5'd0) && (count_next >= period);

always @(posedge clk) begin
    if (reset)
        count <= 11'd0;
    else if (step == SNAPSHOT_STEP)
        count <= 11'd0;
    else
        count <= count_next;
end

// Sweep sequence
always @(posedge clk) begin
    if (reset)
        step <= 5'd0;
    else if (start)
        step <= 5'd1;
    else if (step == LAST_STEP)
        step <= 5'd0;
    else if (step != 5'd0)
        step <= step + 5'd1;
end

always @(posedge clk) begin
    if (reset) begin
        grad_snap <= 1'b0;
        grad_index <= 2'd0;
        tap_commit <= 1'b0;
    end
    else begin
        grad_snap <= start;
        if (step >= INDEX_STEP && step < INDEX_STEP + TAPS)
            grad_index <= step[1:0] - INDEX_STEP;
        else
            grad_index <= 2'd0;
        tap_commit <= (step == COMMIT_STEP);
    end
end

// Master taps of the index being updated
// The row and its write enable are picked one step ahead, so the update
// path is only the subtraction and the saturation.
assign update_index = step + 5'd1 - UPDATE_STEP;

assign update_next = (step + 5'd1 >= UPDATE_STEP) && (step + 5'd1 < UPDATE_STEP + TAPS);

always @(posedge clk) begin
    if (reset)
        update <= 1'b0;
    else
        update <= update_next;
end

always @(posedge clk) begin
    if (update_next) begin
        update_select <= update_index[1:0];
        case (update_index[1:0])
            2'd0:    master_update <= master[191:0];
            2'd1:    master_update <= master[383:192];
            default: master_update <= master[WIDTH-1 -: 192];
        endcase
    end
end

// Per real component
// The arrival register, the four-slice sum and the step size take one stage
// each, so index i is written into the master taps at step 7 + i and loaded
// into the slices' shadow taps from step 8 + i.
genvar part;
generate
    for (part = 0; part < 8; part = part + 1) begin : g_component
        reg signed [25:0] gradient;
        reg signed [25:0] scaled;
        wire [26:0]       difference;
        wire [12:0]       rounded_wide;

        // The slices' gradients are registered on arrival, because the
        // spine wire and a four-way add do not fit one cycle together.
        reg [95:0] arrived;

        always @(posedge clk) begin
            arrived <= {grad_data[576+24*part +: 24], grad_data[384+24*part +: 24], grad_data[192+24*part +: 24], grad_data[24*part +: 24]};
            gradient <= {{2{arrived[23]}}, arrived[23:0]}
                      + {{2{arrived[47]}}, arrived[47:24]}
                      + {{2{arrived[71]}}, arrived[71:48]}
                      + {{2{arrived[95]}}, arrived[95:72]};
            scaled <= gradient >>> mu;
        end

        assign difference = {{3{master_update[24*part+23]}}, master_update[24*part +: 24]}
                          - {scaled[25], scaled};
        assign master_next[24*part +: 24] = (difference[26:23] == 4'b0000 || difference[26:23] == 4'b1111) ? difference[23:0]
                                          : difference[26] ? 24'h800000 : 24'h7fffff;
        // (M + 2^11) >>> 12 is the top bits plus the first dropped bit
        assign rounded_wide = {load_row[24*part+23], load_row[24*part+12 +: 12]}
                            + {12'd0, load_row[24*part+11]};
        assign rounded[10*part +: 10] = (rounded_wide[12:9] == 4'b0000 || rounded_wide[12:9] == 4'b1111) ? rounded_wide[9:0]
                                      : rounded_wide[12] ? 10'h200 : 10'h1ff;
    end
endgenerate

// Master taps, one row of eight components per index
// Rows are kept apart and picked by plain muxes, because the Yosys slang
// front end mapped computed part-selects of one wide vector wrongly here.
genvar index;
generate
    for (index = 0; index < TAPS; index = index + 1) begin : g_row
        reg [191:0] row;

        always @(posedge clk) begin
            if (reset)
                row <= (index == 1) ? IDENTITY : 192'd0;
            else if (update && update_select == index)
                row <= master_next;
        end

        assign master[192*index +: 192] = row;
    end
endgenerate

// Broadcast to the shadow taps
assign load = (step >= LOAD_STEP) && (step < LOAD_STEP + TAPS);
assign load_index = step - LOAD_STEP;
assign load_row = (load_index[1:0] == 2'd0) ? master[191:0]
                : (load_index[1:0] == 2'd1) ? master[383:192]
                : master[WIDTH-1 -: 192];

always @(posedge clk) begin
    if (reset) begin
        tap_load <= 1'b0;
        tap_index <= 2'd0;
    end
    else begin
        tap_load <= load;
        tap_index <= load_index[1:0];
    end
end

always @(posedge clk) begin
    if (load)
        tap_data <= rounded;
end

endmodule
