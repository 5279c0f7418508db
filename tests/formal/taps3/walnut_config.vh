`define WALNUT_TAPS 3
