Release 1.4: the ready path across the delay macros
===================================================

Release 1.3 closed setup at +0.099 ns on ``src0_slot`` to ``src1_ready[0]`` (sign-off, func, slow
corner with the aging derate and OCV), where release 1.2 had +0.281 ns. The path joins source 0's
pins, south of the two delay macros, to source 1's ready logic, and no layer crosses the macros
north to south. This record reads the path on the 1.3 release build, moves the ready logic to its
own pins with a routing channel west of the macros, and measures the path at each stage. Every
build here starts from the 1.3 netlist (a copy of ``/var/cache/wme13-rc1/build/wme``), so the
stages from placement on are the only ones that differ.

The path in release 1.3
-----------------------

Sign-off's report of the release build (``timing/func/slow_1p08V_125C/setup.rpt``) has four buffers
between the accept gate and the case selects:

.. code-block:: text

     1   13.0767    0.1079    0.2761    5.5775 ^ _33398_/X (sg13g2_and3_1)
     1   22.0902    0.0610    0.2088    5.7863 ^ place5606/X (sg13g2_buf_4)
     1   49.9693    0.1682    0.2470    6.0332 ^ wire13884/X (sg13g2_buf_2)
     6   47.5866    0.1001    0.2850    6.3182 ^ wire13883/X (sg13g2_buf_4)
     8   35.2216    0.2308    0.3052    6.6234 ^ place5605/X (sg13g2_buf_1)
     1    7.5151    0.1194    0.2220    6.8454 v _39239_/Y (sg13g2_a21oi_1)
     1   17.1448    0.2734    0.3106    7.1560 ^ _39242_/Y (sg13g2_a22oi_1)
                                        0.0989   slack (MET)

The cells on it, read on ``6_final.odb`` of that build (lower left corners, die coordinates):

.. table:: Cells of the worst path and the ready logic in release 1.3 (um)

   ==================================  ===========  ============  ==================================
   Instance                            Cell         Location      Role
   ==================================  ===========  ============  ==================================
   ``input12566``                      ``buf_4``    42.7, 412.0   port buffer of ``src0_slot``
   ``_33390_``                         ``inv_1``    97.9, 400.7   accept gate of source 0
   ``_33392_``                         ``nand4_1``  107.5, 404.5  accept gate
   ``_33393_``                         ``o21ai_1``  101.3, 400.7  accept gate
   ``_33398_``                         ``and3_1``   104.6, 408.2  drives the accept of source 0
   ``place5606``                       ``buf_4``    176.6, 404.5  placement repair
   ``wire13884``                       ``buf_2``    275.5, 415.8  wire repair of the tree stage
   ``wire13883``                       ``buf_4``    440.2, 536.8  wire repair, at the macros' east end
   ``place5605``                       ``buf_1``    537.1, 638.8  placement repair
   ``_39239_``                         ``a21oi_1``  554.9, 646.4  case select of ``src1_ready[0]``
   ``_39242_``                         ``a22oi_1``  534.2, 646.4  case select of ``src1_ready[0]``
   ``src0_ready[0]``                   flop         484.3, 638.8  ready flop
   ``src0_ready[1]``                   flop         491.0, 635.0  ready flop
   ``src1_ready[0]``                   flop         462.2, 650.2  ready flop, end of the path
   ``src1_ready[1]``                   flop         452.2, 646.4  ready flop
   ``u_slot_ctrl.step_ready``          flop         562.1, 631.3  step flop
   ``u_slot_ctrl.requested[0]``, [1]   flop         10.1, 729.5   request flops of source 1
                                                    43.7, 729.5
   ``u_slot_ctrl.requested[2]``, [3]   flop         10.1, 412.0   request flops of source 0
                                                    10.1, 404.5
   ==================================  ===========  ============  ==================================

The flops are ``sg13g2_sdfrbpq_1``. Source 0's pins lie at y 408 to 422 um and source 1's at 719
to 732 um, on the west edge. The delay macros span x 10.08 to 430.03 um and y 432.18 to 708.59 um,
422 to 719 um with their halos.

The ready select of each source's flop takes both accepts. In the netlist that means four nets
between the two sides: the accept of source 0 (``_25368_``, from ``_33398_``) and its complement
(``_05053_``, from ``_39158_``), and the accept of source 1 (``_05066_``, from ``_39172_``) and its
complement (``_05067_``, from ``_39173_``). Each goes to the selects of both sources' ready flops
and of the step flop. Every other gate between the ports and those flops serves one source only.

