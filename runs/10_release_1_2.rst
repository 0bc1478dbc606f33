Release 1.2 trial and closure
=============================

Release 1.2 closes the design of release 1.1 at clk_core 150 MHz (6.667 ns) under the same grade
and limits. This record follows it from the trial of the 1.1 RTL at the new period through the
retiming of the RTL, the new clock tree and the back end to the release run, with the attempts that
failed. Timing is at the slow corner (1.08 V, 125 C) with the 1.113 late cell derate, OCV on nets,
220 ps of setup uncertainty, scan flops and clock gates, unless a figure says otherwise.

Trial of the 1.1 RTL at 6.667 ns
--------------------------------

The 1.1 RTL, now the RTL of record, was synthesized and placed on the frozen outline with the
period set to 6.667 ns (``make place`` at commit c6264f8, eight threads). At the placement stage,
with ideal clocks and placement parasitics, it came within 22 ps. The global-route estimate that
the stage runs after it showed the real picture:

.. code-block:: text

   == timing, mode func, slow corner with the grade derates
   setup WNS -0.022 ns  TNS -0.044 ns
   == timing, mode func after global route, slow corner with the grade derates
   setup WNS -0.629 ns  TNS -72.759 ns

The worst endpoints after the estimate fell into four groups, each with a slot tag that selects
settings or state in front of a multiply or a loop stage:

.. table:: Worst endpoints of the trial after the global-route estimate

   ===============================================  =========  ==============================================
   Endpoint                                         Slack      Path
   ===============================================  =========  ==============================================
   ``u_arith.second_sum[31]``                       -0.629 ns  ``u_arith.slot[2]``, two fanout buffers
                                                               (0.93 ns), slot's gain select, gain multiply
   ``u_biquad.g_slot[1].s2_carry[14]``              -0.584 ns  ``bq_slot`` buffer tree (2.1 ns), a2 digits,
                                                               a2 term
   ``u_biquad.g_slot[0].s1_carry[21]``              -0.482 ns  ``bq_data``, a1 rows, stage A
   ``bq_data[8]``                                   -0.440 ns  ``slot3`` select of the s1 pair, stage B
   ``u_biquad.b1_sum4[16]``                         -0.430 ns  filter bit, ``cfg[slot3]``, b1 rows
   ``src0_ready[0]``                                -0.05 ns   ``src0_valid``, accept, take, request
   ===============================================  =========  ==============================================

The review of the grade had predicted the biquad loop (both stages about 0.2 ns short), the b2
product and the ready registers. The arithmetic unit's gain multiply was not in that list, because
its select had been fast enough at 7.407 ns.

RTL changes
-----------

Each change retimes within the existing stages, so the latency stays 18 cycles and every output is
unchanged. The locked testbench passed on each, with coverage at 100% of lines and branches and
mutants at 30 of 30 and 18 of 20.

Arithmetic unit (``u_arith.second_sum[31]``, -0.629 ns). The stage 2 tag now selects the slot's gain,
already Booth-recoded (8 digits of one, two and negative), and its offset into 42 registers, so the
gain multiply of stage 3 starts at a flop and ``slot[2]`` drives only the tag pipeline. A slot's
settings are copied only after it has drained, so the early select sees the same values.
``second_sum`` went from +0.02 to +1.26 ns at placement and from -0.63 to +0.79 ns after the
estimate.

Ready registers (``src0_ready[0]``, review case G1). Only the upcoming slot can take a transfer in a
cycle, because a request is made in its slot's own turn and answered in the next. The slot control
therefore works out the take, the requests and the ready bits from registers for the four patterns
of the two sources' accepts, and the accepts select one result in the last two gates before the
flops. The case results are kept nets, since ABC's area recovery otherwise folds the accepts back
to nine gates after the port. The placement step holds the request flops in the west rows beside
their ready pins through global placement, so that each source's accept logic stays at its own
pins. The worst input-to-register path went from +0.02 to +0.39 ns at placement and from -0.05 to
+0.39 ns after the estimate. A formal comparison of the old and new module from reset (SymbiYosys,
not part of the project) passed.

Biquad (review cases G2 and G3). The changes, in the order in which the placed paths called for
them:

