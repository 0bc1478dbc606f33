# Slot state gate opened by the slot's steps alone, so an apply leaves the old state
# check: biquad_data
# file: rtl/wme_biquad.sv
s/^      \.enable  (load || clear),/      .enable  (load),/
