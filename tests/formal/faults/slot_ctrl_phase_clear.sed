# Phase accumulator gate opened by the slot's step alone, so an apply no longer loads the start phase
# check: slot_ctrl
# file: rtl/wme_slot_ctrl.sv
s/^    assign phase_load\[k\] = slot_clear\[k\] | (step_ready & (turn == 1'(k)));/    assign phase_load[k] = step_ready \& (turn == 1'(k));/
