# Waveform math engine (wme)

The waveform math engine is the oscilloscope ASIC block that aligns, resamples, combines and filters
two sample streams. Two math slots run interleaved cycle by cycle. For each slot, each of the two
12-bit source streams is deskewed by up to 127 samples and resampled by a polyphase fractional-delay
interpolator (TAPS = 5 taps, 256 phases) stepped at rate ratio 1, 2 or 4. The slot then forms the
sum, difference or product with gain and offset, or takes source 0 alone, and a biquad IIR section
filters the result. One 16-bit math sample leaves every cycle at full load, with the same latency
for every setting. The block is one flat level, `wme`, on IHP SG13G2 under the long-life grade
(aging derate, lower transition limits, clock trunks on Metal4 and Metal5 at double width and
spacing), with six SRAM macros and 33,081 logic cells in the synthesized netlist.

This is release 1.8, release 1.6 with an antenna diode at every SRAM pin that logic drives and
beside every gate that an SRAM output drives, as release 1.7 brought them, and with each SRAM clock
timed with the diodes at its clock pins, so that every SRAM clock leads its capture flops by 0.3 to
0.5 ns as planned. Function, register map, ID (version 0x02), 18-cycle latency, clock gating, spare
cells, die, macros and pins are those of 1.6. Sign-off passes (`SIGNOFF PASS wme: 29 passed`) with
setup at +0.417 ns in func mode and +0.327 ns in capture and shift mode (the reset tree from
`presetn`), over the plan's release bar of +0.2 ns, and every script of the project passes. Open are both power bars of release 1.4
and the antenna check on the GDS, which the project's own script judges in place of sign-off (see
What is closed and what is open).

![Routed layout](runs/wme_1_8_route.png)

Routed layout of release 1.8 (the release run of commit 3f3d894): source 0's coefficient macros
along the south edge, source 1's along the north edge under the pin channel, the two delay macros
back to back at the west end, 20 um in from the core edge, and the logic in the middle band.
Metal4 is drawn green and Metal5 red. The die is 1,752.48 x 1,179.36 um. The clock trunks alone
are in `runs/wme_1_8_trunks.png`, the crossing of the ready path in `runs/wme_1_4_ready_path.png`
(release run of 34fa8d8), and the pictures of releases 1.0 to 1.7 in `runs/wme_route.png`,
`runs/wme_eco1_route.png` and `runs/wme_1_2_route.png` to `runs/wme_1_7_route.png`.

## Release 1.8

The tree stage puts an antenna diode in front of each SRAM clock pin and beside each register clock
pin of a trunk net right after it builds the trees (`flow/diodes.tcl`), so that every buffer size,
the free branches' balance and each SRAM lead are timed with their load. The route stage finds the
clock-pin diodes in place and puts the others in front of the SRAM inputs and beside the gates that
SRAM outputs drive, as in 1.7. After the tree stage only the router's own antenna repair adds a
diode to a clock net (five in the release build, none on an SRAM clock net). The ECO stage's held
routes lift a long low-metal run to a higher layer by a jumper at global route, as the metal-only
change stage's do. `make clock-report` keeps its report when it finds a miss, and fails on it
(*Waveform math engine specification*, sections Memories and Clock, and `runs/16_release_1_8.rst`).

`make signoff NUM_THREADS=4 SIGNOFF_JOBS=10 SIGNOFF_ARGS=--record` on commit 3f3d894 signed the
block off with `SIGNOFF PASS wme: 29 passed`, setup +0.327 ns, hold +0.044 ns, 8.133 mW on the
whole workload run and 93.308 mW in the sustained window. Its stages up to the route stage had
been built in the same folder, from an empty folder, at 5b5557d and 02dd463, whose inputs to those
stages equal 3f3d894's. The clock report gave SRAM leads of 0.368 to 0.427 ns at the slow corner
(1.7: 0.291 to 0.433 ns), and the scan shift and four-state reset simulations, clock-trunk
compliance (161 trunk nets), the summary, the hand-off read-backs, the abstract comparison with
release 1.1 and the antenna check on the GDS (no ratio over 200) passed. Release 1.8 is named by the
build commit 3f3d894. The commits after it change records and documents only.

## What release 1.7 added

