# Ready bits of source 0 selected with the two accepts swapped
# check: slot_ctrl
# file: rtl/wme_slot_ctrl.sv
s/^  assign ready_next\[0\] = case_ready\[accept\]\[0\];/  assign ready_next[0] = case_ready[{accept[0], accept[1]}][0];/
