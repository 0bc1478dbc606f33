# Tap line gate opened by the step alone, so an apply leaves the old taps in the line
# check: source_data
# file: rtl/wme_source.sv
s/^    assign tap_load\[k\] = slot_clear\[k\] | (valid_s3/    assign tap_load[k] = (valid_s3/
