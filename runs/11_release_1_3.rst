Release 1.3: clock gating at the 150 MHz grade
==============================================

Release 1.3 gates the clocks of release 1.2's datapath registers wherever data does not move, and
changes nothing else, so that it drops into the chip in place of 1.2. Its power targets are
sign-off's power on the whole workload run at most 15 mW, and power in the workload's sustained
window no higher than 1.2's.

Release 1.2 power
-----------------

The figures below come from the release run of 1.2 (``make signoff`` on a fresh clone of 3c6130c).
Its power check reported, in the log and in the report's items:

.. code-block:: text

   PASS  power        4 of 4 items passed, 169 s
           note: activity comes from a run without cell delays, so glitch power is left out
   total: 29.87 mW on the run test=workload, mode func, corner typ_1p20V_25C

The workload run lasts 194,675.6 ns, which is 29,195 clk_core cycles of 6.668 ns. The bench rounds
the half period (3.3335 ns) to the picosecond, and sign-off accepts the difference, which is within
its 1%. Most of
the run is the table load with both slots stopped:

.. table:: Phases of the workload run (clk_core cycles as the bench counts them)

   ==========================================  ================  =========================
   Phase                                       Cycles            Time (ns)
   ==========================================  ================  =========================
   Reset, table load and slot settings         0 to 27,930       0 to 186,233.9
   Slots applied, pipelines filling            27,930 to 28,035  186,233.9 to 186,934.0
   Sustained window                            28,035 to 29,035  186,934.046 to 193,602.046
   Last outputs and end of run                 29,035 to 29,195  193,602.0 to 194,675.6
   ==========================================  ================  =========================

The slots are stopped until cycle 27,930, which is 95.7% of the run, and the 1,024 table accesses
on APB fall between 594 ns and 184,734 ns. The 1,200 outputs leave between cycles 27,955 and 29,154.
In the sustained window both slots run at full rate, and it is 3.4% of the run.

The sustained window is the one that ``run_workload`` of the locked bench counts: 1,000 clk_core
cycles from the edge at which both slots have given 40 outputs. We found its times with
``scripts/workload_window.sh``, which builds the locked bench in Verilator with a probe module
beside it that reads the bench's counters hierarchically. The bench's monitor counts an output at
the same edge at which ``wait_outputs`` sees it, so the window starts at that edge. The probe gave
the same window, cycle for cycle and to the picosecond, on the RTL of 3c6130c and on the RTL of the
working tree. With ``--check`` the script compares the window of a sign-off configuration with the
probe's. It passed on ``signoff/wme_window.toml`` and failed on a copy whose window started one cycle
late:

.. code-block:: text

   throughput from cycle 28035 at 186934.046 ns to cycle 29035 at 193602.046 ns, 1000 cycles, 1000 math samples
   workload_window: PASS, signoff/wme_window.toml has the window 186934.046 to 193602.046 ns
   workload_window: FAIL wme_window_shifted.toml has [power] 186940.714 to 193602.046 ns, the run 186934.046 to 193602.046 ns

``signoff/wme_window.toml`` repeats the kit, clocks and port loads of the limits and sets the power
window to those times. On the release build of 1.2 (``signoff run signoff/wme_window.toml --only
power -D build=/var/cache/wme12-rel12/wme``) it gave:

.. code-block:: text

   PASS  power        4 of 4 items passed, 76 s
           note: activity is counted from 186934 to 193602 ns of the run's 194676
   total: 96.73 mW on the run test=workload, mode func, corner typ_1p20V_25C

.. table:: Sign-off's power of release 1.2 by group (mW)

   ===============  ==============  ===================
   Group            Whole run       Sustained window
   ===============  ==============  ===================
   internal         23.43           74.47
   switching        6.43            22.24
   leakage          0.009           0.010
   clock            10.19           10.89
   sequential       16.47           27.74
   combinational    2.74            22.64
   macro            0.48            35.46
   total            29.87           96.73
   ===============  ==============  ===================

Power in the sustained window is 96.7 mW, and that is the figure that 1.3 must not exceed.
``signoff/wme_window.toml`` holds it as a goal of at most 96.73 mW, which the 1.2 build passes
(``--only power,goals``). The window holds 645 nJ of the run's 5,815 nJ, which is
3.3 mW of the whole-run figure, and the rest of the run averages 27.5 mW.

