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

Not done or not checked
-----------------------

* The route stage has not been run again with the new values, so their effect on the repair's
  cell count and on the routed result is not measured. The figures above time the 1.2 global route
  as it stands.
* Nets over 50 um read about 0.8 of their extracted capacitance, and trunk nets about 1.25, so a
  path of long wires reads optimistic. Of the 375 worst endpoints, the estimate read 0.39 ns
  optimistic at most (a staged row of ``u_src1.u_interp``, +0.84 ns extracted). Every endpoint
  read more than 0.05 ns optimistic has at least 0.80 ns of extracted slack.
* The fast corner keeps the slow corner's values. Scaled by 0.88/1.12 as the extraction is, the
  fast-corner hold read -0.005 ns against +0.035 ns extracted, and unscaled +0.036 ns.
* The fit rests on one database. A 1.3 build should be compared the same way once it is routed.
* The window's start assumes that the bench's monitor counts an output before ``wait_outputs``
  checks the count at the same edge, which Verilator does in a scratch test of the same structure.
  In the other order the window would start and end one cycle (6.668 ns) later.
