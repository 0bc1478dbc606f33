# Gain selected with the stage 3 tag, which belongs to the other slot
# check: arith
# file: rtl/wme_arith.sv
s/^  assign gain         = slot\[1\] ? cfg1.gain : cfg0.gain;/  assign gain         = slot[2] ? cfg1.gain : cfg0.gain;/