We split the instance powers of both runs by the name of each instance. Synthesis flattens the
logic, so only the registers keep their unit's name, and the combinational cells fall into two
rows of their own. Tie cells carry no power and are left out. The gated and ungated registers were
found by tracing each register's clock pin through the buffers of the final netlist to a clock
gate or a clock port, in a script of our own that is not part of the project.

.. table:: Release 1.2 power by unit (mW)

   ======================================  ================  ==============  ============
   Instances                               Count (gated)     Whole run       Window
   ======================================  ================  ==============  ============
   ``u_src0`` registers                    900 (216)         4.64            7.58
   ``u_src1`` registers                    826 (216)         4.13            7.17
   ``u_biquad`` registers                  1,037 (396)       4.35            8.43
   ``u_arith`` registers                   185 (0)           1.25            1.94
   ``u_slot_ctrl`` registers               95 (0)            0.65            0.74
   ``u_core_ctrl`` registers               39 (0)            0.25            0.25
   ``u_output`` registers                  19 (0)            0.13            0.20
   ``u_apb`` registers                     397 (358)         0.15            0.11
   reset synchronisers                     4 (0)             0.02            0.02
   top-level registers                     1,001 (860)       0.91            1.30
   SRAM macros                             6                 0.48            35.46
   clock gates                             39                0.06            0.11
   clk_core tree buffers                   702               9.99            10.65
   pclk tree buffers                       162               0.14            0.13
   logic cells from synthesis              28,289            1.15            16.86
   buffers added by the flow               5,655             1.59            5.78
   total                                                     29.87           96.73
   ======================================  ================  ==============  ============

The top-level registers are the stage registers between units, the settings banks and the table
transfer registers. The flow's buffers are those of placement, repair, hold fixing and the ports.

.. table:: Release 1.2 registers below a clock gate and not (mW)

   ==========================  ======  ==============  ============  =============
   Registers                   Count   Whole run       Window        Each, whole
                                                                     run (uW)
   ==========================  ======  ==============  ============  =============
   clk_core, below no gate     2,385   15.96           24.50         6.69
   clk_core, below a gate      1,291   0.30            3.08          0.23
   pclk, below no gate         72      0.16            0.16          2.2
   pclk, below a gate          755     0.06            0.00          0.08
   ==========================  ======  ==============  ============  =============

Of the 39 clock gates, 15 are on clk_core and 24 on pclk. Over the whole run, the ungated clk_core
registers and the clk_core tree take 25.9 mW of the 29.9 mW. A gated register costs about a
thirtieth of an ungated one, which is what the gating of 1.3 builds on.

The window looks different. The six macros read every cycle there and take 35.5 mW (7.5 mW for each
coefficient macro and 2.8 mW for each delay line), the logic cells and the flow's buffers take
22.6 mW, and the clock tree 10.7 mW. Gating saves none of that at full load. Note that a budget of
the whole-run figure for 1.3 must allow at least 3.3 mW for the active part of the run, since the
window alone gives that much.

Route estimate calibration
--------------------------

