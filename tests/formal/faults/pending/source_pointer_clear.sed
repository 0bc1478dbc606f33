# Write pointer and fill count gate opened by the slot's step alone, so an apply leaves the old
# pointer. It belongs to the gated release and moves up into faults/ once the working tree gates
# the pointers, with the pattern matched to the gate's enable there.
# check: source_data
# file: rtl/wme_source.sv
/\.enable/s/ *| *slot_clear\[k\]//
/\.enable/s/slot_clear\[k\] *| *//
