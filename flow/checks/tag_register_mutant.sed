s/^module ttf_collect_chain (/module ttf_collect_chain_mutant (/
/^      tag_q  <= kept_tag;$/d
/^  \/\/ TAU PORT REGISTERS$/i\
  // tag_q as Yosys's register with its Q output inverted, which the hold path feeds back\
  logic tag_stored;\
\
  always_ff @(posedge clk) begin\
    tag_stored <= kept_valid ? kept_tag : tag_q;\
  end\
\
  assign tag_q = !tag_stored;\