The route stage of 1.2 repaired timing on the global-route estimate, which read -0.096 ns after the
repair and -0.099 ns at the final global route, while the routed and extracted database met timing
at +0.210 ns (slow corner, final stage's own extraction). The estimate is set by
``set_kit_layer_rc`` in ``flow/common.tcl``. It reads the per-layer values that the kit ships for
OpenROAD (``layer_rc_file`` in ``flow/config.tcl``), sets them with ``set_layer_rc`` and averages
``signal_rc_layers`` and ``clock_rc_layers`` into ``set_wire_rc`` for the placement estimate.

We loaded the 1.2 global route (``5_2_grt.odb``) in a session set up as the route stage's, wrote the
estimate's parasitics with ``estimate_parasitics -global_routing -spef_file``, and compared them
net by net with ``6_final.slow.spef``, which the sign-off times setup with. The session reproduced
the route stage's figure within 7 ps (-0.106 ns).

The first finding was that the estimate had no wire resistance at all. The kit's file gives
resistance and capacitance on separate lines, and the procedure called ``set_layer_rc`` once for
each. A call with only a capacitance clears the layer's resistance, so every wire segment of the
estimate had 0 Ohm and only the LEF's 20 Ohm vias were left. A 43 um Metal5 segment of net
``_00000_``, before and after the values were set in one call:

.. code-block:: text

   5 _00000_:5 _00000_:6 0            (kit values, line by line)
   5 _00000_:5 _00000_:6 0.029551     (kit values, one call)

Setting the kit's values in one call made the estimate worse (-0.153 ns), because the kit's
resistance of Metal2 and Metal3 is three to four and a half times what the extraction shows. The comparison by net length showed the
real pattern. Short nets, which make up 70% of the signal nets and most stages of the critical
paths, carried almost twice their extracted capacitance. The estimate measures wire between the
centres of 7.2 um routing cells and adds a stub from each pin to its centre, which is more than a
short net has. Long nets run largely on Metal5, mostly across the macros, where the extraction
gives twice the kit's capacitance.

.. table:: Estimated against extracted wire, slow corner (ratio of totals)

   ==========================  ======  ==========  ==========  ============  ============
   Nets                        Count   C, kit      C, new      R, kit        R, new
   ==========================  ======  ==========  ==========  ============  ============
   signal, below 50 um         29,959  1.90        1.15        1.33          1.09
   signal, 50 to 300 um        12,463  1.02        0.80        1.02          0.99
   signal, over 300 um         743     0.83        0.77        0.82          0.99
   clock trunks                172     1.16        1.25        0.89          0.80
   clock leaf nets             694     1.24        0.81        1.11          1.00
   ==========================  ======  ==========  ==========  ============  ============

To fit the values, we ran the estimate once per layer with only that layer's resistance and
capacitance set, which gives each net's length per layer as the estimate counts it, and once with
only the vias. Resistance is a least-squares fit over all signal nets, with the via resistance as a
fifth term. Capacitance follows the short nets. A least-squares fit over all wire gave 0.106,
0.178, 0.163 and 0.206 fF/um on Metal2 to Metal5, and with those values the estimate read setup at
-0.016 ns, 0.23 ns short of the extracted layout again. Metal2 and Metal3 take the ratio
of extracted to estimated capacitance of the nets that run mostly on that layer. Metal4 and Metal5
hold both the trunks at double width and spacing and the signal crossings over the macros, which
need different values, and the estimate keeps one per layer, so they take the midpoint. The values
are in ``flow/layer_rc.tcl``, and ``set_kit_layer_rc`` sets the kit's values in one call per layer
before it applies them. The placement estimate keeps the kit's values.

.. table:: Layer values of the global-route estimate

   ==========  ==============  ===========  ==================  ===========
   Layer       Kit R (Ohm/um)  New R        Kit C (fF/um)       New C
   ==========  ==============  ===========  ==================  ===========
   Metal2      2.54            0.568        0.169               0.091
   Metal3      1.54            0.481        0.183               0.142
   Metal4      0.631           0.528        0.166               0.133
   Metal5      0.684           0.599        0.086               0.148
   Via1-Via4   20 Ohm (LEF)    14.5 Ohm
   ==========  ==============  ===========  ==================  ===========

The ratios behind the capacitance of Metal2 and Metal3 are 0.54 and 0.78, and behind Metal4 and
Metal5 they are 1.00 and 2.06 for signal nets and 0.60 and 1.39 for the trunks.

.. table:: Global-route estimate of the 1.2 route (``5_2_grt.odb``) against the extracted layout (ns)

   ==============================  ===============  ==============  ============  ============
   Figure                          Kit values as    Kit values in   New values    Extracted
                                   set (no wire R)  one call                      (6_final)
   ==============================  ===============  ==============  ============  ============
   setup WNS, slow                 -0.106           -0.153          +0.189        +0.210
   setup TNS, slow                 -0.494           -0.752          0.000         0.000
   hold WNS, slow                  +0.110           +0.112          +0.120        +0.146
   hold WNS, fast                  +0.032           +0.031          +0.036        +0.035
   mean slack error                -0.056           -0.063          +0.007
   spread of the slack error       0.123            0.138           0.018
   ==============================  ===============  ==============  ============  ============

The slack error is the estimate's slack less the extracted one, over the 50 worst endpoints of
clk_core in the extracted layout, with its standard deviation as the spread.

.. table:: Worst paths, setup slack at the slow corner (ns)

   ==========================================  ============  ==========  ===========
   Endpoint                                    Kit estimate  New         Extracted
   ==========================================  ============  ==========  ===========
   ``src1_ready[0]``                           -0.106        +0.197      +0.226
   ``src0_ready[1]``                           -0.105        +0.221      +0.210
   ``u_slot_ctrl.step_ready``                  -0.102        +0.189      +0.224
   ``bq_data[8]`` (biquad stage B)             +0.150        +0.802      +0.765
   ``u_biquad.y_a2[8]``                        +0.151        +0.801      +0.760
   ``u_src1.coef_captured_b[9]`` (SRAM read)   +0.646        +0.633      +0.614
   ==========================================  ============  ==========  ===========

The kit's values had read the biquad's stage B 0.6 ns short of its extracted slack. On ``src1_ready[0]`` the data path from ``src0_slot`` to the flop now takes
2.176 ns against 2.221 ns extracted (2.464 ns before). The rest of its error is the clock: the
register that the input budget is referenced to arrives at 1.457 ns against 1.326 ns extracted, and
the capture flop at 1.072 against 1.012 ns. The trunks carry about a quarter more capacitance in
the estimate than they extract with, which most likely accounts for it.

Clock gating in the RTL
-----------------------

The gating went in unit by unit, as the specification's section Clock gating lists it, on two
branches that were merged at 6db4b1a. After each unit the locked testbench, coverage and mutants
were run (``signoff run signoff/wme.toml --only design,bench,coverage,mutants``), and each passed
with throughput 100% and latency 18. On the merged RTL the bench passed all twelve runs, coverage
was 100% of lines and branches, and mutants were 29 of 30 and 18 of 20. The survivors are 31 (the
decode of ``table_capture``, new, since a read data register loaded in more cycles still holds the
row just read), 91 (as in 1.2) and 111 (a bit of the apply channel's quiet counter, an unchanged
file that the new draw reached). The testbench is locked, so none of them got a better test.

.. list-table:: Gating changes, with sign-off's power of the whole workload run by unit (mW)
   :header-rows: 1

   * - Change (commit)
     - Flops gated
     - Gates in the RTL
     - Expected saving
     - Release 1.2 (3c6130c)
     - First build of 1.3 (cd0988e)
   * - slot control: held samples and phase accumulators (bd22c34)
     - 80
     - 4
     - 0.5
     - 0.65
     - 0.17
   * - sources: macro pins, captures, pointers and fill counts (ff39811), and interpolators:
       operands, staged rows, sums and result (b3323ec), both sources
     - 1,300
     - 22
     - 8.2
     - 8.77
     - 1.07
   * - arithmetic unit (4fa9766)
     - 198
     - 4
     - 1.2
     - 1.25
     - 0.15
   * - biquad feed-forward and loop pipeline (ac86135)
     - 652
     - 4
     - 4.1
     - 4.35
     - 0.47
   * - output stage (226552b)
     - 35
     - 2
     - 0.2
     - 0.13
     - 0.03
   * - core control, gate enables from registers (484edd5)
     - none (3 flops added)
     - none
     - none
     - 0.25
     - 0.26
   * - stage and port registers named at the top level (with the units above)
     -
     -
     -
     - 0.91
     - 0.36
   * - clk_core tree buffers
     -
     -
     -
     - 9.99
     - 1.62
   * - clock gates (clk_core and pclk, after splitting)
     -
     -
     -
     - 0.06 (39 gates)
     - 0.23 (111 gates)
   * - total of the run, every other cell included
     -
     -
     -
     - 29.87
     - 7.73

The flop counts are those of the synthesized netlist, and the expected saving takes 6.3 uW for
each flop that the run no longer clocks. The measured figures are sign-off's instance powers of the
1.2 release run and of the first full build of 1.3 (cd0988e), grouped by the unit in each register's
name, so the interpolators' registers count with their source. The largest saving is the tree
itself. Below a closed gate the leaf buffers stop as well, and the clk_core tree fell from 9.99 to
1.62 mW. Release 1.2's own gates (tap lines, biquad state, settings) kept their enables, apart
from the core control's settings and read data gates, whose enables now come from registers
loaded a cycle ahead (seven and three cells deep before).

Two changes came from synthesis rather than the plan. Yosys made the held samples, an unpacked
array written on two gated clocks, into a memory it could not map, so ``hold_data`` became a packed
array (89429f2). Valid registers that drive a gate's enable took the name of the gate's enable port
in the flat netlist, so they are marked keep (89429f2, e3a07bb). The arithmetic unit's vector
``valid`` cannot take the attribute, and its bits 1 to 3 appear as
``u_arith.u_stage2_gate.enable`` to ``u_stage4_gate.enable``. No flow, scan or sign-off setting
names them.

Trial at 6.667 ns
-----------------

The trial took the gated RTL through the release 1.2 tree stage, in a build of the same tree as
6db4b1a. ``make placed-paths`` (``scripts/placed_paths.tcl``) reads the paths that clock gating
puts at risk on the tree stage's database, with placement parasitics.

.. code-block:: text

   clock gates: 75
   gate enable setup, slow: +1.509  bq_valid$_DFF_PN0_/Q -> u_biquad.g_slot[1].u_state_gate.u_cell/GATE
   gate enable hold, fast: +0.406  u_src0.u_interp.valid_s5$_DFF_PN0_/Q -> u_src1.u_interp.u_column_gate.u_cell/GATE
   src0_ready registers setup, slow: +0.265  src0_slot -> src0_ready[1]$_DFF_PN0_/D
   src1_ready registers setup, slow: +0.373  src0_slot -> src1_ready[0]$_DFF_PN0_/D
   biquad stage B (y) setup, slow: +0.895  u_biquad.s1_carry_at3[16]$_DFF_P_/Q -> u_biquad.y_a2[6]$_DFF_P_/D
   biquad stage A (s1) setup, slow: +0.706  u_biquad.a1_at_y[25]$_DFF_P_/Q -> u_biquad.s1_sum_at3[17]$_DFF_P_/D
   biquad a2 term (s2) setup, slow: +0.661  u_biquad.a2_at_y[18]$_DFF_P_/Q -> u_biquad.g_slot[0].s2_sum[13]$_SDFF_PP0_/D
   macro input hold, fast: +0.037  u_src1.coef_mask[48]$_DFF_P_/Q -> u_src1.u_coef_a.u_macro/A_BM[48]

Placement met +0.360 ns at 54.90% utilisation, and +0.197 ns after the global-route estimate. The
gate enables had more than 1.5 ns, and the loop stages kept their margin, because gating adds no
logic to their data paths. The power could not be judged before routing, since sign-off's power
check extracts the layout and stops on an unrouted one ("extraction found no routed net"). We took
the trial to the end instead (route 1,317 s) and signed it off:

.. code-block:: text

   FAIL  clocks       21 of 24 items passed, 861 s
   slew/func/typ_1p20V_25C: 154.78 ps (at most 150), u_src0.coef_addr[1]$_DFF_P_/CLK; 11 of 4508 pins over
   figures: ... power_mw=7.6491 period_ns=6.667 setup_slack_ns=0.25474 hold_slack_ns=0.047546 ...

The whole-run power fell from 29.87 to 7.65 mW, and the sustained window from 96.73 to 94.68 mW.
The tree stage of 1.2 drove the new small gates' registers directly and left 11 clock pins over the
150 ps typical slew, and its 51 clk_core gates served up to 314 registers through a second buffer
level. Both called for the tree below.

Clock tree
----------

The tree stage now splits a gate of more than 64 registers into clones on the same enable, named
``GATE_part1``, ``GATE_part2`` and so on, each at the centre of its part, and puts every gate one
level above four to eight leaf buffers within 20 um. Every buffer then takes the smallest of
``sg13g2_buf_2``, ``_4``, ``_8`` and ``_16`` that keeps its loads' slew within 0.12 ns typical and
0.35 ns slow at a leaf, and 0.08 and 0.2 ns where it drives further tree cells. The registers that
no gate serves hang on a branch of their own, one buffer deeper and sized to the gated registers'
mean arrival. On the 1.2 placement alone, before the gating RTL, the sizing took the clock
capacitance from 33,937 to 29,638 fF, with 351 ``buf_2`` and 132 ``buf_4`` in place of 606
``buf_8``.

.. table:: Tree stage on the gated placement, slow corner, placement parasitics

   =====================================  ===================  ==================  ==================
   Figure                                 Tree stage of 1.2    Gating tree         Balanced tree
                                          (trial)              (cd0988e)           (7be54e3)
   =====================================  ===================  ==================  ==================
   clk_core gates                         51                   82                  82
   Levels, port to register               5 gated, 6 free      5                   5 gated, 6 free
   Mean arrival, free / gated (ns)        1.568 / 1.366        1.146 / 1.339       1.334 / 1.327
   Worst clock-pin slew, typical (ns)     over 0.150           0.154               0.126
   SRAM clock leads (ns)                  not reported         0.445 to 0.667      0.377 to 0.449
   Setup after the stage's repair (ns)    +0.225               -0.079              +0.091
   Hold after repair, slow / fast (ns)    +0.082 / +0.038      +0.154 / +0.039     +0.047 / +0.037
   Hold buffers (at SRAM inputs)          469 (116)            233 (58)            326 (80)
   =====================================  ===================  ==================  ==================

The first gating tree left the free registers 0.19 ns ahead of the gated ones. The src ready
registers are free, and the port budget counts from the mean arrival of the port registers, most
of which are gated, so the ready path lost what the free clock gained and the stage closed on
``src1_ready[1]`` at -0.079 ns (-0.051 ns in ``make placed-paths``). A first attempt at the balance
resized the buffers that feed free leaves toward the gated mean. It closed the gap only to 0.13 ns,
moved the insertion to about 1.35 ns and took the stage to 9 minutes, so it was dropped. The free
registers now have a branch of their own, one buffer deeper, whose upper buffers take the sizes
that bring its mean nearest the gated one. The coefficient address gate had driven its eight flops
directly (0.154 ns typical slew), so a gate with more than four registers now drives them through
leaf buffers.

Three more faults showed on the way. A swap of a buffer's cell drops the estimate of its nets, so
the stage had sized the SRAM clock buffers with no wire on them, and every swap now estimates its
nets again. The SRAM buffer's size then moves the macro clock by 0.03 ns at most, so where the lead
stays above 0.5 ns the stage puts up to two buffers in front of it. Placed beside the SRAM's own
buffer, these left four trunk nets unrouted beside the coefficient macro of source 0, where the
capture flops' gate and leaves crowd the trunk router, and the second full build stopped in the
route stage after 2,494 s:

.. code-block:: text

   Error: route.tcl, 366 design has unrouted nets

They now stand halfway to their driver (7be54e3). Finally, every pin's arrival had been read after
its own timing update, 15 ms a pin after a swap, which took the stage to 501 s. One update for each
list brings it back to 146 s. On a routed and extracted layout of that tree, built in a scratch
folder, the clock report read SRAM leads of 0.418 to 0.480 ns and gated and free means of 1.317 and
1.303 ns, with the trunk check passing on 147 nets.

First full build
----------------

``make signoff NUM_THREADS=4 SIGNOFF_JOBS=4`` on the build of cd0988e (gating tree, calibrated
estimate) ran in 2,636 s. Sign-off failed on two items only: the goals check, because the pending
row of the power goal had nothing left under it ("nothing fails under the pending row
wme:goals:power_mw: remove the row"), and the record, whose figures were still those of 1.2. The
row was removed (d9ba15c). Every script of the project passed, the trunk check on 140 trunk nets
with the nearest other net at 0.420 um, and the abstract equal to that of 1.1.

.. code-block:: text

   figures: ... power_mw=7.7331 period_ns=6.667 setup_slack_ns=0.14035 hold_slack_ns=0.077068 ...
   clock_trunks: PASS, 140 trunk nets comply (655 leaf nets free)
   lef_compare: PASS, build/wme/handoff/wme.lef matches tests/cases/abstract_release_1_1.txt: die 1752.48 x 1179.36 um, 159 pins, 215 pin shapes

The route stage's estimate read +0.029 ns at the final global route, against +0.140 ns extracted,
so the calibrated estimate now reads 0.11 ns low, where 1.2's read 0.31 ns low. In the sustained
window the build took 92.65 mW against 96.73 mW of 1.2. The clk_core tree took 6.33 mW there
against 10.65, the 111 gates 0.78 mW against 0.11, and everything else was within 0.2 mW of 1.2.

Formal checks
-------------

``make formal`` (``tests/formal/formal.sh``) compares the RTL of the working tree with that of the
build commit of 1.2, which it takes from git and fails without. Each unit is flattened by Yosys, its
clock gates turned into register enables, and both designs get the same inputs and reset. Valid,
ready, step and table outputs are compared in every cycle, and slot, data and overflow wherever
valid. The macros are a proof model whose rows both designs share, with every write of the second
held equal to the first's.

A bounded check through the multipliers stopped at depth 8 or 9 with every engine tried (bmc3,
smtbmc with Yices, ABC's sweeping), so the data checks are proved by k-induction instead. Each
register that both designs have gets a lemma, either equal from a given cycle on, or equal in the
cycle after the gated register loads (tests/formal/registers/). The readers of the gated design's
registers are then given release 1.2's registers, each read asserted to happen only when its lemma
holds, so Yosys folds the identical logic of both and no multiplier is proved twice.

.. table:: Formal checks on the 1.3 RTL (212 s with four jobs)

   ===================  ================================================  ============  ======  ========
   Check                What is proved                                    Method        Depth   Time (s)
   ===================  ================================================  ============  ======  ========
   slot_ctrl            slot control at its ports                         bounded       24      1
   source               source: valid, table reads, macro writes          bounded       20      141
   source_data          source: all ports, 103 register lemmas            k-induction   k = 8   104
   arith                arithmetic unit: all ports, 21 lemmas             k-induction   k = 4   1
   biquad               biquad: valid and slot                            bounded       16      3
   biquad_data          biquad: all ports, 71 lemmas                      k-induction   k = 4   5
   output               output stage, every port in every cycle           bounded       10      0
   slot_ctrl_rework     slot control before 55d17fa against 1.2's         PDR           none    2
   biquad_selects       nine early-select properties, 1.2 and 1.3         k-induction   k = 8   4 and 3
   ===================  ================================================  ============  ======  ========

The bounded depths cover two passes of each unit's pipeline after the first clear. The old and new
slot control of 1.2 are equal without bound. The biquad has nine early-selected registers
(``b0_at1``, ``b1_at3``, ``b2_at3``, ``s1_sum_at3``, ``s1_carry_at3``, ``a1_at_y``, ``a2_at_y``,
``base_sum_at_y``, ``base_carry_at_y``), not the eleven that the 1.2 record counted, and each has
one property. Twelve planted faults must each fail their check, among them the coefficient address
gate without ``tbl_en`` (caught at frame 2), the phase accumulator, tap line and biquad state gates
without the clear, and the write pointer gate without the clear. That last one shows only after a
step, a 20-cycle drain and a clear, beyond the base case, and is caught by an induction step that
breaks the pointer's lemma, which is the weaker form. A wrong build commit stops the run with status
2. The assumptions, each beside its reason in the comparison tops, are those of the specification,
and two go beyond it to bound the search: both slots are cleared in the first cycle after reset,
and nothing steps in the reset cycle and the one after it. A reset in mid-traffic is not covered.

Release run
-----------

``make signoff NUM_THREADS=4 SIGNOFF_JOBS=8 SIGNOFF_ARGS=--record`` on a fresh clone of 70aea3b with
an empty build folder rebuilt the block from synthesis and ended with exit 0 after 3,258 s. The
tree stage took 184 s and the route stage 1,472 s. The ECO stage found no miss. The clone lay
outside the project's folder, so the lock check did not apply there, and the record check was
writing the figures below into ``runs/signoff.csv``.

.. code-block:: text

   PASS  slack        57 of 57 items passed, 135 s
   PASS  clocks       24 of 24 items passed, 197 s
   PASS  power        4 of 4 items passed, 211 s
   PASS  drc          3 of 3 items passed, 1062 s
   PASS  goals        4 of 4 items passed, 0 s
   figures: ... power_mw=7.7604 period_ns=6.667 setup_slack_ns=0.09893 hold_slack_ns=0.089378 ...
   SIGNOFF PASS wme: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   scan_shift: PASS (8 chains, 4508 flops)
   xreset: PASS (3045 checks)
   clock_trunks: PASS, 147 trunk nets comply (675 leaf nets free)
   PASS self-test: the report rejected both broken copies
   handoff: every view was written and read back
   lef_compare: PASS, build/wme/handoff/wme.lef matches tests/cases/abstract_release_1_1.txt: die 1752.48 x 1179.36 um, 159 pins, 215 pin shapes

``signoff run signoff/wme.toml --release -D build=...`` from the project's folder, on the same build,
with the release bars, the lock check and the record check against the figures just written:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS wme: 30 passed; not applicable: frozen, rebuilt, levels, faults

.. table:: Release 1.2 against release 1.3, sign-off's figures and the clock report

   =============================================  ===============  ===============
   Figure                                         1.2 (3c6130c)    1.3 (70aea3b)
   =============================================  ===============  ===============
   Power, whole workload run (mW)                 29.87            7.76
   Power, sustained window (mW)                   96.73            92.73
   Setup, func and capture, slow (ns)             +0.281           +0.099
   Hold, fast (ns)                                +0.055           +0.089
   clk_core flops below a gate                    1,291 of 3,676   3,556 of 3,681
   clk_core gates (largest load)                  15 (162)         82 (64)
   clk_core insertion, skew, slow (ns)            1.217, 0.291     1.316, 0.428
   Mean arrival, free / gated, slow (ns)          (0.09 apart)     1.303 / 1.317
   SRAM clock leads, slow (ns)                    0.324 to 0.422   0.418 to 0.480
   Port registers from the mean, clk_core (ns)    0.127            0.152
   Port registers from the mean, pclk (ns)        0.151            0.338
   Typical clock-pin slew (ps)                    under 150        125
   Trunk nets, nearest other net (um)             210, 0.430       147, 0.430
   Static IR drop, VDD                            0.074%           0.081%
   Logic cells, synthesized cells                 32,831, 37,247   32,911, 37,334
   Utilisation, floorplan and final               53.32%, 57.13%   53.39%, 57.06%
   =============================================  ===============  ===============

The worst setup path is the one that the tree work watched, ``src0_slot`` to ``src1_ready[0]``, at
+0.099 ns. The data path crosses from source 0's pins to source 1's ready registers on the west edge,
and its capture clock is a free register's while the port budget counts from the mean of the port
registers. The SRAM leads came out as the clock report checks them, at the extracted final
database, and the sustained-window power of this build is 92.73 mW
(``signoff run signoff/wme_window.toml --only power,goals -D build=...``, goal passing).

Release 1.2 rebuilt
~~~~~~~~~~~~~~~~~~~

``make release-1.2 NUM_THREADS=4 SIGNOFF_JOBS=4`` ran once, on a fresh clone of 4e28f53. It checks out
the records commit fc3c591 as a worktree under ``build/release/1.2`` and runs its own ``make
signoff``, which ended with exit 0 after 2,817 s:

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS wme: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The record check compared all 17 figures with release 1.2's ``runs/signoff.csv`` within its bands,
and every script of that commit passed, its abstract comparison with 1.1 included.

Not done or not checked
-----------------------

* The power could not be judged before routing, because sign-off's power check extracts the layout.
  The trial was taken to the end instead.
* The trunk capacitance still reads about a quarter high in the calibrated estimate, and the fast
  corner keeps the slow corner's values. The fit rests on the 1.2 database, and 1.3 was compared
  with it only through the worst slack (+0.029 ns estimated, +0.140 ns extracted).
* The window's start assumes that the bench's monitor counts an output before ``wait_outputs``
  checks the count at the same edge, which Verilator does in a scratch test of the same structure.
  In the other order the window would start and end one cycle (6.668 ns) later.
* The split of 1.2's power between gated and free registers came from a script of our own that is
  not part of the project. The split by unit of both releases came from a short script outside the
  project, on sign-off's ``power/instances.tsv``.
* A static IR drop at the sustained window's power was not computed.
* One planted fault of the formal checks (a write pointer gate without the clear) is caught only by
  an induction step, and a reset in mid-traffic is not covered by the formal checks.
* Three mutants survive (31, 91 and 111). The testbench is locked, so none got a better test.
* The clk_core insertion is 1.316 ns against about 1.1 ns in the plan. Splitting gates at 32
  registers might gain 0.03 to 0.04 ns and was not tried.
* The accept gates were not moved beside their ready flops, as the review of release 1.2 asked. The
  worst path of the release still carries four buffers (``place5606``, ``wire13884``, ``wire13883``,
  ``place5605``, about 1.05 ns) between the accept gate after ``src0_slot`` and the case selects
  before ``src1_ready[0]``, and closes at +0.099 ns.
