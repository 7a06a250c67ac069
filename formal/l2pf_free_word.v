// A free 64-bit value in every cycle, read by Yosys's own frontend
module l2pf_free_word (
  output [63:0] word
);

  assign word = $anyseq;

endmodule
