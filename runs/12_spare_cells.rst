Release 1.4: spare cells at the floorplan
==========================================

These runs add the spare cells of release 1.4 to the 1.3 netlist and take the block through
placement, with the floorplan and scan checks, the scan shift and reset simulations and a short
sign-off on the placed database. They started from a copy of the 1.3 release build, so synthesis
was not run again, and ``make place NUM_THREADS=4`` reran the floorplan, grid and placement stages.

Spare cells from the flow
-------------------------

``flow/spares.tcl`` runs in the floorplan stage after the macros and pins and places 41 clusters of
20 cells, 820 cells and 12,572 um2 in all. Each cluster sits on row sites with the rows'
orientation and is fixed before global placement (the specification's section Spare cells gives the
places and connections). Its log names the reset that each domain's spare flops take:

.. code-block:: text

   spare cells: clk_core reset core_rst_n from _59977_ (sg13g2_o21ai_1) on rst_core_n, test_mode, 524 flops
   spare cells: pclk reset apb_rst_n from _59983_ (sg13g2_mux2_1) on presetn, test_mode, 423 flops
   spare cells: 41 clusters of 20 cells and 306.6 um2, 820 cells and 12572 um2 in all

The first grid stage left 697 spare cells without supplies. ``global_connect`` skips every
dont_touch instance (``ODB-0383``), and ``pdngen`` then only warned (``PDN-0189 Supply pin
spare_00_buf_0/VDD is not connected to any net``). The grid stage now frees the dont_touch cells
for the global connection and sets the attribute again afterwards, and the floorplan check fails a
spare cell whose supply pin has no net. Tie repair left the spare tie nets whole, because their
cells and nets are dont_touch. It inserted 3,598 ``tiehi`` and 820 ``tielo`` cells, as many as
in 1.3.

Spare gate held by a flop
-------------------------

In the first build (commit 55aa6b4) each spare gate's GATE pin was tied low. Sign-off's early run
on the placed database failed:

.. code-block:: text

   FAIL  constrained  23 of 26 items passed, 43 s
           fail endpoints/shift: 43 endpoints are unconstrained: cfg0[102]$_DFF_PN0_/SCD, ...

Every listed endpoint is the scan data pin behind a spare flop. The timer evaluates the gate's
output as a constant 0 whenever GATE is tied low, even in shift mode where SCE is 1 and the cell's
statetable opens the gate:

.. code-block:: text

   spare_13_slgcp_0/GATE net spare_13_tie_low_1 value 0
   spare_13_slgcp_0/SCE net net12882 value 1
   spare_13_slgcp_0/GCLK net spare_13_gclk value 0

The spare flops therefore had no clock in any mode, and the shift paths out of them, hold included,
went untimed. In commit 9b52919 the cluster's first spare flop, which the reset clears and whose D
is tied low, holds GATE instead. The gate is still closed after reset, and the timer now sees the
clock through it in every mode. The early run then passed:

.. code-block:: text

   PASS  constrained  26 of 26 items passed, 42 s

Placement
---------

.. table:: Placement of the 1.3 netlist with and without spare cells (func mode, slow corner)

   ===================================  ==================  ==================  ==================
   Figure                               1.3 release build   55aa6b4             9b52919
   ===================================  ==================  ==================  ==================
   Utilisation at the floorplan         53.39%              54.02%              54.02%
   Utilisation after placement          54.89%              55.55%              55.54%
   Standard cells after placement       40,996              41,896              41,880
   Setup WNS at placement               +0.360 ns           +0.362 ns           +0.327 ns
   Setup WNS at global route            +0.360 ns           +0.360 ns           +0.364 ns
   Capture mode, presetn to RESET_B     +0.466 ns           -0.164 ns           +0.517 ns
   Global route usage, overflow         21.49%, 0           not kept            21.67%, 0
   ===================================  ==================  ==================  ==================

The worst path at placement moved from the SRAM read of source 0 (+0.360 ns) to the fanout tree
of ``step_slot`` (+0.327 ns), and at global route the figure is unchanged. In the 55aa6b4 build the
buffer tree that placement built for apb_rst_n came out nine buffers deep instead of seven, and the
5 ns bound from presetn missed by 0.164 ns in capture mode. The next build was back at +0.517 ns
with the same spare cells on that net, so the depth follows placement, not the two spare flops.
The flow repairs only the func mode, so nothing repairs this bound if it comes out short.

Checks
------

``make flow-ci`` passed on 9b52919. The floorplan check reported:

.. code-block:: text

   PASS chains: 8 chains (6 of clk_core at 626 to 627, 2 of pclk at 414 to 415 flops), one clock domain each, none ending on a synchroniser, 4590 flops in all
   PASS spares: 41 clusters, 820 cells, 12572 um2 (...), every cluster complete, fixed and on its supplies, every data input tied and every gate held by a flop in its cluster, every flop on scan_en, its domain's synchronised reset and a chain
     farthest register from its nearest spare cluster: 237.36 um (u_src0.coef_captured_b\[63\]$_DFF_P_, cluster 17)
   PASS capture: every DOUT capture flop within 25.41 um of its macro pin (at most 50.0 um)

Its self-test also removes ``spare_00_xor2_0`` and sees ``cluster 00 holds 0 sg13g2_xor2_1, 1
wanted``. The scan shift simulation shifted through all 4,590 flops of the placed netlist, and the
four-state reset simulation passed on the RTL and on the placed netlist (``--scan-out-chained``).

``signoff run signoff/wme.toml --only structure,equiv,rtl,constrained,crossings,gatesim,electrical
-D stage=5_place`` on the placed database of 9b52919 gave:

.. table:: Sign-off checks on the placed database with spare cells

   ===========  =======  ==================================================================
   Check        Verdict  What it said
   ===========  =======  ==================================================================
   structure    pass     no finding, so no spare cell needs an allow entry
   equiv        pass     4,508 registers proved, the spare flops reach no compared point
   rtl          pass     4,530 registers proved, with scan_en held at 0
   crossings    pass     the 11 schemes of 1.3, the test-mode resets now reaching the 82
                         spare flops too (1,037 crossings, 955 in 1.3)
   gatesim      pass     every run on the synthesized and the placed netlist
   constrained  error    extraction found no routed net; the early run passes it
   electrical   error    extraction found no routed net; not judged before routing
   ===========  =======  ==================================================================

No check needed an entry naming the spare cells, so they stay flow-created and no RTL wrapper is
needed. The slack, clocks, electrical and whole constrained checks judge them only on a routed
database, which these runs did not build. The tree stage's handling of the spare gates, and the
spares' share of power, were not measured here.
