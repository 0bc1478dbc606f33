# Table read from the next row, table write to the right one
# check: source
# file: rtl/wme_source.sv
s/^    coef_addr *<= tbl_en ? tbl_addr\[9:2\] : step_phase;/    coef_addr <= tbl_en ? tbl_addr[9:2] + 8'(!tbl_we) : step_phase;/