* b0, b1 and b2, with the filter applied, are selected by slot a cycle ahead into registers, and x
  is Booth-recoded in the cycle before each multiply (``b1_sum4``, -0.430 ns).
* The a1 and a2 digits and the s2 pair of the coming stage A are selected with ``slot3`` a cycle
  ahead (``s2_carry``, -0.584 ns, 2.1 ns of it in the ``bq_slot`` buffer tree).
* y has two more copies, one for the a1 rows and one for the a2 rows, and ``bq_data`` feeds only the
  output stage (``s1_sum``, -0.037 ns after the first two changes).
* The last a1 row, which the digits fix, is compressed with the s2 pair a cycle ahead, so stage A
  reduces 13 rows in five levels rather than 14 in six. Stage B adds the top five bits of w for both
  values of the carry into bit 33, so the saturation test waits only for that carry.
* The s1 pair of the coming stage B is a register selected by ``slot2`` a cycle ahead. When stage A
  is valid it writes the s1 of the slot that stage B takes next, so its new pair is taken in place
  of the stored one (``bq_data``, -0.258 ns with replicated ``slot3`` copies, which synthesis had
  merged back to one flop of 147 loads until every copy was marked keep).

Each early select is current in every valid step, because a clear comes only with the slot drained
(20 cycles after its stop, against 17 from step to output), the digits change only on a clear and
the state only on the slot's own steps, at least two cycles apart. Eleven assertions of this in a
scratch copy of the bench held in all twelve runs.

.. table:: Worst biquad endpoints, placement / after the global-route estimate (ns)

   =================================  =================  =================
   Endpoint                           Trial (c6264f8)    Biquad alone
   =================================  =================  =================
   s1 pair, stage A                   +0.054 / -0.482    +0.919 / +0.519
   s2 pair, a2 term                   -0.022 / -0.584    +1.045 / +0.636
   ``bq_data``, stage B               +0.091 / -0.440    +1.078 / +0.568
   b1 product pair                    0.000 / -0.430     +1.187 / +0.797
   b2 product pair                    +0.105 / -0.292    +1.445 / +1.082
   =================================  =================  =================

The biquad grew from 714 to 1,056 flops. The starting utilisation on the frozen outline went from
52.01% to 53.32%, which the floorplan check's old 52% +-0.5 tolerance refused. That tolerance was
written for the netlist that fixed the outline. The outline stays that of the RTL freeze of 1.0, so
that die and pins match the released abstract, and the check now holds the core to that outline and
reports the starting utilisation of later netlists on it.

All three changes together (commit 9d9c2e9) placed at +0.360 ns in func and +0.312 ns in capture,
and +0.221 ns after the global-route estimate, with every loop stage and the a2 term met:

.. code-block:: text

   standard cells 40938, 610867 um2; macros 487763 um2
   utilisation 54.83 %
   setup WNS 0.360 ns  TNS 0.000 ns            (func)
   setup WNS 0.312 ns  TNS 0.000 ns            (capture)
   setup WNS 0.221 ns  TNS 0.000 ns            (func after global route)

   u_biquad.y_a2[10]$_DFF_P_/D    5.91    5.68    0.22 (MET)
   bq_data[10]$_DFF_P_/D          5.91    5.68    0.22 (MET)

Synthesis gives 32,831 cells without buffers and ties (32,504 in release 1.0) and 4,503 flops.

RTL freeze of the grade
-----------------------

The RTL is frozen for release 1.2 at commit 9d9c2e9. A later change needs a reason from a timing
report, a review or a failing test, and is listed here.

Clock tree
----------

