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
34fa8d8 with an empty build folder, outside the project's folder, in 62 minutes. Sign-off passed,
and so did every script of the project's own, the hand-off views and the abstract comparison:

.. code-block:: text

   SIGNOFF PASS wme: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   scan_shift: PASS (8 chains, 4590 flops)
   xreset: PASS (3045 checks)
   clock_trunks: PASS, 156 trunk nets comply (716 leaf nets free)
   lef_compare: PASS, build/wme/handoff/wme.lef matches tests/cases/abstract_release_1_1.txt: die 1752.48 x 1179.36 um, 159 pins, 215 pin shapes

The last step, the sustained window's power and drop, failed its goal, so the target ended with
exit 2:

.. code-block:: text

   PASS  ir           2 of 2 items passed, 139 s
   FAIL  goals        0 of 1 items passed, 0 s
           fail power_mw: 93.121 (at most 93.03)

That goal and the matching bar for the whole run are listed as open in ``tb/pending`` (see Power
below). ``signoff run signoff/wme.toml --release`` from the project's folder on the same build gave
``SIGNOFF PASS wme: 30 passed``, the lock and the record check of 17 figures included.

.. list-table:: Release figures (sign-off's report of the release run)
   :header-rows: 1

   * - Figure
     - 1.3 (70aea3b)
     - 1.4 (34fa8d8)
   * - Setup, func and capture, slow corner with derate (ns)
     - +0.099
     - +0.268
   * - Setup, shift, slow corner (ns)
     - +0.781
     - +0.639
   * - Hold, every mode and corner (ns)
     - +0.089
     - +0.107
   * - Power, whole workload run (mW)
     - 7.76
     - 8.13
   * - Power, sustained window (mW)
     - 92.73
     - 93.12
   * - Static drop, whole run / window, worst of VDD and VSS (%)
     - 0.081 / 0.102
     - 0.079 / 0.123
   * - Port registers from their clock's mean, pclk / clk_core (ns)
     - 0.338 / 0.152
     - 0.173 / 0.108
   * - Clock-pin slew at the typical corner (ps, limit 150)
     - 125
     - 147
   * - clk_core insertion and register skew, slow corner (ns)
     - 1.316 / 0.428
     - 1.331 / 0.653
   * - Placed cells, utilisation after routing
     - 44,195, 57.06%
     - 45,265, 57.81%

The worst setup path is now the biquad's stage B (``u_biquad.b0x3[6]`` to ``u_biquad.y_a2[6]``),
and the ready path that bound 1.3 no longer is. The register skew grows because the spare flops
arrive early (next section). The clock-pin slew is 3 ps inside its limit, at
``u_src1.delay_wr_en``.

Spare gates in the tree
-----------------------

The first full build (commit 1ccd44f, without the ready-logic move) hung the spare
gates on a branch of two buffer levels of their own, four spare gates to a lower buffer, which
brought the spare flops within 0.05 ns of the gated mean. Sign-off passed every check but the
record, and the power rose from 7.76 to 8.35 mW. The clock buffers took 2.27 mW against 1.80 in
1.3. The branch's ten ``buf_8`` and two ``buf_16`` took 0.43 mW, because their trunk wire runs to
41 gates spread over the die, and the gates themselves 0.09 mW.

The release tree hangs each spare gate on the feed buffers where the design's gates hang, grouped
with its neighbours. The spare flops then arrive 0.41 ns ahead of the gated mean (clock report:
0.927 against 1.340 ns at the slow corner), and the power is 8.13 mW. By instance, against 1.3:

.. list-table:: Power of the whole workload run by group (mW)
   :header-rows: 1

   * - Group
     - 1.3
     - 1.4
   * - Clock buffers
     - 1.80
     - 2.00
   * - Spare cells (the gates' clock pins)
     - 0
     - 0.09
   * - Other logic and hold buffers
     - 2.60
     - 2.68
   * - Flops, clock gates, macros
     - 3.36
     - 3.37

That leaves both power bars of the release missed by less than 0.1 mW: 8.13 mW against 8.06 on
the whole run and 93.12 mW against 93.03 in the window. The spares' own share (gates and the
feed buffers that now carry them) is within their 0.3 mW budget; the rest comes with the new
placement. No third tree was tried in this release.

Route stage faults met on the way
---------------------------------

Two faults stopped the route stage of the integration builds, each fixed before the release run:

* The hold repair at global route stopped with ``RSZ-3009`` (insert_buffer failed on
  ``u_src1.bypass_sample_s3[1]``), whose failing load was a dont_touch spare flop's scan input. The
  spare flops and gates now stay free of dont_touch, and the final stage checks that every cluster
  still holds each of its logic masters.
* The signal pass stopped with ``invalid command name "NULL"``: two trunk repair rounds had listed
  the same four diodes (``ANTENNA_22`` to ``ANTENNA_25``) under the same names and places, and the
  second creation failed. A diode listed twice alike is now created once, and one listed twice
  differently stops the stage.

Metal-only change trial
-----------------------

``make metal-change`` ran on a copy of the release database with the list
``tests/cases/metal_change_trial.txt``: ``spare_07_buf_0`` into ``_05175_`` and the pair
``spare_07_inv_0`` and ``spare_07_inv_1`` into ``_05208_``, two APB decode nets by the pclk cluster
under the north gap with 17.9 ns of setup and 0.32 ns of hold slack. Seven nets changed and ten
more were routed again because their wires lay over a pin of the change, 17 in 157 s with no router
violation and no antenna miss. ``signoff run signoff/wme_metal_trial.toml`` on the result:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 120 s
   SIGNOFF PASS wme_metal_trial: 29 passed; not applicable: lock, rebuilt, levels, faults, record

No cell was added, removed, moved or resized, sign-off counted 14 nets routed again against the
goal of at most 17, and setup, hold and power equal the release's. ``make metal-change-bad``
refused each line of ``tests/cases/metal_change_refused.txt`` (a spare in use, a cell outside the
spares, a trunk net). Not exercised on a real database: the antenna repair by jumper or spare
diode, since the trial met no antenna miss; it ran once on a scratch copy with a forced miss.

Release 1.3 rebuilt
-------------------

``make release-1.3 NUM_THREADS=4 SIGNOFF_JOBS=4`` on commit 5b02b40 checked out ecb0de6 under
``build/release/1.3`` and ran its own ``make signoff`` in 55 minutes, ending with
``SIGNOFF PASS wme: 29 passed`` and ``PASS record 17 of 17 items passed``. All 15 figures of
release 1.3's ``runs/signoff.csv`` came out equal to the digit.

Not run or not met
------------------

* Whole-run power 8.13 mW and window power 93.12 mW, against bars of 8.06 and 93.03 mW (open).
* The spare flops arrive 0.41 ns early, against the plan's 0.05 ns (recorded, chosen for power).
* The pclk port registers are 0.173 ns from their mean, against about 0.15 planned.
* ``make release-1.0``, ``release-1.1`` and ``release-1.2`` were not run in this release.
