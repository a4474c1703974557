// Free values for the band rule harness, read with read_verilog -formal
module formal_anyconst_word (
  output [9:0] value
);
  assign value = $anyconst;
endmodule

module formal_anyseq_word (
  output [31:0] value
);
  assign value = $anyseq;
endmodule
