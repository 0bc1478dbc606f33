# Phase accumulator gate opened by the slot's step alone, so an apply no longer loads the start
# phase. It belongs to the gated release and moves up into faults/ once the working tree gates the
# phase accumulators, with the pattern matched to the gate's enable there.
# check: slot_ctrl
# file: rtl/wme_slot_ctrl.sv
/\.enable/s/ *| *slot_clear\[k\]//
/\.enable/s/slot_clear\[k\] *| *//
