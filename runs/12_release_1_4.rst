Release 1.4: spare cells and the metal-only change stage
=========================================================

Release 1.4 adds 41 spare-cell clusters to the 1.3 netlist, moves the ready logic to its own pins,
puts the pclk port registers back on the balanced leaf level and adds the stage that uses the
spares for a metal-only change. The RTL, testbench, die, macros and pins are those of 1.3. The
spare cells themselves are recorded in *Release 1.4: spare cells at the floorplan* and the ready
path in *Release 1.4: the ready path across the delay macros*; this record covers the builds of the whole block, the clock
tree choices that they forced, the release run, the metal-only change trial and the rebuild of
release 1.3.

Release run
-----------

``make signoff NUM_THREADS=4 SIGNOFF_JOBS=8 SIGNOFF_ARGS=--record`` ran on a fresh clone of commit
3f7d9a5 with an empty build folder, outside the project's folder, in 72 minutes. Sign-off passed, and so did every script of the project's own, the hand-off views, the abstract
comparison and the sustained window's power goal. The window step still failed, and the target
ended with exit 2, because the clone's pending list still held the window's row, which sign-off
refuses once nothing fails under it (``nothing fails under the pending row
wme_window:goals:power_mw: remove the row``). The row is removed in the records that follow, and
the window's configuration run from the project's folder on the same build then gave
``SIGNOFF PARTIAL wme_window: 3 passed`` (power, drop and goal).

.. code-block:: text

   SIGNOFF PASS wme: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   scan_shift: PASS (8 chains, 4590 flops)
   xreset: PASS (3045 checks)
   clock_trunks: PASS, 159 trunk nets comply (716 leaf nets free)
   lef_compare: PASS, build/wme/handoff/wme.lef matches tests/cases/abstract_release_1_1.txt: die 1752.48 x 1179.36 um, 159 pins, 215 pin shapes
   figures: power_mw=93.002 (the sustained window, goal at most 93.03)

``signoff run signoff/wme.toml --release`` from the project's folder on the same build gave
``SIGNOFF PASS wme: 30 passed``, the lock and the record check of 17 figures included.

