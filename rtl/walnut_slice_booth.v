// Radix-4 Booth partial products of one signed product, placed for a merged
// adder tree. The sign bit of every row is inverted so that no row needs sign
// extension, and the constant that this leaves out is returned on offset. The
// +1 of a negated row is placed in the empty low bits of the next row, and only
// the last one is left on carry.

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

    wire [WIDTH:0]  single = {multiplicand[WIDTH-1], multiplicand};
    wire [WIDTH:0]  double = {multiplicand, 1'b0};
    wire [DIGITS:0] negative;

    genvar digit;

    assign negative[0] = 1'b0;

    generate
        for (digit = 0; digit < DIGITS; digit = digit + 1) begin : recode
            wire           high = multiplier[2*digit + 1];
            wire           middle = multiplier[2*digit];
            wire           low;
            wire           one;
            wire           two;
            wire [WIDTH:0] magnitude;
            wire [WIDTH:0] row;
            wire [OUT-1:0] placed;

            if (digit == 0) begin : first
                assign low = 1'b0;
                assign placed = {{(OUT-WIDTH-1){1'b0}}, ~row[WIDTH], row[WIDTH-1:0]};
            end else begin : next
                assign low = multiplier[2*digit - 1];
                assign placed = {{(OUT-WIDTH-3){1'b0}}, ~row[WIDTH], row[WIDTH-1:0], 1'b0, negative[digit]} << (2*digit - 2);
            end

            // Digit -2 to +2, negated for a subtracted product
            assign one = middle ^ low;
            assign two = (high & ~middle & ~low) | (~high & middle & low);
            assign negative[digit+1] = high ^ subtract;
            assign magnitude = ({(WIDTH+1){one}} & single) | ({(WIDTH+1){two}} & double);
            assign row = magnitude ^ {(WIDTH+1){negative[digit+1]}};

            assign rows[digit*OUT +: OUT] = placed;
        end
    endgenerate

    assign carry = {{(OUT-1){1'b0}}, negative[DIGITS]} << (2*DIGITS - 2);

    // Minus the inverted sign weights of all rows
    localparam integer WEIGHTS = (((1 << (2*DIGITS)) - 1) / 3) << WIDTH;
    localparam [31:0]  OFFSET = -WEIGHTS;

    assign offset = OFFSET[OUT-1:0];

endmodule
