Release 1.5: first samples owed by a late source
================================================

Release 1.5 mends the slot control of release 1.4 so that a source that falls whole records behind
can no longer start a slot's new record with the first sample of an older one. Die, macros, pins,
spare cells, clock gating, register map, ID and latency are those of 1.4. This record covers the
fault, the mend and its tests, the four builds of the whole block that the mend took, and the
release run.

The fault
---------

Slot 0 is applied, source 0 sends the tagged first sample of record A, and the reader leaves
source 1's requests unanswered. Slot 0 is applied again for record B while source 1 still holds
all of A, since the reader keeps every sample until it is transferred. The waiting slot of 1.4
accepted the first tagged sample on each source, whatever record it belonged to, so it started
from B's first sample on source 0 and A's on source 1, and every output of B followed source 1's
samples of A. The bench's apply run, given that input, fails on the slot control of 1.4:

.. code-block:: text

   BENCH FAIL output_data: slot 0 output 3 of late_source slot 0: expected data 0000 overflow 0, got data 8940 overflow 0

The first three outputs of the record are 0 in either design, because the interpolator's phase 0
delays by three samples at TAPS = 5.

The mend
--------

The clear that ends an apply now counts, for each slot and source, the first samples that the
source still owes: one more when the slot had not taken step 0 and only the other source's holding
register held a tagged sample. While a count is not zero, a tagged sample transferred for the slot
is dropped and counts one off, in every mode of the slot. A count stops at three, which the reader
duties now give as the most started records that a source may hold ahead of the newest one. The
reader drops a record that neither source has started, so the engine needs no count for it.

The eight count flops sit at the west edge, because their next state takes the source ports. Each
slot's four have a clock gate of their own that opens on the slot's clear and while one of its
counts is not zero, so in the workload the gates open only at the applies. The reference model
drops owed first samples (``start_samples``, ``stale_after_apply``), and the new vector file
``late_source`` holds one record owed on source 1 and two on source 0.

The bench's apply run now ends with seven sequences: the input above, the slot disabled by the
second APPLY and enabled by a third with the owed sample arriving before or after, and source 0
two records behind, in slot 0, and three of them again in slot 1. The formal comparison of the slot
control with release 1.2 now leaves out the clears that make a count, since the two designs differ
there by intent.

Builds
------

Each build ran the whole flow from synthesis with ``NUM_THREADS=4`` in an empty build folder.

.. list-table:: Builds of release 1.5
   :header-rows: 1

   * - Commit
     - Change
     - Reached
     - Result
   * - e3a62ba (working tree)
     - counts under the slots' phase gates
     - tree stage
     - the counts' clock pins at 0.197 ns of slew at the typical corner, limit 0.150
   * - 5b68521
     - one gate over all eight counts
     - detailed route, stopped
     - the counts 0.270 ns ahead of the clk_core mean at the tree stage (port registers)
   * - 33fe9e0
     - a gate of four counts for each slot
     - ``make signoff``
     - SIGNOFF FAIL on one antenna miss after the ECO; setup +0.051 ns; 8.133 and 93.059 mW
   * - 8706f36 and 280b695
     - second turn flop; spare diodes in the ECO stage
     - ``make signoff``
     - see Release run

The phase gate's leaf buffers stand among the phase accumulators, 650 um east of the counts, so
its leaves to them were long. One gate of eight flops got two lightly loaded leaf buffers, and its
flops arrived early. With four flops a gate takes the tree stage's branch for small gates, one
buffer deeper and sized to the gated mean, and the port registers came back to 0.170 ns at the tree
stage.

The worst path of 33fe9e0 ran from the turn flop, which also gives the step's slot tag to the
whole pipeline, through six buffers of that tag's fanout (2.0 ns) into the request logic:

.. code-block:: text

   Startpoint: step_slot$_DFF_PN0_
   Endpoint: src0_ready[1]$_DFF_PN0_
     7    0.046    0.303    0.618    2.280 ^ step_slot$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
     8    0.064    0.213    0.442    4.341 ^ place8184/X (sg13g2_buf_2)
                                    -0.662   slack (VIOLATED)

That is the ECO stage's reading on its own extraction. The ECO sized seven cells on the path up,
and sign-off read +0.051 ns on the result. Release 1.4 had +0.429 ns. The step outputs now take a
second turn flop (``step_turn``), so the first one drives only the slot control's own logic.

The ECO routed 373 nets again, and one of them, to an SRAM input, broke the antenna rule:

.. code-block:: text

   FAIL  antenna      0 of 1 items passed, 128 s
           fail nets: 1 nets break an antenna rule: net14998 on Metal3 at u_src1.u_coef_a.u_macro/A_DIN[19] (ratio 207.04, at most 200.00)

The held route cannot add cells. A jumper by the global router did not mend it, because the global
router saw no miss on the net's guides. The ECO stage now runs the metal-only change stage's
antenna pass after its held route, and on that database the pass joined the spare diode
``spare_33_antennanp_1`` to net14998, 209.8 um from its nearest load, and the second route left no
miss.