.. list-table:: Release figures (sign-off's report of each run)
   :header-rows: 1

   * - Figure
     - 1.3 (70aea3b)
     - 1.4, first run (34fa8d8)
     - 1.4 (3f7d9a5)
   * - Setup, func and capture, slow corner with derate (ns)
     - +0.099
     - +0.268
     - +0.429
   * - Setup, shift, slow corner (ns)
     - +0.781
     - +0.639
     - +0.582
   * - Hold, every mode and corner (ns)
     - +0.089
     - +0.107
     - +0.083
   * - Power, whole workload run (mW)
     - 7.76
     - 8.13
     - 8.060
   * - Power, sustained window (mW)
     - 92.73
     - 93.12
     - 93.00
   * - Static drop, whole run / window, worst of VDD and VSS (%)
     - 0.081 / 0.102
     - 0.079 / 0.123
     - 0.076 / 0.139
   * - Port registers from their clock's mean, pclk / clk_core (ns)
     - 0.338 / 0.152
     - 0.173 / 0.108
     - 0.149 / 0.086
   * - Clock-pin slew at the typical corner (ps, limit 150)
     - 125
     - 147
     - 133
   * - clk_core insertion and register skew, slow corner (ns)
     - 1.316 / 0.428
     - 1.331 / 0.653
     - 1.384 / 0.732
   * - SRAM clock leads at the final database (ns, plan 0.3 to 0.5)
     - 0.418 to 0.480
     - 0.382 to 0.496
     - 0.370 to 0.425
   * - Placed cells, utilisation after routing
     - 44,195, 57.06%
     - 45,265, 57.81%
     - 45,104, 57.67%

The worst setup path runs from ``src0_slot`` to ``src0_ready[1]``, inside source 0's own ready
logic and without a hold delay, and the worst hold (+0.083 ns, shift mode, fast corner) is at an
input of ``u_src1.u_coef_b``. The register skew is 0.732 ns because the spare flops arrive early.

Four builds of the whole block led to the release, each from a fresh clone with an empty build
folder and ``make signoff``. Each fixed what the one before it had missed:

.. list-table:: Release runs of 1.4 (sign-off's figures)
   :header-rows: 1

   * - Commit
     - Change
     - Setup (ns)
     - Whole run / window (mW)
     - Missed
   * - 34fa8d8
     - spare gates on the feed buffers
     - +0.268
     - 8.13 / 93.12
     - both power bars
   * - 59b5a9b
     - one slew target at every tree level, hold delays off the source inputs' nets, route and
       ECO stage repairs
     - +0.256
     - 8.04 / 93.06
     - window power by 0.03 mW; SRAM lead 0.520 ns in the clock report
   * - 0507309
     - hold margin at global route 0.06 ns instead of 0.08
     - +0.337
     - 8.03 / 92.98
     - SRAM leads 0.506 and 0.519 ns in the clock report
   * - 3f7d9a5
     - a second buffer in front of an SRAM clock within 0.05 ns of the lead window's top
     - +0.429
     - 8.060 / 93.00
     - none

Every run passed sign-off (``SIGNOFF PASS wme``). 34fa8d8 also passed ``--release``, and its
figures stand in the first release column above. The sections below give the cause and the fix
of each step.

Spare gates in the tree
-----------------------

The first full build (commit 1ccd44f, without the ready-logic move) hung the spare
gates on a branch of two buffer levels of their own, four spare gates to a lower buffer, which
brought the spare flops within 0.05 ns of the gated mean. Sign-off passed every check but the
record, and the power rose from 7.76 to 8.35 mW. The clock buffers took 2.27 mW against 1.80 in
1.3. The branch's ten ``buf_8`` and two ``buf_16`` took 0.43 mW, because their trunk wire runs to
41 gates spread over the die, and the gates themselves 0.09 mW.

Both release runs hang each spare gate on the feed buffers where the design's gates hang, grouped
with its neighbours. The spare flops then arrive about 0.4 ns ahead of the gated mean (clock
report of 34fa8d8: 0.927 against 1.340 ns at the slow corner; of 3f7d9a5: 0.981 against 1.394 ns). By
instance, against 1.3:

.. list-table:: Power of the whole workload run by group (mW)
   :header-rows: 1

   * - Group
     - 1.3
     - 1.4 (34fa8d8)
     - 1.4 (3f7d9a5)
   * - Clock buffers
     - 1.80
     - 2.00
     - 1.93
   * - Spare cells (the gates' clock pins)
     - 0
     - 0.09
     - 0.09
   * - Other logic and hold buffers
     - 2.60
     - 2.68
     - 2.68
   * - Flops, clock gates, macros
     - 3.36
     - 3.37
     - 3.37

In the first release run the clock buffers took 0.20 mW more than in 1.3, and both power bars
were missed by less than 0.1 mW.

The third tree
--------------

The tree of 34fa8d8 held every net that feeds further tree cells to a slew of 0.08 ns at the
typical corner and 0.2 ns at the slow one, against 0.12 and 0.35 ns at the leaf nets, so most
buffers above the clock gates came out as ``buf_8`` or ``buf_16``. We compared trees at the tree
stage on the release placement, by the power of the clock buffers above the clock gates (OpenROAD's
``report_power`` at the typical corner on placement parasitics). These estimates only rank the
trees; the figures of the release are sign-off's.

.. list-table:: Buffers above the clock gates, candidate trees at the tree stage (estimate)
   :header-rows: 1

   * - Tree
     - Power (uW)
     - Mean arrival at the slow corner
   * - Tree of 34fa8d8
     - 1,885
     - gated 1.381, free 1.367, spare 0.960 ns
   * - Leaf slew targets at every level
     - 1,782
     - gated 1.446, free 1.425, spare 1.027 ns
   * - Free registers two levels below the root
     - 1,874
     - free 0.17 ns ahead of the gated mean
   * - Both of the above
     - 1,707
     - free 0.09 ns ahead
   * - Spare gates on the free registers' buffers, two levels
     - 1,915
     -
   * - The same with leaf targets
     - 1,760
     - free 0.15 ns ahead
   * - Eight buffers in the middle level
     - 1,814
     -
   * - Two branches for the free registers
     - 1,812
     -
   * - Spare gates left without a clock (reference only)
     - 1,621
     -

Hanging the spare gates costs 161 uW of these buffers against leaving them without a clock, and
no tree brings the spare flops within 0.05 ns of the gated mean without the branch of their own
that cost 0.43 mW in the first build. We took one slew target at every level, which keeps the
tree's shape and the arrivals of the free registers and lowers only the buffer sizes. A trial
build on the release placement gave 8.03 mW on the whole run and 93.07 mW in the window.

A fourth tree relaxed the typical-corner target to 0.2 ns on the nets that feed only buffers,
which no sign-off limit binds at that corner. On the tree stage's database it lowered all clock
buffers together from 5,561 to 5,533 uW (same estimate), for 0.13 ns more insertion (gated mean
1.580 against 1.446 ns), and was not taken further.

Hold delays on the source inputs
--------------------------------

The trial build with the third tree and the route stage of 34fa8d8 passed sign-off at +0.123 ns of
setup, 8.03 mW and 93.07 mW. Its worst path ran from ``src0_valid`` to ``src1_ready[1]`` through a
``dlygate4sd3_1`` of 0.70 ns (``hold15598``) that the hold repair at global route had put on
``src0_valid`` itself, ahead of all its loads, for a hold miss of its own slot's holding
registers. In 34fa8d8 the same kind of delay sat on ``src1_valid``. A delay on a port's net slows
every path from the port. The hold repair now runs with each input port's net and its port
buffer's output set dont_touch (90 nets), so its delays go after the first gates, on the branch of
the registers that need them. At global route after the repair, setup read +0.382 ns against
+0.346 without the guard, and the build of 59b5a9b closed at +0.256 ns. Its worst path still
carried such a delay (``hold15655``, 0.83 ns, after ``_33398_``), but only on the branch to
``u_slot_ctrl.step_ready``.

.. list-table:: Builds on the release placement with the third tree (sign-off)
   :header-rows: 1

   * - Route stage
     - Setup (ns)
     - Hold (ns)
     - Whole run (mW)
     - Window (mW)
   * - Hold repair free on the port nets
     - +0.123
     - +0.103
     - 8.031
     - 93.073
   * - Port nets and port buffer outputs kept out (59b5a9b)
     - +0.256
     - +0.106
     - 8.037
     - 93.056

Hold margin at global route
---------------------------

The build of 59b5a9b missed the window's bar by 0.026 mW. Its 816 hold cells (333 from the tree
stage, 483 from the repair at global route) took 0.37 mW of the window. The route stage repaired
hold with 0.08 ns of margin, set in an earlier release for an estimate that then lost 0.044 ns to
the extracted wires. In this build fast-corner hold read +0.068 ns at global route and +0.106 ns at
sign-off, so the hundreds of endpoints that the repair had left near its margin gained instead.
On the same tree database the repair at global route inserted 171 cells with a margin of 0.05 ns,
295 with 0.06 and 480 with 0.08 (``GLOBAL_ROUTE_ONLY`` runs). We took 0.06 ns, which leaves more
than the old loss between the margin and zero. The build of 0507309 then gave +0.337 ns of setup, +0.084 ns of hold,
8.03 mW on the whole run and 92.98 mW in the window, with 630 hold cells, 297 of them from the
repair at global route. Its clock report failed all the same, on the leads of
``u_src0.u_coef_a`` (0.506 ns) and ``u_src0.u_coef_b`` (0.519 ns).

SRAM clock lead
---------------

The clock report of 59b5a9b stopped ``make signoff``'s script list:

.. code-block:: text

   ERROR SRAM u_src0.u_coef_b.u_macro clock lead 0.520 ns at the slow corner, outside 0.3 to 0.5 ns

The tree stage had sized source 0's three SRAM clock buffers for a lead near 0.4 ns, but with one
buffer in front they reached only 0.481 to 0.489 ns, inside the window, so it added no second one.
Routing moved the lead of ``u_src0.u_coef_b`` by 0.03 ns. The stage now adds a buffer in front
while the lead is within 0.05 ns of the window's top. Source 0's macros then take two and lead by
0.351 to 0.393 ns after the tree stage's repair, and its hold repair grows from 333 to 385 cells,
93 of them at SRAM inputs (75 before), since the macros' inputs are now sampled earlier.
On the release build the clock report reads leads of 0.370 to 0.425 ns at the slow corner. The
second buffers and the extra hold cells cost about 0.03 mW on the whole run (8.060 against 8.027
mW for 0507309) and in the window (93.00 against 92.98 mW), and setup rose to +0.429 ns.

Route stage faults met on the way
---------------------------------

Three faults stopped the route stage of the integration builds, each fixed before the release run:

* The hold repair at global route stopped with ``RSZ-3009`` (insert_buffer failed on
  ``u_src1.bypass_sample_s3[1]``), whose failing load was a dont_touch spare flop's scan input. The
  spare flops and gates now stay free of dont_touch, and the final stage checks that every cluster
  still holds each of its logic masters.
* The signal pass stopped with ``invalid command name "NULL"``: two trunk repair rounds had listed
  the same four diodes (``ANTENNA_22`` to ``ANTENNA_25``) under the same names and places, and the
  second creation failed. A diode listed twice alike is now created once, and one listed twice
  differently stops the stage.
* With the hold guard above, the signal pass ended with ``design has unrouted nets`` after
  ``[WARNING ODB-0232] Net u_src0.capture_clk_part1 is not routed`` and the same for
  ``clknet_clk_core_1_543``. The antenna repair after detailed routing had put a diode
  (``ANTENNA_28``, on ``u_src0.coef_wdata[5]``) beside source 0's capture gate and destroyed the
  wiring of the two trunk nets at that gate, which the router holds fixed and does not build again.
  No cell moved. The stage now copies each trunk net's wiring before a repair round and puts back
  what the repair took, which it did for these two nets in the build of 59b5a9b and found nothing to put back in
  the release build. Made special for the
  repair instead, the trunk nets crashed the global router (signal 11 in ``mergeSegments``).
  Sign-off's DRC, LVS and routing checks passed on the result.

Two faults of the ECO stage were mended on the trial builds. Its held route crashed
(``DRT-0626``) on an empty net list when the repair changed no cell, so such a repair now keeps the
routed database. And the trial build failed sign-off's slew check at ``A_DIN[50]`` of
``u_src0.u_coef_a`` (0.598 against the macro pin's 0.5952 ns), driven by a hold buffer 164 um
away, so the stage now puts a ``buf_4`` beside each macro pin over its slew limit. It did so once
in the build of 59b5a9b (348 nets routed again, no router violation). In the release build no pin
was over its limit and the repair changed no cell, so the stage kept the routed database.

Metal-only change trial
-----------------------

``make metal-change`` ran on a copy of the release database with the list
``tests/cases/metal_change_trial.txt``: ``spare_07_buf_0`` into ``_05175_`` and the pair
``spare_07_inv_0`` and ``spare_07_inv_1`` into ``_05208_``, two APB decode nets by the pclk cluster
under the north gap. Seven nets changed and ten more were routed again because their wires lay over a pin of
the change, 17 in 241 s with no router violation and no antenna miss. ``signoff run signoff/wme_metal_trial.toml`` on the result:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 176 s
   PASS  goals        9 of 9 items passed, 0 s
   SIGNOFF PASS wme_metal_trial: 29 passed; not applicable: lock, rebuilt, levels, faults, record

No cell was added, removed, moved or resized, sign-off counted 13 nets routed again against the
goal of at most 17, setup and hold equal the release's, and the power is 8.0600 mW against the
release's 8.0598. ``make metal-change-bad`` refused each line of
``tests/cases/metal_change_refused.txt`` (a spare in use, a cell outside the spares, a trunk net).
Not exercised on a real database: the antenna repair by jumper or spare diode, since the trial met
no antenna miss; it ran once on a scratch copy with a forced miss. On the first release run's
database (34fa8d8) the same trial routed 17 nets and also gave ``SIGNOFF PASS wme_metal_trial: 29
passed``.

Release 1.3 rebuilt
-------------------

``make release-1.3 NUM_THREADS=4 SIGNOFF_JOBS=4`` on commit 5b02b40 checked out ecb0de6 under
``build/release/1.3`` and ran its own ``make signoff`` in 55 minutes, ending with
``SIGNOFF PASS wme: 29 passed`` and ``PASS record 17 of 17 items passed``. All 15 figures of
release 1.3's ``runs/signoff.csv`` came out equal to the digit.

Not run or not met
------------------

* No target of the release is missed. The whole run's 8.0598 mW meets its bar of 8.06 mW by
  0.0002 mW, so a change that adds any load will miss it.
* The spare flops arrive 0.41 ns early, against the plan's 0.05 ns (recorded, chosen for power).
* The pclk port registers are 0.149 ns from their mean, against about 0.15 planned.
* The cause of the lost trunk wiring inside the global router's antenna repair is not known; the
  route stage puts the wiring back, and sign-off's DRC, LVS and routing checks judge the result.
* The builds of 59b5a9b and 0507309 ran ``make signoff`` only; ``--release`` and the metal-only
  change trial ran on the release build alone.
* ``make release-1.0``, ``release-1.1`` and ``release-1.2`` were not run in this release.
