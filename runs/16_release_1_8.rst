Release 1.8: SRAM clock leads with the antenna diodes
=====================================================

Release 1.8 is release 1.7 with each SRAM clock timed with the antenna diodes at its clock pins.
Function, RTL, register map, ID, latency, die, macros, pins, spare cells, clock gating and the
diodes at the SRAM pins are those of 1.7.

The fault
---------

On the final database of release 1.7 (build commit 6d7eb58) the clock report stopped on one lead:

.. code-block:: text

   macro                      corner    clock  capture  flops     lead
   u_src0.u_delay.u_macro     slow      1.033    1.324     12    0.291
   ERROR SRAM u_src0.u_delay.u_macro clock lead 0.291 ns at the slow corner, outside 0.3 to 0.5 ns

The tree stage sized each SRAM clock buffer for its lead, and the route stage then put a diode in
front of every SRAM input, the clock pins included. The delay macro's clock net
``clknet_clk_core_sram_4``, driven by a ``sg13g2_buf_1``, took two diodes besides ``A_CLK`` and
``B_CLK``, and their load delayed that clock by 0.041 ns at the slow corner. The route stage also
added the diodes at the register clock pins of the trunk nets (154) after the tree stage had
balanced the gated and free registers.

``make clock-report`` deleted its report on that miss, because make deletes the target of a failed
recipe, so no clock figure of 1.7 had been kept.

The fix
-------

* The tree stage puts the diodes of the clock nets in right after it builds the trees: one in front
  of each SRAM clock pin (8) and one beside each register clock pin of a trunk net (154). Every
  buffer size, the free branches' balance and each SRAM lead are then timed with their load. The
  route stage finds the clock-pin diodes in place and no longer adds the trunk diodes. Both
  procedures are in ``flow/diodes.tcl``.
* The tree figures no longer count diodes as registers or loads.
* ``make clock-report`` keeps the report when the script reports a miss, and fails on its
  ``ERROR`` lines or a missing report. On the 1.7 database it now fails with the error above and
  leaves every lead and gating figure in the report.

After the tree stage only the router's own antenna repair adds diodes to clock nets. The release
build has five such diodes, four on trunk nets and one on a leaf net, none on an SRAM clock net.

A failed run
------------

The first build of this release (commit 02dd463, the same inputs as the release build up to the
route stage) stopped in the ECO stage:

.. code-block:: text

   == antennas after route 3: 1 of 88 routed nets break the rule
   Error: metal_change.tcl, 250 antenna violations left after 3 routes: _26073_

The ECO routed ``_26073_`` again because a changed cell lay under its wire. With every other wire
held it ran 337 um up the west edge on Metal2 to ``wire15857/A`` (ratio 323 against 200 on Metal2),
where the route stage had used Metal4. The nearest free spare diode stood 220 um away, and the two
spare diodes that the stage joined to the net stood by its driver. A diode put beside the gate in a
trial run joined the net through a Metal3 jog, so it did not count for the Metal2 piece, and the
ratio stayed at 323. The ECO's held routes now run with ``ROUTE_HELD_JUMPERS=1``, as the metal-only
change stage does, and the global router lifted the run to a higher layer:

.. code-block:: text

   [INFO GRT-0012] Found 1 antenna violations.
   [INFO GRT-0302] Inserted 1 jumpers for 1 nets.
   == antennas after route 1: 0 of 88 routed nets break the rule

Release run
-----------

``make signoff NUM_THREADS=4 SIGNOFF_JOBS=10 SIGNOFF_ARGS=--record`` ran on 3f3d894. Its stages up
to the route stage had been built in the same folder from an empty folder at 5b5557d and 02dd463,
whose inputs to those stages are the same, and the ECO, final and GDS stages at 3f3d894. The global
route had no overflow, the detailed route ended with no router violation and no antenna miss, and
the ECO routed 88 nets again. Sign-off gave ``SIGNOFF PASS wme: 29 passed``, and the clock report
passed with every lead inside the window. Release 1.6 had 0.341 to 0.427 ns, with 0.341 ns at
source 0's delay macro.

.. list-table:: SRAM clock leads at the slow corner, clock report of the final database (ns)
   :header-rows: 1

   * - Macro
     - 1.7 (6d7eb58)
     - 1.8 (3f3d894)
   * - u_src0.u_coef_a.u_macro
     - 0.418
     - 0.411
   * - u_src0.u_coef_b.u_macro
     - 0.433
     - 0.426
   * - u_src0.u_delay.u_macro
     - 0.291
     - 0.373
   * - u_src1.u_coef_a.u_macro
     - 0.420
     - 0.427
   * - u_src1.u_coef_b.u_macro
     - 0.412
     - 0.411
   * - u_src1.u_delay.u_macro
     - 0.363
     - 0.368

.. list-table:: Release 1.7 against release 1.8
   :header-rows: 1

   * - Figure
     - 1.7 (6d7eb58)
     - 1.8 (3f3d894)
   * - Setup, func and capture, slow corner with the grade
     - +0.358 both
     - +0.417 func, +0.327 capture
   * - Setup, shift
     - +0.473
     - +0.327
   * - Hold, every mode and corner
     - +0.038 (shift, fast corner)
     - +0.044 (shift, fast corner)
   * - Power, whole workload run
     - 8.092 mW
     - 8.133 mW
   * - Power, sustained window
     - 93.274 mW
     - 93.308 mW
   * - Static drop, whole run and window
     - 0.088% and 0.180%
     - 0.086% and 0.165%
   * - Port-register skew, func mode, slow corner
     - 0.234 ns clk_core, 0.138 ns pclk
     - 0.158 ns clk_core, 0.134 ns pclk
   * - clk_core insertion and skew, slow corner
     - 1.391 and 0.779 ns
     - 1.382 and 0.683 ns
   * - Gated and free clk_core registers, mean arrival at the slow corner
     - 1.397 and 1.507 ns
     - 1.391 and 1.395 ns
   * - Cell area
     - 675,024 um2
     - 674,977 um2
   * - Antenna diodes at the SRAM pins and their gates
     - 915
     - 918 (8 tree stage, 848 and 24 route stage, 38 ECO)

In this build the free clk_core registers came out at the gated mean (1.395 against 1.391 ns),
where 1.7 had them 0.11 ns late, and the port registers of clk_core lie closer to their mean. The
tree stage chose other sizes for the free branch with the diodes in place, but the cause of the
gain was not traced further. Setup in capture and shift mode is now set by the recovery of the reset tree from ``presetn``
(+0.327 ns), as in 1.6. The whole-run power rose by 0.04 mW over 1.7's.

The project's scripts on the final database: the scan shift (8 chains, 4,601 flops) and four-state
reset (3,045 checks) simulations passed, clock-trunk compliance passed (161 trunk nets, nearest
other net 0.430 um), the clock report and its self-test passed, and the summary was written.
The hand-off views were read back by their tools, and the abstract equals release 1.1's (same die,
159 pins, 215 pin shapes). The antenna check on the GDS ran in the release run, at four threads,
with the macros read from the GDS:

.. code-block:: text

   PASS antenna on the GDS: 0 misses over a ratio of 220, 0 between 200 and 220

The window's configuration gave ``SIGNOFF PARTIAL wme_window: 2 passed; open: goals``, with
93.308 mW against release 1.4's bar of 93.03 mW and a static drop of 0.165% on VDD. Both power bars
stay open in ``tb/pending``.

Not done
--------

* The metal-only change trial, ``--release`` and the release targets of earlier releases were not
  run.
