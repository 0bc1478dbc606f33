Release 1.6: owed counts off the source ports
=============================================

Release 1.6 takes the source ports out of the next state of the slot control's owed-sample counts,
which in release 1.5 ended the worst setup path at +0.133 ns, under the plan's release bar of
+0.2 ns. Function, register map, ID, latency, die, macros, pins, spare cells and clock gating are
those of 1.5. This record covers the mend, the three builds it took and the release run.

The mend
--------

In 1.5 a count was taken off in the cycle of the tagged transfer, so ``srcN_valid``, ``srcN_slot``
and ``srcN_start`` ran through the count-off and the count's next-state logic into the eight count
flops, which placement left away from the ready logic at the pins:

.. code-block:: text

   Startpoint: src0_valid (input port clocked by clk_core)
   Endpoint: u_slot_ctrl.g_stale[0].g_source[0].count[1]$_DFFE_PN0P_
                                           0.1331   slack (MET)

Each source now registers its tagged transfer (``tagged_transfer``), and the count is taken off in
the slot's turn that follows. A count is read again only in the slot's next upcoming cycle, two
cycles after the transfer, so the late count-off is always in time. It could meet a clear only if a
transfer came in the cycle before one, and a transfer comes at most two cycles into the stop that
precedes each clear by DRAIN_CYCLES (20). The four accept results of each source are now kept as
nets, so that the start and slot bits only select one of them; the synthesized netlist of 1.5 took
``src0_start`` through five gates to the accept.