Nothing moved the ready flops. The placement script held the flops that load the src ready nets,
which are the request flops ``u_slot_ctrl.requested``, and those stayed at the west edge through
every stage. The ready flops drive those nets and were never held. Global placement put them, their
selects and the step flop at x 452 to 565 um, y 631 to 658 um, where the register side of the case
logic lies, and none of them moved more than 4 um after that (``5_place``, ``5_1_cts``,
``5_2_grt`` and ``6_final`` of the release build). Placement repair put ``place5606`` and
``place5605`` on the accept net, and the tree stage's slew repair with its 300 um wire limit added
``wire13884`` and ``wire13883`` on the 770 um route round the east end of the macros.

Fix
---

Each source's accept gates, its ready selects, its ready and request flops, and the step flop with
source 0, are found from the netlist and placed in the west rows beside that source's pins before
global placement, flops first and then the gates by their distance in gates from the flops. They are
held (FIRM) through global placement and released to the legaliser after it. That is 28 cells for
source 0 and 22 for source 1, and only the four accept nets run between the two sides. Each gets a
``buf_8`` of its own (``ready_crossing_buffer1`` to ``4``) that drives only the far selects, and the
net behind it is set dont_touch, because the tree stage's 300 um wire limit would otherwise split
the 310 um run with a buffer that can only stand at one end.

We tried the die margin alone first, with the macros still flush with the core edge and without
the crossing buffers. In its global route 22 nets crossed from one side of the macros to the other,
since the register side of the case logic and other shared nets now run between the two held
clusters. The two gcell columns at the edge took 16 of them, and the rest went round the east end,
among them the buffered accept of source 0 (``net5662``, 7 loads, at x 439 to 446 um). The tree
stage then read ``src1_ready`` at +0.310 ns in ``make placed-paths``. The delay macros therefore
stand 20.16 um (42 sites) east of the core edge, set by ``delay_macro_channel`` in
``flow/config.tcl``, and the channel is kept free of cells by extending both delay macros' keep-outs
to the core edge. With it, all 25 nets that cross the macros north to south take the channel
(gcells at x 7.2 to 28.8 um in the global route), on Metal2 and Metal4, and none goes round the east
end. TopMetal1 was not needed. The die, the pins and every macro's orientation are those of 1.3,
and the pin shapes of the floorplan equal those of the 1.3 build.

We also held the full flags of the holding registers (``u_slot_ctrl.hold_full``), which the accepts
load too, at their sources' pins. Their hold path from ``src0_valid`` then came to +0.044 ns at the
fast corner before repair, because the valid drives the accept gate directly and the full flags'
clock arrived 0.215 ns after the input budget's reference. The tree stage's hold repair put a
``dlygate4sd3_1`` (0.66 ns at the slow corner) on ``src0_valid`` itself, and the route stage one on
``src1_valid``, which took the holding registers' load enable to +0.22 ns at global route. The full
flags were left to global placement again.

Results
-------

The build of commit dd36e01 ran ``make place`` and ``make final`` with four threads on the 1.3
netlist (place 129 s, tree 255 s, route 2,264 s, ECO 21 s). The route stage ended with no router
violation and no antenna violation, and ``signoff run signoff/wme.toml --only timing`` on its final
database passed all eight timing checks:

.. code-block:: text

   PASS  slack        57 of 57 items passed, 86 s
   PASS  clocks       24 of 24 items passed, 163 s
   figures: period_ns=6.667 setup_slack_ns=0.4277 hold_slack_ns=0.087144 timed_endpoints=32290

.. table:: Worst ready path, setup slack at the slow corner with the grade (ns)

   ======================================================  =============  =============
   Stage and estimate                                      Release 1.3    Release 1.4
   ======================================================  =============  =============
   Placement, placement parasitics, ideal clocks           +0.573         +0.702
   Placement, global-route estimate, ideal clocks          +0.680         +0.815
   Tree stage, ``make placed-paths``                       +0.059         +0.620
   Global route (``5_2_grt.odb``), route stage's estimate  +0.096         +0.507
   Extracted by the flow (``6_final``)                     +0.010         +0.328
   Sign-off                                                +0.099         +0.428
   ======================================================  =============  =============

The placement rows come from ``report_checks`` to the four ready flops in a session that loads
``5_place.odb`` as ``flow/place.tcl`` does, and the global-route row from a session that routes
``5_2_grt.odb`` again with the route stage's layers and reads the path at propagated clocks. The
route stage's own report gives +0.470 ns for the whole design at the final global route (+0.097 in
1.3). The worst path keeps its endpoint, ``src0_slot`` to ``src1_ready[0]``, and now runs:

