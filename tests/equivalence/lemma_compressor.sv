// The carry-save tree's sum and carry add up to its words, for every parameter set in use

// A solver could not compare a whole tree with a plain sum in 10 minutes, so
// the tree is taken one level at a time. A step shows that the tree of N words
// is the tree of 2*(N/3) + N%3 words on its first level's outputs, and that
// each full adder of that level keeps its total. By induction from the tree of
// two words, which returns them as they are, every tree in the chain adds up.
module compressor_step #(
    parameter integer WIDTH = 19,
    parameter integer COUNT = 33
) (
    input wire [COUNT*WIDTH-1:0] words
);

    localparam integer GROUPS = COUNT / 3;
    localparam integer NEXT = 2*GROUPS + COUNT % 3;

    wire [WIDTH-1:0] sum;
    wire [WIDTH-1:0] carry;

    walnut_slice_compressor #(.WIDTH(WIDTH), .COUNT(COUNT)) u_tree (
        .words (words),
        .sum   (sum),
        .carry (carry)
    );

    generate
        if (COUNT == 2) begin : pair
            always @(*) begin
                assert (sum == words[WIDTH-1:0] && carry == words[2*WIDTH-1:WIDTH]);
            end
        end else begin : level
            wire [NEXT*WIDTH-1:0] next;
            wire [WIDTH-1:0]      next_sum;
            wire [WIDTH-1:0]      next_carry;

            genvar group;

            // Full adders on each group of three, the rest passed on
            for (group = 0; group < GROUPS; group = group + 1) begin : full_add
                wire [WIDTH-1:0] a = words[(3*group)*WIDTH +: WIDTH];
                wire [WIDTH-1:0] b = words[(3*group + 1)*WIDTH +: WIDTH];
                wire [WIDTH-1:0] c = words[(3*group + 2)*WIDTH +: WIDTH];

                wire [WIDTH-1:0] bits = a ^ b ^ c;
                // The sanity run leaves out the carries' shift
`ifdef SANITY
                wire [WIDTH-1:0] carries = (a & b) | (a & c) | (b & c);
`else
                wire [WIDTH-1:0] carries = ((a & b) | (a & c) | (b & c)) << 1;
`endif

                assign next[(2*group)*WIDTH +: WIDTH] = bits;
                assign next[(2*group + 1)*WIDTH +: WIDTH] = carries;

                always @(*) begin
                    assert (bits + carries == a + b + c);
                end
            end

            if (COUNT % 3 != 0) begin : rest
                assign next[NEXT*WIDTH-1:2*GROUPS*WIDTH] = words[COUNT*WIDTH-1:3*GROUPS*WIDTH];
            end

            walnut_slice_compressor #(.WIDTH(WIDTH), .COUNT(NEXT)) u_rest (
                .words (next),
                .sum   (next_sum),
                .carry (next_carry)
            );

            always @(*) begin
                assert (sum == next_sum && carry == next_carry);
            end
        end
    endgenerate

endmodule

// Every step from COUNT words down to two
module compressor_chain #(
    parameter integer WIDTH = 19,
    parameter integer COUNT = 33
) ();

    function automatic integer count_at(input integer step);
        integer index;
        begin
            count_at = COUNT;
            for (index = 0; index < step; index = index + 1)
                count_at = 2*(count_at / 3) + count_at % 3;
        end
    endfunction

    genvar step;

    generate
        for (step = 0; step == 0 || count_at(step - 1) > 2; step = step + 1) begin : chain
            // Left undriven, so that the proof script makes every word free
            wire [count_at(step)*WIDTH-1:0] words;

            compressor_step #(.WIDTH(WIDTH), .COUNT(count_at(step))) u_step (
                .words (words)
            );
        end
    endgenerate

endmodule

