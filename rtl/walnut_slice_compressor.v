// Carry-save adder tree. The words are reduced three to two by full adders,
// level by level, until a sum and a carry word remain whose total equals the
// total of the words, modulo 2^WIDTH. Bits that are constant zero in the words
// cost no logic after synthesis.

module walnut_slice_compressor #(
    parameter integer WIDTH = 19,
    parameter integer COUNT = 3
) (
    input  wire [COUNT*WIDTH-1:0] words,
    output wire [WIDTH-1:0]       sum,
    output wire [WIDTH-1:0]       carry
);

    function automatic [2*WIDTH-1:0] reduce(input [COUNT*WIDTH-1:0] inputs);
        reg     [COUNT*WIDTH-1:0] level;
        reg     [COUNT*WIDTH-1:0] next;
        reg     [WIDTH-1:0]       a;
        reg     [WIDTH-1:0]       b;
        reg     [WIDTH-1:0]       c;
        integer                   count;
        integer                   index;
        integer                   made;
        begin
            level = inputs;
            count = COUNT;
            while (count > 2) begin
                next = {(COUNT*WIDTH){1'b0}};
                made = 0;
                for (index = 0; index + 2 < count; index = index + 3) begin
                    a = level[index*WIDTH +: WIDTH];
                    b = level[(index+1)*WIDTH +: WIDTH];
                    c = level[(index+2)*WIDTH +: WIDTH];
                    next[made*WIDTH +: WIDTH] = a ^ b ^ c;
                    next[(made+1)*WIDTH +: WIDTH] = ((a & b) | (a & c) | (b & c)) << 1;
                    made = made + 2;
                end
                while (index < count) begin
                    next[made*WIDTH +: WIDTH] = level[index*WIDTH +: WIDTH];
                    index = index + 1;
                    made = made + 1;
                end
                level = next;
                count = made;
            end
            reduce = level[2*WIDTH-1:0];
        end
    endfunction

    assign {carry, sum} = reduce(words);

endmodule