The formal check ``slot_ctrl_1_5`` compares the slot control with release 1.5's at every port from
reset, clears that make a count included, with the clear allowed from the fourth cycle of its stop.
abc pdr proved it (25 s), and it fails on the planted fault ``slot_ctrl_owed_turn`` (the count-off
taken in the other slot's turn), which the bench's apply run also rejects:

.. code-block:: text

   BENCH FAIL completion: slot 0 gave 0 of 40 outputs of late_source slot 0 in 20000 cycles

Builds
------

Each build ran ``make signoff NUM_THREADS=4 SIGNOFF_JOBS=12 SIGNOFF_ARGS=--record`` in a worktree
outside the project's folder, from an empty build folder for the first two.

.. list-table:: Builds of release 1.6
   :header-rows: 1

   * - Commit
     - Change
     - Reached
     - Result
   * - 974db2f
     - registered count-off, accepts from kept nets
     - detailed route, stopped
     - tree stage: a 0.666 ns delay cell on the ``src0_start`` port net, full flags at -0.207 ns
   * - d8ea50d
     - input ports kept out of the tree stage's hold repair
     - sign-off, stopped after its timing checks
     - +0.212 ns in func mode, +0.141 ns in capture mode on the reset tree from ``presetn``
   * - 6097ce2 and 0599fe6
     - ECO stage takes out unneeded hold cells and repairs setup to 0.25 ns
     - sign-off, stopped after its timing and electrical checks
     - +0.445 ns in func mode, +0.373 ns in capture mode; electrical failed on one slew of 1.044 ns
   * - 6269f06
     - ECO stage buffers a gate output over its slew limit
     - ``make signoff``
     - see Release run

The registered tagged transfer is two gates from ``srcN_start``, and its flop's clock arrives after
the ports' reference, so the tree stage's hold repair mended it at the port itself, ahead of the
port buffer, and every path from the port paid 0.666 ns:

.. code-block:: text

                            3.300    4.872 ^ input external delay
     1    0.024    0.062    0.032    4.905 ^ src0_start (in)
     1    0.007    0.080    0.666    5.570 ^ hold13941/X (sg13g2_dlygate4sd3_1)
                                    -0.207   slack (VIOLATED)

The route stage already kept each input port's net and its port buffer's output out of the hold
repair. The procedure (``hold_port_nets``) moved to ``flow/common.tcl``, and the tree and ECO
stages use it too. The second build read +0.37 ns at the tree stage, where 1.5 read +0.08 ns in the
same reading. Its route stage, though, put a 0.711 ns delay cell on the accept of source 0 after
the accept gate, the net into its ready, step and full-flag flops, and the ECO's extraction read
-0.219 ns at two full flags through it. On the extracted wires that cell had 0.344 ns of hold slack
through it at the fast corner, so the repairs after it had left it unneeded. The ECO stage now takes
out every hold cell on a path with less than 0.5 ns of setup slack whose paths keep the hold margin
at both corners without the cell's own delay. The resizer refuses to remove a delay cell
(RSZ-0097), so the stage joins the loads to the cell's input net by odb. On this database it took
out five:

.. code-block:: text

   hold cell hold15519 (sg13g2_dlygate4sd3_1) taken out: setup -0.219 ns through it, hold without it +0.404 slow, +0.098 fast

The second build's sign-off also showed the reset tree from ``presetn`` at +0.141 ns in capture
mode, where the test-mode bypass drives every pclk register's reset through a chain of ten buf_1
that placement built, against its 5 ns bound (1.5: +0.918). The ECO's setup repair worked to 0.02 ns
only and left it at +0.12 ns on its extraction. It now works to 0.25 ns, by sizing and pin swaps
alone.

Sign-off's electrical check failed on both of these builds on one net, which the ECO's extraction
had shown and its repair had left:

.. code-block:: text

   fail slew/func/slow_1p08V_125C: 2 pins over; worst _39567_/B1 1.044 ns (at most 1), _39564_/Y 1.044 ns (at most 1)

An o21ai_1 drove 144 um of wire to an a22oi_1. ``repair_design`` judges the net on its global
route, where the miss did not show, as it did at the SRAM inputs, which already got a buffer beside
each pin over its limit. A gate output over its limit on the extracted wires now gets a buf_4
beside it for all its loads.

Path readings
-------------

The worst path from the source ports, by stage (``make port-paths``, and the stages' own reports
for the whole design):

.. list-table:: Worst setup slack from the source ports, slow corner with the grade (ns)
   :header-rows: 1

   * - Stage and reading
     - 1.5 (280b695)
     - 1.6
   * - Placement, ideal clocks, placement estimates
     - not read
     - +0.76 (``hold_data``)
   * - Tree stage, propagated clocks, placement estimates
     - +0.08 (``hold_full``)
     - +0.37 (``hold_full[1]``)
   * - Global route after repair, route stage's report (whole design)
     - not read
     - -0.037
   * - ECO's extraction, before its repair (whole design)
     - -0.213
     - -0.219
   * - Final stage's extraction, func and capture (whole design)
     - not read
     - +0.320
   * - Sign-off, func and capture (whole design)
     - +0.133
     - +0.445 func, +0.375 capture

The rows of 1.6 up to the ECO's extraction come from d8ea50d, whose stages up to the route stage
have the same inputs as the release build, and they include the delay cell that the ECO took out.

Release run
-----------

``make signoff NUM_THREADS=4 SIGNOFF_JOBS=12 SIGNOFF_ARGS=--record`` ran on 6269f06 in the worktree
of the earlier builds. Its stages from synthesis to the route stage had run at d8ea50d, and since
6269f06 changes only ``flow/eco.tcl`` after them, their stamps stood and the run redid the ECO
stage, the final stage, the GDS and the whole sign-off. While sign-off ran, an extra ``make`` with
``NUM_THREADS=2`` for the layout pictures rewrote the stamps of the floorplan, grid, placement and
tree stages and ran the first three again before it was stopped. A fresh build of those three stages
at ``NUM_THREADS=4`` gave byte-equal databases, so the stamps were written again for four threads
and the stages' databases kept; the release run's own steps read only the final database and its
views.

.. code-block:: text

   SIGNOFF PASS wme: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   figures: ... power_mw=8.0782 period_ns=6.667 setup_slack_ns=0.37478 hold_slack_ns=0.038703 ...
   scan_shift: PASS (8 chains, 4601 flops)
   xreset: PASS (3045 checks)
   clock_trunks: PASS, 161 trunk nets comply (718 leaf nets free)
   handoff: every view was written and read back
   lef_compare: PASS, build/wme/handoff/wme.lef matches tests/cases/abstract_release_1_1.txt: die 1752.48 x 1179.36 um, 159 pins, 215 pin shapes
   fail power_mw: 93.236 (at most 93.03) [open: ...]
   SIGNOFF PARTIAL wme_window (not signed off): 2 passed; open: goals

The ECO took out the five hold cells and put one buffer beside an SRAM input and one beside the
o21ai_1. With its sizing it changed 11 cells, routed 384 nets again and met no antenna miss. The worst setup
path in func mode now runs from the turn flop to ``src0_ready[1]`` (+0.445 ns), and in capture and
shift mode from ``presetn`` down the reset tree (+0.375 ns).

.. list-table:: Release figures (sign-off's report of each run)
   :header-rows: 1

   * - Figure
     - 1.5 (280b695)
     - 1.6 (6269f06)
   * - Setup, func / capture, slow corner with derate (ns)
     - +0.133 / +0.133
     - +0.445 / +0.375
   * - Hold, every mode and corner (ns)
     - +0.081
     - +0.039 (shift, fast corner)
   * - Power, whole workload run (mW)
     - 8.132
     - 8.078
   * - Power, sustained window (mW)
     - 93.16
     - 93.236
   * - Static drop, whole run, VDD / VSS (%)
     - 0.107 / 0.072
     - 0.118 / 0.084
   * - clk_core insertion and register skew, slow corner (ns)
     - 1.399 / 0.648
     - 1.388 / 0.739
   * - Port registers from their mean, clk_core / pclk (ns)
     - 0.126 / 0.162
     - 0.242 / 0.134
   * - SRAM clock leads (ns, plan 0.3 to 0.5)
     - 0.380 to 0.443
     - 0.341 to 0.427
   * - Synthesized logic cells
     - 33,007
     - 33,081

Power by group against 1.5 (sign-off's power report, summed by instance): clock buffers 1.914 mW
(1.5: 1.935), other logic 2.641 (2.666), hold cells 0.047 (0.056), flops 2.681 (2.681), clock gates
0.236 (0.236), macros 0.468 (0.468), spare cells 0.091 (0.091).


Not run or not met
------------------

* The whole run's power, 8.078 mW against release 1.4's bar of 8.06 mW, stays in ``tb/pending``.
  The window's power, 93.236 mW against 93.03 mW, also stays there, with 0.115 mW more than 1.5
  in the other logic and 0.034 mW less in the clock buffers. This release asked for no power work.
* The clk_core port registers spread 0.242 ns from their mean (1.5: 0.126), with ``math_valid``
  latest, and the free registers arrive 0.11 ns after the gated ones. Both are within sign-off's
  bars and were not worked on.
* The ECO's new steps ran on the routed database of d8ea50d only. Placing the count flops or the
  full flags at the pins was not tried, since the mend took the ports out of the counts.
* ``--release``, ``make release-1.5`` and the metal-only change trial were not run on this build.
* The placement and tree-stage readings of 1.5 and 1.6 were taken with ``make port-paths``, written
  in this release; the global-route rows are the route stage's own whole-design figures.
