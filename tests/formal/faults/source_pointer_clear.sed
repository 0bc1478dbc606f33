# Write pointer and fill count gate opened by the slot's step alone, so an apply leaves the old
# pointer and the next deskew write goes to the wrong row
# check: source_data
# file: rtl/wme_source.sv
s/^    assign pointer_load\[k\] = slot_clear\[k\] | (step_ready & (step_slot == 1'(k)));/    assign pointer_load[k] = step_ready \& (step_slot == 1'(k));/
