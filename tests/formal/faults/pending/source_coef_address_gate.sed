# Coefficient address register gated by the step alone, without tbl_en, so a table write goes to
# the row of the last step and a table read returns that row. It belongs to the gated release and
# moves up into faults/ once the working tree gates coef_addr, with the pattern matched to the
# gate's enable there.
# check: source
# file: rtl/wme_source.sv
/\.enable/s/step_valid *| *tbl_en/step_valid/
