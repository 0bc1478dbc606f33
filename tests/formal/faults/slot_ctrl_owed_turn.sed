# Owed count taken off in the cycle after the transfer of the other slot
# check: slot_ctrl_1_5
# file: rtl/wme_slot_ctrl.sv
s/^      assign drop        = tagged_transfer\[n\] && turn == 1'(k) && stale\[k\]\[n\];/      assign drop        = tagged_transfer[n] \&\& upcoming == 1'(k) \&\& stale[k][n];/