The 1.0 tree was ten ``sg13g2_buf_8`` deep to the ungated registers (run record *Depth of the
clk_core tree in release 1.0*): the builder's H-tree splits by two, a delay buffer held the whole
register tree back to the gated branches, and each SRAM clock stood behind seven or eight delay
buffers at a fanout of one. The tree stage now builds its own tree for each clock. Each level is
formed from the bottom by grouping its loads by position, one buffer at the centre of each group,
with as many buffers as give every driver four to eight loads in the fewest levels. The root is an
``sg13g2_buf_16`` at the port. A clock gate sits at the centre of its registers and drives four to
eight ``sg13g2_buf_4`` within 20 um, and its branch joins the tree one level higher, since a gate
and its small buffers take about as long as two levels. Each SRAM's clock pins get a buffer beside
the macro three levels above the registers, and the stage keeps the size (``sg13g2_buf_2``,
``_4`` or ``_8``) whose lead over the mean arrival of that macro's DOUT capture flops is nearest
0.4 ns. The SDC is read again once the tree stands, so the port budgets count from the mean arrival,
and setup, hold and slew are repaired as before.

.. table:: clk_core tree, 1.0 trace against the 1.2 tree stage (slow corner)

   ================================  ============================  ============================
   Figure                            Release 1.0 (09a trace)       Release 1.2 (5_1_cts)
   ================================  ============================  ============================
   Levels, port to register          11 (10 buffers deep to the    6 (2,385 ungated at 6, 1,291
                                     ungated registers)            gated at 5)
   Levels to the SRAM clock pins     11 to 12                      4
   Fanout per level                  1 to 8                        4 to 8
   Single-load drivers               51                            4, SRAM clocks only
   Insertion, registers              1.622 ns                      1.244 ns (first 1.114, last 1.418)
   Skew, registers                   0.275 ns                      0.304 ns
   SRAM clock lead over capture      about 0.07 ns                 0.324 to 0.421 ns
   Clock cells                       764 buf_8, 15 gates           606 buf_8, 83 buf_4, 12 buf_16,
                                                                   1 buf_2, 15 gates
   Trunk nets                        299                           210
   ================================  ============================  ============================

Insertion is 1.244 ns against the plan's 1.1 ns. The gated registers arrive 0.09 ns after the
ungated ones (1.303 against 1.212 ns), because an ``sg13g2_slgcp_1`` and its buffers take longer
than the two levels they replace, and the large gates (143 to 162 registers) cannot join any
higher without a root fanout over 8. A five-level variant came to about 1.18 ns but let the gated
registers arrive up to 0.3 ns late, so it was not kept.

.. table:: SRAM clocks after the tree stage's repair, slow corner (ns)

   ==========================  ======  ==============  =====  ===========  ==============  ===========
   Macro                       Clock   Capture flops   Lead   Read slack   Input setup     Input hold
                                                                                           (slow/fast)
   ==========================  ======  ==============  =====  ===========  ==============  ===========
   ``u_src0.u_coef_a``         0.899   1.281           0.382  +0.668       +4.114          +0.095/+0.039
   ``u_src0.u_coef_b``         0.890   1.280           0.390  +0.667       +3.976          +0.089/+0.036
   ``u_src0.u_delay``          0.899   1.261           0.362  +0.692       +4.719          +0.163/+0.052
   ``u_src1.u_coef_a``         0.815   1.171           0.355  +0.641       +3.776          +0.091/+0.043
   ``u_src1.u_coef_b``         0.863   1.284           0.421  +0.615       +4.071          +0.133/+0.041
   ``u_src1.u_delay``          0.803   1.127           0.324  +0.696       +4.998          +0.156/+0.051
   ==========================  ======  ==============  =====  ===========  ==============  ===========

Every lead lies in the planned 0.3 to 0.5 ns, and the read paths have 0.6 to 0.7 ns. The input
setup slack stays near 4 ns, so the earlier macro clock costs the inputs nothing that matters.
Hold repair put 133 of its 350 delay cells at the SRAM inputs, mostly on the mask pins. After the
stage's repair the slow corner had setup +0.075 ns and hold +0.089 ns, and the fast corner hold
+0.036 ns.

First build to GDS
------------------

