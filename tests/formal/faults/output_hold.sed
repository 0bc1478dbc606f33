# Math port gate held open, so the port registers load in every cycle rather than with each sample
# check: output
# file: rtl/wme_output.sv
s/^    \.enable  (valid_q),/    .enable  (1'b1),/
