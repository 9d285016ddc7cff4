# Deliberate bad input: tag_q stored inverted and held, a mutant that the tau port rule does not hide.
s/^module ttf_collect_chain (/module ttf_collect_chain_mutant (/
/^      tag_q  <= kept_tag;$/d
/^  \/\/ TAU PORT REGISTERS$/i\
  logic tag_stored;\
\
  always_ff @(posedge clk) begin\
    tag_stored <= kept_valid ? !kept_tag : tag_stored;\
  end\
\
  assign tag_q = tag_stored;\

