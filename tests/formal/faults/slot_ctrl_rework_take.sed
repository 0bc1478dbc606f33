# Step of the coming turn taken from source 0's accept alone
# check: slot_ctrl_rework
# file: rtl/wme_slot_ctrl.sv
s/^  assign upcoming_take = case_take\[accept\];/  assign upcoming_take = case_take[accept \& 2'b01];/
