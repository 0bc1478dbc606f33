# a2 digits of stage A selected a cycle ahead from the other slot
# check: biquad_selects
# file: rtl/wme_biquad.sv
s/^    a2_at_y <= slot3 ? g_slot\[1\].a2_digits : g_slot\[0\].a2_digits;/    a2_at_y <= slot3 ? g_slot[0].a2_digits : g_slot[1].a2_digits;/