The frozen RTL with the new tree went through routing, the ECO stage and the final stage at commit
454da67 (with the tree stage of 3f109eb), four threads. The route stage took 1,224 s, with two
trunk rounds (one antenna miss in the first, none in the second) and the signal pass behind the
keep-out of 6,896 boxes round every trunk shape. The router ended with no violation, and 98.3% of
the 54,860 um of trunk wire lies on Metal4 and Metal5. The routed and extracted database met
timing (func +0.197 ns and capture +0.114 ns setup at the slow corner, +0.009 ns hold at the fast
corner, in the final stage's own timing), so the ECO stage found no miss and passed the database
on unchanged.

``make signoff`` on that build (900 s) passed every check but two. ``record`` failed as it must,
since ``runs/signoff.csv`` still held the figures of 1.1. ``clocks`` failed on the clock-pin slew
at the typical corner:

.. code-block:: text

   FAIL  clocks       21 of 24 items passed, 131 s
           fail slew/func/typ_1p20V_25C: 175.14 ps (at most 150), u_apb.g_slot[0].control[3]$_DFF_PN0_/CLK; 8 of 4503 pins over

The eight pins are the four control registers of each slot's staging bank in the APB block. Their
clock gate drives them directly, since it has only four, and the tree stage had put the gate at
their centre. One register of each bank sat 120 um from the others, so the ``sg13g2_slgcp_1``
drove about 250 um of wire. The tree stage now moves a register that a gate drives directly beside
that gate when it is farther than 50 um. That moved five pclk registers, which have over 4 ns of
setup slack, and no clk_core register. Setup +0.133 ns (capture) and +0.267 ns (func), hold
+0.041 ns, power 29.9 mW and IR drop 0.094% were sign-off's figures of that first build, and the
scripts of the project (scan shift through all eight chains, four-state reset, trunk check with 0
spacing misses and the worst shape 0.430 um from another net, clock report, summary, hand-off
read-back, abstract comparison) all passed on it.

Release 1.1 rebuilt
-------------------

``make release-1.1 NUM_THREADS=4 SIGNOFF_JOBS=4`` on a fresh clone of commit c6264f8 checked out the
records commit 0a6a34e as a worktree under ``build/release/1.1`` and ran its own ``make signoff``
there, which rebuilt release 1.0, signed it off, ran the ECO and signed that off. It ended with
``exit 0 after 4545 s``:

.. code-block:: text

   SIGNOFF PASS wme: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS wme_eco1: 30 passed; not applicable: lock, rebuilt, levels, faults

The record check of each run passed. Each of the 15 figures that ``runs/signoff.csv`` of 0a6a34e
holds for each of the two configurations came out equal to it (setup +0.258 ns, hold +0.080 ns,
24.5 mW, 36,536 and 36,615 synthesized cells, 6,562 excepted endpoints and the rest). The 1.0
trunk check failed on its 12 listed spacing misses, as that commit's pending list says. The lock
check was not applicable there, because the worktree has no locked files beside it. The abstract
that the 1.1 hand-off wrote in that rebuild is byte-identical to the LEF from which the committed
table ``tests/cases/abstract_release_1_1.txt`` was written.

Release run
-----------

``make signoff NUM_THREADS=4 SIGNOFF_JOBS=8 SIGNOFF_ARGS=--record`` ran on a fresh clone of commit
3c6130c with an empty build folder, beside the locked files, and ended with ``exit 0 after 2320
s``. It rebuilt the block from synthesis to GDS (route stage 1,218 s, ECO stage 19 s with no miss to
repair), signed it off and ran every script of the project's own:

.. code-block:: text

   SIGNOFF PASS wme: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   scan_shift: PASS (8 chains, 4503 flops)
   scan_shift: self-test PASS (the copy with chain 0 broken failed)
   xreset: PASS (3045 checks)
   clock_trunks: PASS, 210 trunk nets comply (695 leaf nets free)
   clock_trunks self-test: the check rejected every broken copy
   summary self-test: every broken copy stopped the summary
   handoff: every view was written and read back
   handoff-bad: every broken view was rejected
   lef_compare: PASS, build/wme/handoff/wme.lef matches tests/cases/abstract_release_1_1.txt: die 1752.48 x 1179.36 um, 159 pins, 215 pin shapes
   lef_compare self-test: the comparison rejected every broken copy

``signoff run signoff/wme.toml --release`` on the same build then gave ``SIGNOFF PASS wme: 30
passed``, the record check comparing against the figures that the first run wrote. Every figure of
sign-off's report equals that of the build of commit 4e93841 in the working tree, which differs
from 3c6130c only in records.

.. table:: Release 1.2 against release 1.1, sign-off's figures

   ====================================  ===============  ================
   Figure                                1.1 (cf425b7)    1.2 (3c6130c)
   ====================================  ===============  ================
   clk_core period                       7.407 ns         6.667 ns
   setup, func and capture, slow corner  +0.258 ns        +0.281 ns
   setup, shift                          +0.445 ns        +0.303 ns
   hold, every mode, fast corner         +0.080 ns        +0.055 ns
   clk_core insertion, registers, slow   1.622 ns         1.217 ns
   clk_core skew, registers, slow        0.275 ns         0.291 ns
   port register skew                    0.166 ns         0.165 ns
   power on the workload                 24.5 mW          29.9 mW
   static IR drop                        0.049%           0.074% (0.88 mV)
   synthesized cells (logic cells)       36,615 (32,583)  37,247 (32,831)
   placed cells                          43,938           43,767
   cell area                             643,802 um2      656,971 um2
   trunk nets, nearest other net         299, 0.420 um    210, 0.430 um
   ====================================  ===============  ================

Timing through the stages of the release build, setup at the slow corner with the grade and hold at
the fast corner, in func mode unless said otherwise:

.. table:: Stages of the release build of 3c6130c

   =================================  ==============  =========  ======  ===========
   Stage                              Setup WNS (ns)  Hold (ns)  Cells   Utilisation
   =================================  ==============  =========  ======  ===========
   placement, ideal clocks            +0.360                     40,938  54.83%
   placement, global-route estimate   +0.221
   tree stage, after repair           +0.075          +0.036     43,354  56.87%
   global route, after repair         -0.096          +0.038
   final global route, trunk rule     -0.099          +0.032
   routed and extracted (final)       +0.210          +0.035     43,767  57.13%
   sign-off, own extraction           +0.281          +0.055     43,767  57.13%
   =================================  ==============  =========  ======  ===========

The global-route estimate reads about 0.3 ns worse than the extracted layout. The route stage's
repair stopped there at -0.1 ns, and once routed and extracted the design met timing, so the ECO
stage had nothing to mend. The global route had no overflow (Metal2 46.3% and Metal3 44.8% used).

The SRAM clocks of the final database lead their capture flops as planned. The figures below come
from a session of our own on the final database with the final stage's slow SPEF, arrivals taken
midway between early and late as the clock report takes them. That session is not part of the
flow, and the stage report of the tree gives the same figures at placement.

.. table:: SRAM clock lead over the mean of its DOUT capture flops, final database, slow corner (ns)

   ==========================  ======  ==============  =====
   Macro                       Clock   Capture flops   Lead
   ==========================  ======  ==============  =====
   ``u_src0.u_coef_a``         0.855   1.253 (64)      0.398
   ``u_src0.u_coef_b``         0.862   1.260 (64)      0.398
   ``u_src0.u_delay``          0.866   1.204 (12)      0.338
   ``u_src1.u_coef_a``         0.791   1.163 (64)      0.373
   ``u_src1.u_coef_b``         0.833   1.254 (16)      0.422
   ``u_src1.u_delay``          0.776   1.100 (12)      0.324
   ==========================  ======  ==============  =====

Not done or not met
-------------------

* The insertion delay is 1.217 ns against the plan's 1.1 ns, and gated registers arrive about
  0.09 ns after ungated ones. Power is 29.9 mW against the plan's 27 mW.
* The ECO stage did not run in the release, because nothing missed. Its setup repair on a routed
  database is limited to sizing and pin swaps, since rebuffering stopped with RSZ-0074 there. It
  was shown on a copy of a routed database with test margins (``make eco-test``: five hold
  buffers, 75 nets routed again with no router violation, trunk check passing), and on a real miss
  of an earlier build of the 1.1 RTL at 6.667 ns, where it resized 7 cells and routed 47 nets but
  did not close the miss.
* The formal comparison of the old and new slot control and the eleven assertions on the biquad's
  early selects ran in scratch copies, outside the project.
* The two mutants that survived in 1.1 survive here too (91, and 100 in this draw, the deskew write
  pointer's start address).