Release 1.7 (build commit 6d7eb58, records commit 9b3c987) put the antenna diodes at the SRAM
pins, because the SRAM views state only part of the metal and gate area behind each pin. Measured
on the GDS with the metal and gates inside the macros, and with a diode counted only from the metal
that joins it to the gate, the 1.6 route to `u_src0.u_delay.u_macro/A_ADDR[6]` reached a ratio of
262 on Metal4 against 200. `make antenna-gds` runs the kit's antenna deck, made stricter at run
time, on the final GDS. Release 1.7 signed off with `SIGNOFF PASS wme: 29 passed`, setup
+0.358 ns, 8.092 mW on the whole run and 93.274 mW in the window, but its diodes at the SRAM clock
pins took the lead of source 0's delay macro to 0.291 ns (`runs/15_release_1_7.rst`).

## What release 1.6 added

Release 1.5 took the source ports through the count-off of its owed-sample counts into the count
flops, and its setup fell from the +0.429 ns of 1.4 to +0.133 ns, under the plan's release bar of
+0.2 ns. Release 1.6 mends the cause and three flow faults that the builds showed
(`runs/14_release_1_6.rst`):

* Slot control. Each source registers its tagged transfer, and an owed count is taken off in the
  slot's turn after the transfer, still before the slot's next transfer. The four accept results of
  each source are kept as nets, so the start and slot bits only select one. The formal check
  `slot_ctrl_1_5` proves the slot control equal to 1.5's at every port from reset, the clears that
  make a count included (*Waveform math engine specification*, section Turns and holding
  registers).
* Tree stage. The input ports' nets and their port buffers' outputs are kept out of its hold
  repair, as they already were at global route; it had put a 0.666 ns delay on `src0_start` itself.
* ECO stage. Before its repairs it takes out hold cells on paths with less than 0.5 ns of setup
  slack that hold no longer needs at either corner (five, among them a 0.711 ns delay on source 0's
  accept), its setup repair works to 0.25 ns, and a gate output over its slew limit on the
  extracted wires gets a buffer beside it.

`make signoff NUM_THREADS=4 SIGNOFF_JOBS=12 SIGNOFF_ARGS=--record` on commit 6269f06, in a worktree
outside the project's folder whose stages up to the route stage had been built at d8ea50d with the
same inputs, redid the ECO, final and GDS stages and signed the block off with `SIGNOFF PASS wme: 28
passed`, setup +0.375 ns (capture and shift, the reset tree from `presetn`; +0.445 ns in func mode),
hold +0.039 ns and 8.078 mW on the whole workload run. The project's scripts passed: the scan shift
and four-state reset simulations on the final netlist, clock-trunk compliance (161 trunk nets), the
clock report with each SRAM's lead, the summary, the hand-off views read back by their tools and the
abstract comparison with release 1.1. The sustained window's configuration gave 93.236 mW against
its goal of 93.03 mW, which `tb/pending` lists, so it reads `SIGNOFF PARTIAL wme_window: 2 passed; open: goals`, and the target
ended with exit 0. Release 1.6 is named by the build commit
6269f06; the commits after it change records, documents and the path-reading target `make
port-paths` only.

## What release 1.5 added

Release 1.5 (build commit 280b695, records commit a96ff39) mends the slot control of release 1.4.
When a slot was applied again after one source had sent the first sample of its record and the
other had not, the late source still sent that older first sample, since the reader keeps every
sample until it is transferred, and the waiting slot took it as the start of the new record. The
clear that ends an apply now counts the first samples that a late source still owes the slot, up
to three a source, and a tagged sample that arrives while its source's count is not zero is
dropped and counted off, whatever the slot's mode (*Waveform math engine specification*, sections
Start tags and Slot modes). The reader drops a record that neither source has started
(*Waveform math engine interface*, section The reader). The testbench is no longer locked. Its
apply run has seven sequences of a source that falls one or two records behind, in both slots,
and fails on the slot control of 1.4. The locked workload stimulus and the run named workload are
unchanged, so the power figures keep their meaning. Release 1.5 signed off with `SIGNOFF PASS wme:
28 passed`, setup +0.133 ns, 8.132 mW on the whole run and 93.16 mW in the window
(`runs/13_release_1_5.rst`).

## What release 1.4 added

Release 1.4 (build commit 3f7d9a5, records commit 56535e8) signed off with `SIGNOFF PASS wme: 28
passed` and `--release` 30 passed, and met both of its power bars (8.0598 and 93.00 mW). Its
additions stay in 1.6. What changed from 1.3, each with its figures in the run records `runs/12_release_1_4.rst`,
`runs/12_spare_cells.rst`, `runs/12_ready_path.rst` and `runs/11a_window_drop.rst`:

