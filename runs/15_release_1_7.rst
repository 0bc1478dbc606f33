Release 1.7: antenna diodes at the SRAM pins
============================================

Release 1.7 is release 1.6 with an antenna diode at every SRAM pin that logic drives and beside
every gate that an SRAM output drives. Function, RTL, register map, ID, latency, die, macros, pins,
spare cells and clock gating are those of 1.6.

The fault
---------

The 1.6 layout passed sign-off's antenna check, which reads an SRAM only from its view. The view
states part of the metal and gate area behind each pin (``ANTENNAPARTIALMETALAREA 10.9525 LAYER
Metal2`` and ``ANTENNAGATEAREA 0.20085`` on A_ADDR[6] of the 256x64 macro). Measured on the GDS
with the metal and gates inside the macros, and with a diode counted only from the metal that joins
it to the gate, one net broke the rule:

.. code-block:: text

   u_src0.u_delay.u_macro/A_ADDR[6] (net net7118): 262 on Metal4, against 200

The kit's antenna deck passes most such nets, because it counts a diode anywhere on the net from
Metal1 up. A new route moves the fault to other nets, so the fix is a diode at every pin and not a
repair of one net.

The fix
-------

The route stage puts an ``sg13g2_antennanp`` just outside the halo in front of every SRAM input
that logic drives, and one beside every gate that an SRAM output drives, before its first global
route. Inputs held by a tie cell get none, because the tie cell stands beside the pin. The stage
runs the same procedure again after its repair at global route, and the ECO stage after its
repair, so that a delay or slew cell put at a pin gets its own diode. ``make antenna-gds`` runs the
kit's deck, made stricter at run time, on the final GDS, and ``make signoff`` runs it with its
self-test. The self-test rejects a planted ratio of 262 on Metal4, a missing report and a report
that stops before the metal steps.

.. list-table:: Diodes at the SRAM pins, release build of 6d7eb58
   :header-rows: 1

   * - Stage
     - Diodes added
   * - Route stage, before global route (622 at inputs, 232 at gates on the placed database)
     - 854
   * - Route stage, after the repair at global route
     - 28
   * - ECO stage, after its repair
     - 33

Release run
-----------

``make signoff NUM_THREADS=4 SIGNOFF_JOBS=12 SIGNOFF_ARGS=--record`` ran on 6d7eb58 from an empty
build folder. The global route had no overflow, and the ECO stage routed 80 nets again with no
router violation. Sign-off gave ``SIGNOFF PASS wme: 29 passed``.

.. list-table:: Release 1.6 against release 1.7
   :header-rows: 1

   * - Figure
     - 1.6 (6269f06)
     - 1.7 (6d7eb58)
   * - Setup, func and capture, slow corner with the grade
     - +0.445 func, +0.375 capture
     - +0.358 both
   * - Setup, shift
     - +0.375
     - +0.473
   * - Hold, every mode and corner
     - +0.039
     - +0.038 (shift, fast corner)
   * - Power, whole workload run
     - 8.078 mW
     - 8.092 mW
   * - Power, sustained window
     - 93.236 mW
     - 93.274 mW
   * - Static drop, whole run and window
     - 0.118% and 0.197%
     - 0.088% and 0.180%
   * - Port-register skew, func mode, slow corner
     - 0.242 ns clk_core, 0.134 ns pclk
     - 0.234 ns clk_core, 0.138 ns pclk
   * - Cell area
     - 670,020 um2
     - 675,024 um2
   * - Antenna diodes at the SRAM pins
     - none
     - 915

The project's scripts on the final database: the scan shift and four-state reset simulations
passed, clock-trunk compliance passed (161 trunk nets), the hand-off views were read back and the
abstract equals release 1.1's (same die, 159 pins, 215 pin shapes). The window's configuration gave
``SIGNOFF PARTIAL wme_window: 2 passed; open: goals``.

``make clock-report`` failed:

.. code-block:: text

   ERROR SRAM u_src0.u_delay.u_macro clock lead 0.291 ns at the slow corner, outside 0.3 to 0.5 ns

The tree stage sets each SRAM's clock lead before the route stage puts the diode at the SRAM's
clock pins, and the diode's load took this lead 0.009 ns under the plan's window. Sign-off's setup
and hold pass on the read and write paths of that macro. The report stops at its first miss, so the
other leads and the gated and free arrivals of this build were not read, and the one-page summary,
which reads that report, was not written again. ``tb/pending`` lists the miss.

The antenna check on the GDS stopped in the release run, because KLayout took the relative
report path from the GDS's folder and could not write the report. With absolute paths (9d3e301)
``scripts/antenna_gds.py`` ran on the release GDS, macros included (92 SRAM cells in the layout),
at eight threads in 20 minutes:

.. code-block:: text

   PASS antenna on the GDS: 0 misses over a ratio of 220, 0 between 200 and 220

The deck was not run on the 1.6 GDS, which this build folder no longer held, so the stricter
deck's report of the 1.6 fault was not repeated here. The script's self-test rejects a planted
report with that fault's ratio.

Not done
--------

* The diode at an SRAM clock pin is not yet known to the tree stage, so the lead above stands.
* The metal-only change trial, ``--release`` and the release targets of earlier releases were not
  run.