.. code-block:: text

     7    0.051    0.333    0.500    5.941 ^ _33398_/X (sg13g2_and3_1)
     7    0.047    0.293    0.437    6.378 v _39158_/Y (sg13g2_inv_1)
     4    0.064    0.071    0.274    6.652 v ready_crossing_buffer1/X (sg13g2_buf_8)
     1    0.014    0.122    0.147    6.799 ^ _39234_/Y (sg13g2_nand2_1)
     1    0.010    0.140    0.201    7.000 v _39242_/Y (sg13g2_a22oi_1)
                                     0.328   slack (MET)

The crossing itself costs 0.27 ns against 1.05 ns in 1.3. Most of what is left sits in the accept
gate and its inverter, both at the smallest size, because they also drive the full flags' gates east
of the delay macros. The repair stages leave them alone, since the path clears their margins.

The held cells were not kept fixed after global placement. Legalisation around the tree stage's
clock and hold buffers and the repair at global route moved them by 14 um on average and 42 um at
most, and at the final stage source 0's 28 cells lie within x 10 to 53 um and y 352 to 420 um,
source 1's 22 cells within x 10 to 61 um and y 722 to 771 um. The crossing nets route on Metal2 and
Metal4 in the channel (``runs/wme_1_4_ready_path.png``, Metal2 red and Metal4 green, with every
other signal wire left out).

.. image:: wme_1_4_ready_path.png

Other paths
-----------

Sign-off's slack by endpoint group, the same mode and corner for both builds (``timing/*/*/sta.tsv``
of each sign-off folder):

.. table:: Worst slack by endpoint group (ns)

   ====================================  ==========  ==========  ==========  ==========
   Group                                 Setup 1.3   Setup 1.4   Hold 1.3    Hold 1.4
   ====================================  ==========  ==========  ==========  ==========
   Ready flops                           +0.099      +0.428      +0.189      +0.204
   Step flop                             +0.349      +0.554      +0.347      +0.204
   Full flags of the holding registers   +0.694      +0.443      +0.186      +0.137
   Holding registers                     +0.420      +0.830      +0.125      +0.111
   SRAM read capture                     +0.665      +0.640      +0.146      +0.166
   Biquad stage B                        +0.915      +0.727      +0.125      +0.180
   Biquad stage A                        +1.041      +1.172      +0.116      +0.128
   Biquad a2 term                        +1.045      +1.456      +0.137      +0.136
   Macro inputs                          +3.584      +3.523      +0.113      +0.088
   Clock gate enables                    +1.066      +2.112      +0.305      +0.331
   Output ports                          +5.297      +5.125      +0.089      +0.087
   ====================================  ==========  ==========  ==========  ==========

Setup is func at the slow corner and hold func at the fast corner. No path has less setup slack than
+0.428 ns, and capture mode gives the same figures. Shift mode improved from +1.386 to +1.850 ns.
Some groups lost margin all the same. The full flags (``hold_full``) take the accepts on a longer
run, now that the accept gates sit at the pins and the flags stay east of the delay macros. Biquad
stage B lost 0.19 ns and the SRAM capture 0.03 ns. The biquad has nothing to do with the change,
and its figure at the tree stage moved between +0.26 and +0.75 ns over the placements of this work
(+0.83 ns on the 1.3 release database), so it follows the whole placement rather than this fix. Hold at the macro inputs went from +0.113
to +0.088 ns, and the design's worst hold, at the math outputs, from +0.089 to +0.087 ns. The
clk_core port registers sit at most 0.165 ns from the mean (0.152 ns in 1.3, limit 0.5 ns).

``make flow-ci`` passed, with ``check_floorplan`` and its self-test, the scan shift through all 8
chains and its self-test, and the reset simulation. ``signoff run --early`` on the placed database
passed, and so did sign-off's placement, macros, grid, routing and antenna checks on the final one. The changed rule
of ``check_floorplan`` fails on the 1.3 placement (``FAIL rows: delay macros are not 20.16 um east
of the west core edge``) and on a copy of the new one with a crossing buffer moved into the channel
(``FAIL keep-out: 1 cells under a macro, in its halo, in the routing channel or in the pin
channel``).

Not done or not checked
-----------------------

* This build has no spare cells. The spare clusters planned beside each source band must leave the
  two clusters and the channel free, and the path must be read again on the build with them.
* Sign-off ran only its timing and layout checks on this build (not power and IR drop). DRC, LVS,
  power, IR drop, equivalence and the gate simulations were not run, and neither was ``make
  signoff``.
* The held cells are released after global placement. They stayed at their pins, but nothing keeps
  them there if a later repair moves them further.
* The accept gate and its inverter stay at the smallest size. Upsizing them, or giving the full
  flags' gates a buffer of their own, should gain about 0.3 ns more, and was not tried.
* The crossing nets are dont_touch. A metal-only change that must reach one of them has to clear
  that first.