* Spare cells. The floorplan stage places 41 clusters of 20 cells (two scan flops behind a spare
  clock gate, a mux2, two each of nand2, nor2 and inv_2, an a21oi, an o21ai, an xor2, a buf_4, two
  antenna diodes and four tie cells) by query from the core and macro boxes: by each macro's
  outputs, at the east output column, under the north gap on pclk, and on a 200 um grid, 820 cells
  and 12,572 um2 in all. The spare flops and gates are scan cells on `scan_en` and their domain's
  synchronised reset, stitched into the chains, and each gate is held closed by its cluster's
  first spare flop (*Waveform math engine specification*, section Spare cells).
* Metal-only change stage. `make metal-change` applies a committed list of pin changes to a final
  database, refuses a list that names a spare in use, a cell outside the spares or a trunk net,
  routes the changed nets and those over their pins with every other wire held, and writes new
  views. The final route keeps Metal2 off every open spare output's pin column. A trial on a copy of
  the release database (a spare buffer and a spare inverter pair into two APB nets) gave
  `SIGNOFF PASS wme_metal_trial: 29 passed` with the base layers, logic and clock tree frozen.
* Ready path. The delay macros stand 20.16 um east of the core edge, each source's accept gates,
  ready selects and ready flops sit at its own pins, and the four cross-source nets run down the
  channel west of the macros. Setup rose from +0.099 to +0.429 ns.
* Clock tree. A clock gate of seven registers or fewer drives one leaf buffer and hangs one buffer
  deeper, so the pclk port registers lie 0.149 ns from their mean (0.338 in 1.3). Spare gates
  stay where the floorplan put them and hang where the design's gates hang. Every tree buffer is
  sized to the same slew targets at every level, which took the clock buffers from 2.00 mW in the
  first release run to 1.93 mW on the whole workload run.
* Hold repair at global route. Each input port's net and its port buffer's output are kept out of
  the hold repair, so a hold delay goes after the first gates, on the branch that needs it, instead
  of slowing every path from the port. The repair's margin is 0.06 ns, down from 0.08, which
  sign-off showed to be more than needed, and the hold cells fell from 816 to 652.
* SRAM clock lead. A second buffer goes in front of an SRAM's clock buffer while the lead is within
  0.05 ns of the plan's window top, since routing added 0.03 ns to one lead.
* Static drop in the sustained window. `signoff/wme_window.toml` states the block grid's 1% share
  and `make signoff` runs it. The chip's TopVia2 array spacing was derived again at the window's
  power, and 600 um stands.

## Earlier releases

Releases 1.0 (build commit ee9a9b7, records commit 256a1bf) and 1.1 (build commit cf425b7, records
commit 0a6a34e), both at 135 MHz, and releases 1.2 (build commit 3c6130c, records commit fc3c591)
and 1.3 (build commit 70aea3b, records commit ecb0de6) at 150 MHz keep their figures in
`runs/08_release_1_0.rst` to `runs/11_release_1_3.rst`, and release 1.4 (build commit 3f7d9a5,
records commit 56535e8) in `runs/12_release_1_4.rst`, and release 1.5 (build commit 280b695,
records commit a96ff39) in `runs/13_release_1_5.rst`, release 1.6 (build commit 6269f06,
records commit 9f9b391) in `runs/14_release_1_6.rst`, and release 1.7 (build commit 6d7eb58,
records commit 9b3c987) in `runs/15_release_1_7.rst`. `make release-1.0` to `make release-1.5`
each check out a records commit as a worktree under `build/release/` and run its own
`make signoff`; the 1.1 target rebuilds 1.0 and then the ECO on it. `make release-1.4` and
`make release-1.5` have not been run.
`make release-1.3 NUM_THREADS=4 SIGNOFF_JOBS=4` ran once on a fresh clone of commit 5b02b40 and
ended with `SIGNOFF PASS wme: 29 passed` after 55 minutes, all 15 figures of release 1.3's
`runs/signoff.csv` equal and every project script passing. `make release-1.2` ran once in release
1.3 and `make release-1.1` in release 1.2, each with its figures equal to its record, and
`make release-1.0` has not been run, since the 1.1 target rebuilds 1.0 too.

## Targets and results

