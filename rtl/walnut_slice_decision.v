// Three-level slicer, duobinary decoder and slicer error of one output
// position, with the phase error of each polarization. Every result is
// registered in stage 9.

module walnut_slice_decision (
    input  wire        clk,
    input  wire [31:0] z,
    output wire [3:0]  bits,
    output wire [23:0] error,
    output reg  [17:0] phase_error
);

    wire [8:0] phase_x;
    wire [8:0] phase_y;

    genvar component;

    // Slicers
    generate
        for (component = 0; component < 4; component = component + 1) begin : slicer
            wire signed [7:0] value = z[component*8 +: 8];
            wire              high = value >= 8'sd16;
            wire              low = value < -8'sd16;
            wire        [8:0] level = high ? 9'h020 : (low ? 9'h1e0 : 9'h000);
            wire        [8:0] difference = {value[7], value} - level;
            wire              over = ~difference[8] & (|difference[7:5]);
            wire              under = difference[8] & ~(&difference[7:5]);
            reg               centre;
            reg         [5:0] residual;

            always @(posedge clk) begin
                centre <= ~high & ~low;
            end

            always @(posedge clk) begin
                if (over)
                    residual <= 6'h1f;
                else if (under)
                    residual <= 6'h20;
                else
                    residual <= difference[5:0];
            end

            assign bits[component] = centre;
            assign error[component*6 +: 6] = residual;
        end
    endgenerate

    // Phase detectors
    walnut_slice_phase_detector u_phase_x (
        .re    (z[7:0]),
        .im    (z[15:8]),
        .error (phase_x)
    );

    walnut_slice_phase_detector u_phase_y (
        .re    (z[23:16]),
        .im    (z[31:24]),
        .error (phase_y)
    );

    always @(posedge clk) begin
        phase_error <= {phase_y, phase_x};
    end

endmodule
