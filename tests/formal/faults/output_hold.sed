# Math port registers loaded in every cycle rather than with each sample
# check: output
# file: rtl/wme_output.sv
s/^      if (valid_q) begin/      if (1'b1) begin/