Release run
-----------

``make signoff NUM_THREADS=4 SIGNOFF_JOBS=12 SIGNOFF_ARGS=--record RELEASE=1.5`` ran in a fresh
worktree of the build commit with an empty build folder, outside the project's folder. The flow
stages ran at 8706f36, whose RTL, constraints and flow before the ECO stage are those of 280b695,
and the worktree moved to 280b695 before the ECO stage, so its ECO ran with the antenna pass.

.. code-block:: text

   SIGNOFF PASS wme: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   scan_shift: PASS (8 chains, 4599 flops)
   xreset: PASS (3045 checks)
   clock_trunks: PASS, 163 trunk nets comply (718 leaf nets free)
   handoff: every view was written and read back
   lef_compare: PASS, build/wme/handoff/wme.lef matches tests/cases/abstract_release_1_1.txt: die 1752.48 x 1179.36 um, 159 pins, 215 pin shapes
   fail power_mw: 93.16 (at most 93.03)

The window's goal failed, and the target ended with exit 2, because the worktree's pending list
was empty; the records add the row, and from the project's folder the window's configuration on
the same build reads ``SIGNOFF PARTIAL wme_window: 2 passed; open: goals``. ``--release`` was not
run on this build.

The ECO stage sized or moved 14 cells for the paths into the stale counts and the holding
registers' full flags (-0.213 ns on its own extraction), routed 50 nets again and found no antenna
miss, so the spare diodes were not used. The worst setup path runs from ``src0_valid`` into
``u_slot_ctrl.g_stale[0].g_source[0].count[0]``, one of the new count flops, which the placement
does not hold at the pins with the ready logic.

.. list-table:: Release figures (sign-off's report of each run)
   :header-rows: 1

   * - Figure
     - 1.4 (3f7d9a5)
     - 1.5, first build (33fe9e0)
     - 1.5 (280b695)
   * - Setup, func and capture, slow corner with derate (ns)
     - +0.429
     - +0.051
     - +0.133
   * - Hold, every mode and corner (ns)
     - +0.083
     - +0.065
     - +0.081
   * - Power, whole workload run (mW)
     - 8.060
     - 8.133
     - 8.132
   * - Power, sustained window (mW)
     - 93.00
     - 93.059
     - 93.16
   * - Static drop in the window, VDD / VSS (%)
     - 0.139 / 0.111
     - not read
     - 0.162 / 0.123
   * - clk_core insertion and register skew, slow corner (ns)
     - 1.384 / 0.732
     - not read
     - 1.399 / 0.648
   * - SRAM clock leads (ns, plan 0.3 to 0.5)
     - 0.370 to 0.425
     - not read
     - 0.380 to 0.443
   * - Spare flops against the gated mean (ns)
     - 0.41 early
     - not read
     - 0.41 early

Power by group against 1.4 (sign-off's power report, summed by instance): clock buffers 1.935 mW
(1.4: 1.93), spare cells 0.091 (0.09), other logic with its repair and hold cells 2.722 (2.68),
flops, clock gates and macros 3.384 (3.37). Both power bars of 1.4 are missed and stand in
``tb/pending``, and so does the plan's setup bar of +0.2 ns. The mend itself takes eight gated
flops, two gates and one free flop; the rest of the difference is the spread between builds,
which the four builds of 1.4 already showed (8.03 to 8.13 mW on the whole run).

Mutants
-------

Sign-off's draw on 33fe9e0 left two survivors in the new logic. Mutant 90 (slot 1, source 0: the
count-off taken on every tagged sample) showed only when the early source's first sample came
while the late source still owed, and in every slot-1 sequence the late source had paid first; four
sequences now hold the late source back until that sample is held, and a copy of the RTL with that
fault fails the apply run. Mutant 91 (the count's stop at three held open) differs only when a
source falls four started records behind, which the reader duties forbid, so no test within the
specification can reach it. An earlier draw, on e3a62ba, left mutant 33 (slot 1, source 1: the
count-off stuck at 0), when every sequence ran in slot 0; slot 1 got its sequences then.

Not run or not met
------------------

* Three targets of release 1.4 are missed and listed in ``tb/pending``: the whole run's power
  (8.132 against 8.06 mW), the window's power (93.16 against 93.03 mW) and the plan's setup bar
  (+0.133 against +0.2 ns). Sign-off's own bars are met.
* The metal-only change trial was not repeated on the 1.5 database, and ``make release-1.0`` to
  ``release-1.4`` were not run in this release.
* The ECO stage's antenna pass ran on the database of 33fe9e0 only; the release build's ECO met no
  antenna miss.
* No formal check covers the stale counts; the comparison with release 1.2 leaves out the clears
  that make one.
* Placing the count flops and the full flags at the pins was not tried in this release. A trial of
  1.4 that held the full flags there put a 0.66 ns hold delay on the source inputs (run record
  *Release 1.4: the ready path across the delay macros*).
