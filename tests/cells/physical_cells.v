module DECAPx2b_ASAP7_75t_R;
endmodule

module TAPCELL_WITH_FILLER_ASAP7_75t_R;
endmodule

module DECAPx2b_ASAP7_75t_L;
endmodule

module TAPCELL_WITH_FILLER_ASAP7_75t_L;
endmodule

module DECAPx2b_ASAP7_75t_SL;
endmodule

module TAPCELL_WITH_FILLER_ASAP7_75t_SL;
endmodule
