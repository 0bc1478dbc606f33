# b1 and b2 selected a cycle ahead with slot1, the tag of the other slot
# check: biquad_selects
# file: rtl/wme_biquad.sv
s/^  assign cfg_at2 = cfg\[slot2\];/  assign cfg_at2 = cfg[slot1];/
