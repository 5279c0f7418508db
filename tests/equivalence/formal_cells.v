// Proof-only cells that read_slang cannot describe, read with read_verilog -formal

// Clock of the slice proof, one edge every two solver steps
module formal_clock (
    output reg clk
);

    initial clk = 1'b0;

    always @($global_clock) begin
        clk <= !clk;
    end

endmodule

// High in the initial state of a trace and never in the induction step's
module formal_start (
    output wire start
);

    assign start = $initstate;

endmodule
