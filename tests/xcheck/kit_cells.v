// Behavioural models of the three kit cells that the RTL instantiates, for Icarus

module ICGx1_ASAP7_75t_R (input CLK, input ENA, input SE, output GCLK);
    reg enable;

    always @(CLK or ENA or SE)
        if (!CLK)
            enable = ENA | SE;

    assign GCLK = CLK & enable;
endmodule

module AO22x2_ASAP7_75t_R (input A1, input A2, input B1, input B2, output Y);
    assign Y = (A1 & A2) | (B1 & B2);
endmodule

module DFFASRHQNx1_ASAP7_75t_R (input CLK, input D, input RESETN, input SETN, output reg QN);
    always @(posedge CLK or negedge RESETN or negedge SETN)
        if (!RESETN)
            QN <= 1'b1;
        else if (!SETN)
            QN <= 1'b0;
        else
            QN <= ~D;
endmodule
