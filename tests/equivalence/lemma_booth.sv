// Booth rows, carry and offset add up to the signed product from release 1.2's multiplier, for every parameter set in use

module booth_check #(
    parameter integer WIDTH = 10,
    parameter integer DIGITS = 3,
    parameter integer OUT = 17,
    parameter integer RELEASE = 0,
    parameter integer SUBTRACT = 0
) (
    input wire [2*DIGITS-1:0] multiplier,
    input wire [WIDTH-1:0]    multiplicand
);

    // A free subtract input leaves the solver both cases at once, which took
    // it minutes where each alone takes seconds
    wire subtract = SUBTRACT;

    wire [DIGITS*OUT-1:0] rows;
    wire [OUT-1:0]        carry;
    wire [OUT-1:0]        offset;

    generate
        if (RELEASE) begin : release_version
            release_walnut_slice_booth #(.WIDTH(WIDTH), .DIGITS(DIGITS), .OUT(OUT)) u_booth (
                .multiplier   (multiplier),
                .multiplicand (multiplicand),
                .subtract     (subtract),
                .rows         (rows),
                .carry        (carry),
                .offset       (offset)
            );
        end else begin : current_version
            walnut_slice_booth #(.WIDTH(WIDTH), .DIGITS(DIGITS), .OUT(OUT)) u_booth (
                .multiplier   (multiplier),
                .multiplicand (multiplicand),
                .subtract     (subtract),
                .rows         (rows),
                .carry        (carry),
                .offset       (offset)
            );
        end
    endgenerate

    localparam integer NATURAL = 2*DIGITS + WIDTH;

    wire [DIGITS*NATURAL-1:0] reference_rows;
    wire [NATURAL-1:0]        reference_carry;
    wire [NATURAL-1:0]        reference_offset;

    release_walnut_slice_booth #(.WIDTH(WIDTH), .DIGITS(DIGITS), .OUT(NATURAL)) u_reference (
        .multiplier   (multiplier),
        .multiplicand (multiplicand),
        .subtract     (1'b0),
        .rows         (reference_rows),
        .carry        (reference_carry),
        .offset       (reference_offset)
    );

    reg        [OUT-1:0]     total;
    reg signed [NATURAL-1:0] product;
    integer                  row;

    always @(*) begin
        total = carry + offset;
        product = reference_carry + reference_offset;
        for (row = 0; row < DIGITS; row = row + 1) begin
            total = total + rows[row*OUT +: OUT];
            product = product + reference_rows[row*NATURAL +: NATURAL];
        end
    end

    wire signed [OUT-1:0] extended = product;

    // The sanity run leaves out the negation
    always @(*) begin
`ifdef SANITY
        assert (total == extended);
`else
        assert (total == (subtract ? -extended : extended));
`endif
    end

endmodule

// One parameter set a run, given by SET (0 to 7), checked on both copies of
// the multiplier with and without the subtraction
module lemma_booth #(
    parameter integer SET = 0
) (
    input wire        clk,
    input wire [39:0] multipliers,
    input wire [39:0] multiplicands
);

    // WIDTH, DIGITS and OUT of the FFE, rotator, rotate-back and correlation
    // products, release 1.2's set of each first
    localparam [8*24-1:0] SETS = {
        8'd10, 8'd3, 8'd17,  8'd10, 8'd3, 8'd19,
        8'd9,  8'd5, 8'd19,  8'd9,  8'd5, 8'd20,
        8'd9,  8'd3, 8'd15,  8'd9,  8'd3, 8'd16,
        8'd6,  8'd3, 8'd13,  8'd6,  8'd3, 8'd14
    };

    localparam integer WIDTH = SETS[(7-SET)*24 + 16 +: 8];
    localparam integer DIGITS = SETS[(7-SET)*24 + 8 +: 8];
    localparam integer OUT = SETS[(7-SET)*24 +: 8];

    genvar version;
    genvar subtract;

    generate
        for (version = 0; version < 2; version = version + 1) begin : module_version
            for (subtract = 0; subtract < 2; subtract = subtract + 1) begin : sign
                localparam integer INDEX = 2*version + subtract;

                booth_check #(.WIDTH(WIDTH), .DIGITS(DIGITS), .OUT(OUT), .RELEASE(version), .SUBTRACT(subtract)) u_check (
                    .multiplier   (multipliers[INDEX*10 +: 2*DIGITS]),
                    .multiplicand (multiplicands[INDEX*10 +: WIDTH])
                );
            end
        end
    endgenerate

endmodule
