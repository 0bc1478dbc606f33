# Coefficient address gate opened by step_ready alone, without tbl_en, so a table access goes to the
# row of the last step
# check: source
# file: rtl/wme_source.sv
s/^  assign address_load = step_ready | tbl_en;/  assign address_load = step_ready;/