The figures come from `make signoff` on commit 3f3d894 (the run record *Release 1.8: SRAM clock
leads with the antenna diodes* in `runs/16_release_1_8.rst`, `runs/signoff.csv`, and the clock
report of its final database). The formal checks are those of `make formal` on commit 974db2f,
whose RTL and checks are those of 1.6 to 1.8. Timing is at the slow corner (1.08 V, 125 C) with
the 1.113 aging derate and OCV for setup, and at every corner for hold, on sign-off's own
extraction. The one-page summary of derated timing and trunk compliance is `doc/summary.rst`,
generated in that run.

| Target | Limit | Release 1.8 (3f3d894) | Status |
|---|---|---|---|
| Power, whole workload run (sign-off's, func, typical corner) | at most 15 mW; release bar 1.3's 7.76 mW plus 0.3 mW for the spares (8.06 mW) | 8.133 mW (1.7: 8.092, 1.6: 8.078, 1.5: 8.132, 1.4: 8.060) | 15 mW met; release bar missed by 0.073 mW, listed |
| Power, sustained window (`signoff/wme_window.toml`) | 1.3's 92.73 mW plus 0.3 mW (93.03 mW) | 93.308 mW (1.7: 93.274, 1.6: 93.236, 1.5: 93.16, 1.4: 93.00) | missed by 0.28 mW, listed |
| Throughput at full load | 100% | 100% | met |
| Latency, completing transfer to output | at most 22 cycles | 18 cycles at every rate, operation and filter setting | met |
| clk_core 150 MHz setup, func and capture | slack at least 0; release bar +0.2 ns | +0.417 ns func (`src0_start` to a holding-register flag), +0.327 ns capture (recovery of the reset tree from `presetn`); 1.7: +0.358 both | met |
| Setup, shift mode (20 MHz) | slack at least 0 | +0.327 ns, the same recovery (1.7: +0.473) | met |
| Hold, every mode and corner | slack at least 0 | +0.044 ns (shift mode, fast corner; func +0.049; 1.7: +0.038) | met |
| Transition 1.0 ns data, 0.5 ns clock, Liberty limits, fanout 8 | no miss | none | met |
| Port budgets, skew at port registers | limits file; release bar about 0.15 ns on pclk | 0.134 ns pclk (1.7: 0.138), 0.158 ns clk_core (1.7: 0.234), sign-off bars 0.6 and 0.5 ns | met |
| Clock-pin slew at the typical corner | at most 150 ps | 124 ps | met |
| Routing, router's rules | no marker | none | met |
| DRC, KLayout deck of the kit | no marker | none | met |
| LVS, sign-off's antenna check (SRAMs read from their views) | clean | clean | met |
| Antenna on the GDS with the SRAMs' own metal (`make antenna-gds`) | ratio 200 (up to 220 may stand) | no ratio over 200 | met by the project's check; open as a tool row, since sign-off does not judge it |
| Static IR drop, VDD and VSS | 2%, of which 1% for the block's grid | 0.086% (1.035 mV) at the whole-run power, 0.165% (1.98 mV) in the sustained window (grid fed over all its TopMetal1 straps) | met, with the assumption below |
| Clock trunks on Metal4/Metal5, double width and spacing, 0.42 um to other nets | every trunk net | 161 trunk nets, nearest other net 0.430 um | met |
| Die, macros and pins equal to releases 1.1 to 1.7 | abstract comparison | same die, 159 pins, 215 pin shapes (`make lef-compare`) | met |
| Die area | at most 2,066,805 um2 | 2,066,805 um2 (1,752.48 x 1,179.36 um) | met |
| Cells | planned 31,000; synthesized logic cells at most 1.5 times that (46,500) | 33,081 logic cells (37,504 synthesized with buffers and ties), 820 spare cells | met |
| Outline, starting utilisation | 52% and 1.5:1 at the RTL freeze of 1.0 | frozen core 1,732.32 x 1,156.68 um; 54.10% with the spares on it | outline met; see below |
| Scan | eight chains, one clock domain each | six clk_core chains of 628 or 629 flops, two pclk chains of 414 and 415, spare flops included; all shift | met |
| Coverage | 90% of lines and branches | 100% and 100% | met |
| Mutants | 26 of 30, 14 of 20 control | 29 of 30, 18 of 20 | met |
| Formal checks (`make formal`) | each passes and rejects its planted fault | 11 checks pass, 13 planted faults caught | met |
| Spare cells (plan) | about 40 clusters, about 840 cells, about 200 um apart | 41 clusters, 820 cells, 12,572 um2; farthest register 237 um from a cluster (placement of 1.4) | met |
| Spare flops' mean arrival (plan) | within 0.05 ns of the gated mean | 0.41 ns early (0.983 against 1.391 ns) | missed, chosen for power (see below) |
| Metal-only change trial | SIGNOFF PASS with frozen base layers, pins, outline and clock tree | not repeated since 1.4: `SIGNOFF PASS wme_metal_trial: 29 passed`, 17 nets routed again | not run |
| clk_core flops below a gate (plan) | about nine in ten | 3,564 of 3,692 (96.5%) | met |
| Gated and free mean arrival (plan) | equal | 1.391 and 1.395 ns (1.7: 1.397 and 1.507 ns) | met within 0.004 ns |
| clk_core insertion at the slow corner (plan) | about 1.3 ns | 1.382 ns, register skew 0.637 ns with the spare flops (sign-off) | 0.08 ns above, recorded (one slew target at every level) |
| Each SRAM clock ahead of its capture flops (plan) | 0.3 to 0.5 ns | 0.368 to 0.427 ns (1.7: 0.291 to 0.433 ns) | met |

## What is closed and what is open

Closed: the SRAM clock leads with the antenna diodes at the SRAM clock pins, and the build of
release 1.8 to GDS, with the whole sign-off in every mode and corner (`SIGNOFF PASS wme: 29
passed`), setup +0.327 ns against the plan's release bar of +0.2 ns, every SRAM clock lead within
0.3 to 0.5 ns, the scan shift and four-state simulations, clock-trunk compliance, the one-page
summary, the hand-off views read back by their tools, the abstract comparison with release 1.1,
and the antenna check on the GDS (the run record *Release 1.8: SRAM clock leads with the antenna
diodes*). The diodes of 1.7 and the mends of 1.5 and 1.6, their tests and documents stand as they
were.

Open, each a row of `tb/pending` with its figure:

* The two power bars of release 1.4. The whole workload run takes 8.133 mW against the bar of
  8.06 mW (1.3's 7.76 mW plus 0.3 mW for the spares), within the specification's 15 mW, and the
  sustained window 93.308 mW against 93.03 mW. Release 1.7 took 8.092 and 93.274 mW, and the 1.4
  builds already spread from 8.03 to 8.13 mW on the whole run. No power work was done.
* The antenna rule on the GDS, with the SRAMs' own metal and gates, as a `tool:` row: sign-off's
  antenna check reads an SRAM only from its view and does not judge it. `make antenna-gds` stands
  in and found no ratio over 200 on the release GDS. Its self-test rejects a planted ratio of 262, but the
  stricter deck was not run on the 1.6 GDS here.

Weaknesses, listed rather than counted as misses:

* A source may hold at most three started records of a slot ahead of the newest, because each
  count stops at three. The reader duties state the limit. Sign-off's mutant 90 (the stop at three
  held open) changes the design only beyond it, so it survives.
* The formal comparison of the slot control with release 1.2 leaves out the clears that make a
  count. The comparison with release 1.5 includes them, so the counts of 1.6 equal those of 1.5,
  but no formal check judges the counts against the specification. They rest on the bench's apply
  run, and the comparison with 1.5 lets a clear come only from the fourth cycle of its stop, as the
  core control's drain makes it.
* Hold is +0.044 ns in shift mode at the fast corner. The flow's own hold margin is 0.05 to 0.06 ns
  on its estimates, and sign-off's bar of 0 is met.
* The spare flops arrive 0.41 ns ahead of the gated registers (0.983 against 1.391 ns), against the
  plan's 0.05 ns, because their gates hang on the feed buffers and drive them directly. A change
  that uses them is timed on its own database, where this shows like any other skew.
* After the tree stage the router's own antenna repair can still put a diode on a clock net. The
  release build has five such diodes, four on trunk nets and one on a leaf net, none on an SRAM
  clock net. Their load is measured by sign-off and the clock report, but no stage sizes the tree
  for it.
* The ECO stage's antenna repair by spare diode ran on the database of 33fe9e0 and in the ECO of
  d8ea50d (two diodes, 30 and 224 um from their loads). Its jumpers ran in the release build of 1.8,
  where one jumper mended the only miss. The metal-only change trial of 1.4 was not repeated on 1.5
  to 1.8.
* The ECO stage's removal of unneeded hold cells and its buffer beside a gate output over its slew
  limit ran on the routed databases of d8ea50d, 6d7eb58 and 3f3d894, in the release runs.
* The formal data checks are k-induction proofs with hand-written register lemmas, and one planted
  fault (a write pointer gate without the clear) is caught only by an induction step, not by a trace
  from reset. A reset in mid-traffic is not covered by them.
* The outline is the one frozen at the RTL freeze of 1.0, so the netlist starts at 54% on it
  (design review case G4).
* The timing ECO stage's setup repair on a routed database is limited to sizing and pin swaps
  (rebuffering stops with RSZ-0074), and the resizer refuses to remove a delay cell (RSZ-0097), so
  the stage joins a removed cell's loads to its input net by odb.
* The route stage puts back trunk wiring that the antenna repair after detailed routing destroys.
  Sign-off's DRC, LVS and routing checks passed on the result, but the cause inside the global
  router's repair is not known.
* The testbench simulates clk_core at 6.668 ns, since its half period is rounded to whole
  picoseconds.
* Three mutants survive. Mutant 31 (the decode of `table_capture`) only opens the table read data
  register in more cycles, which still hold the row just read. Mutant 93 (the table channel's done
  level) changes nothing at the ports at the specified 150 and 50 MHz. Mutant 90 is the count's
  stop above.
* The bound of the PSLVERR window after a core reset (eighth pclk edge at the latest, with a
  synchroniser resolving late) cannot be simulated and is untested.
* For operation 3, math_overflow keeps the output rounding's saturation flag as for every other
  operation. The interface says so and the testbench checks it, but it is our reading of the
  statement that introduced operation 3.

## Assumptions at the chip

The static drop is computed with each supply net fed over the whole length of all its TopMetal1
straps. It holds only if the chip lands a TopVia2 array of at least two cuts from its TopMetal2
straps on every TopMetal1 strap of the block, at most 600 um apart along each strap and no more than
300 um from a strap end, as derived in the specification's power grid section and stated in the
integration notes.

The block carries no metal fill. The chip's fill covers it, so the density rules are not run on
the block: they judge windows of the finished die, and the block alone would fail them by
construction. No IR or density check of the project's own stands in for either.

## Building and testing

Tools: the `signoff` command installed on the machine is the project's sign-off and is required,
with OpenROAD, Yosys (with read_slang), SymbiYosys with yosys-smtbmc and Yices, Verilator, Icarus
Verilog 13, KLayout's Python module, Python 3 with pytest, and the IHP SG13G2 PDK under
`$PDK_ROOT`.

The test command:

    signoff run signoff/wme.toml --only lock,design,bench,mutants,coverage

`bash .ci/run` runs it with the model's self-test, the formal checks (`make formal`), then the flow
through placement with its checks (`make flow-ci`: floorplan and scan targets, scan shift
simulation, four-state reset simulation, each with a self-test on a broken input) and
`signoff run --early` on the placed database, and the antenna check's self-test. A clean clone of
commit 3f3d894 passed it in 27 minutes with an empty HOME.

`make signoff` rebuilds the block to GDS, runs the whole sign-off and the project's own scripts
(scan shift and four-state simulations on the final netlist, clock-trunk compliance, clock figures
with each SRAM's lead, each with its self-test), writes the one-page summary and the hand-off views
with `make handoff`, each read back by the tool that consumes it, compares the abstract with
release 1.1's, runs `make antenna-gds` (the kit's antenna deck, made stricter, on the final GDS with
its macros, and its self-test `make antenna-gds-bad`) and runs `make signoff-window`. Single stages: `make synth`, `floorplan`, `pdn`, `place`, `cts`, `route`, `eco`,
`final`, `gds`. `make placed-paths` reads the paths that gating puts at risk on the tree stage's
database, and `make port-paths PATHS_STAGE=STAGE` the setup paths from the source ports on one
stage's database. `make signoff-window` measures the sustained window's power and static drop on the final
database (`WINDOW_BUILD=FOLDER` for another build). `make eco-test` runs the ECO stage with test
margins on a copy of the routed database, and `make clock-images` draws the layout pictures.
`make metal-change` applies the list `METAL_CHANGE_LIST` (by default the trial's,
`tests/cases/metal_change_trial.txt`) to `METAL_CHANGE_START` in `build/wme_metal`, and
`make metal-change-bad` must see the stage refuse every line of a bad list; sign-off then judges
the result with `signoff/wme_metal_trial.toml`. `make release-1.0` to `make release-1.5` rebuild
the earlier releases from their commits.
