# Layer RC of the global-route estimate, fitted to the extracted release 1.2 database

# Resistance (kOhm/um) and capacitance (pF/um) of the routing layers, from a net-by-net comparison
# of release 1.2's global route (5_2_grt) with the slow SPEF of its final database. The run record
# "Release 1.3: clock gating at the 150 MHz grade", section Route estimate calibration, gives the
# fit and its effect.
#
# Resistance is the least-squares fit over all signal nets. Capacitance follows the short nets,
# which make up the critical paths. Metal2 and Metal3 take the ratio of extracted to estimated
# capacitance of the nets that run mostly on that layer. Metal4 and Metal5 carry both the clock
# trunks (double width and spacing) and the signal crossings over the macros, which extract at 0.60
# and 1.00 (Metal4) and 1.39 and 2.06 (Metal5) times the estimate with the kit's values. The
# estimate has one value per layer, so they take the midpoint. Nets over 50 um then read about 0.8
# of their extracted capacitance.
set estimate_layer_rc {
  Metal2 {5.68e-04 9.10e-05}
  Metal3 {4.81e-04 1.42e-04}
  Metal4 {5.28e-04 1.33e-04}
  Metal5 {5.99e-04 1.48e-04}
}

# kOhm per cut, against 20 Ohm in the technology LEF
set estimate_via_layers {Via1 Via2 Via3 Via4}
set estimate_via_resistance 0.0145

# The fast corner keeps these values. Scaled by 0.88/1.12 like the extraction, they read the fast
# corner's hold 0.04 ns short of the extracted layout.
