// Booth multiplier and carry-save tree of the unit proofs, as any split of their totals

// Each model returns any split of its total, chosen afresh in every cycle, and
// the lemma runs show that the real module's split is one of them. The solver
// normalizes such plain sums, where the real rows left it regrouping adder
// trees for over 20 minutes.
module walnut_slice_booth #(
    parameter integer WIDTH = 10,
    parameter integer DIGITS = 3,
    parameter integer OUT = 17
) (
    input  wire [2*DIGITS-1:0]   multiplier,
    input  wire [WIDTH-1:0]      multiplicand,
    input  wire                  subtract,
    output wire [DIGITS*OUT-1:0] rows,
    output wire [OUT-1:0]        carry,
    output wire [OUT-1:0]        offset
);

    localparam integer NATURAL = 2*DIGITS + WIDTH;

    // Product at its natural width, from release 1.2's multiplier without the subtraction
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

    reg signed [NATURAL-1:0] product;
    integer                  row;

    always @(*) begin
        product = reference_carry + reference_offset;
        for (row = 0; row < DIGITS; row = row + 1)
            product = product + reference_rows[row*NATURAL +: NATURAL];
    end

    // Any split of the sign-extended product
    wire signed [OUT-1:0]     extended = product;
    wire        [OUT-1:0]     total = subtract ? -extended : extended;
    wire [(DIGITS-1)*OUT-1:0] free_rows = $anyseq;
    wire [OUT-1:0]            free_carry = $anyseq;
    wire [OUT-1:0]            free_offset = $anyseq;

    reg [OUT-1:0] last;

    always @(*) begin
        last = total - free_carry - free_offset;
        for (row = 0; row < DIGITS - 1; row = row + 1)
            last = last - free_rows[row*OUT +: OUT];
    end

    assign rows = {last, free_rows};
    assign carry = free_carry;
    assign offset = free_offset;

endmodule

// DEFICIT takes that much off the total, for the sanity runs
module walnut_slice_compressor #(
    parameter integer WIDTH = 19,
    parameter integer COUNT = 3,
    parameter integer DEFICIT = 0
) (
    input  wire [COUNT*WIDTH-1:0] words,
    output wire [WIDTH-1:0]       sum,
    output wire [WIDTH-1:0]       carry
);

    wire [WIDTH-1:0] free_carry = $anyseq;

    reg [WIDTH-1:0] total;
    integer         word;

    always @(*) begin
        total = -DEFICIT;
        for (word = 0; word < COUNT; word = word + 1)
            total = total + words[word*WIDTH +: WIDTH];
    end

    assign sum = total - free_carry;
    assign carry = free_carry;

endmodule

