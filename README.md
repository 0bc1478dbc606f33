# Waveform math engine (wme)

The waveform math engine is the oscilloscope ASIC block that aligns, resamples, combines and filters
two sample streams. Two math slots run interleaved cycle by cycle. For each slot, each of the two
12-bit source streams is deskewed by up to 127 samples and resampled by a polyphase fractional-delay
interpolator (TAPS = 5 taps, 256 phases) stepped at rate ratio 1, 2 or 4. The slot then forms the
sum, difference or product with gain and offset, or takes source 0 alone, and a biquad IIR section
filters the result. One 16-bit math sample leaves every cycle at full load, with the same latency
for every setting. The block is one flat level, `wme`, on IHP SG13G2 under the long-life grade
(aging derate, lower transition limits, clock trunks on Metal4 and Metal5 at double width and
spacing), with six SRAM macros and 32,911 logic cells in the synthesized netlist.

This is release 1.4, which adds spare cells for metal-only changes to release 1.3 at the 150 MHz
grade (clk_core at 6.667 ns), with the stage that uses them. It has the same function, register
map, ID (version 0x02), 18-cycle latency, clock gating, die, macros and pins as 1.3, so the chip can
put it in place of 1.3 with new timing and power views. It is signed off and meets every target of
the release, the whole workload run's power bar with 0.0002 mW to spare (see What is closed and
what is open).

![Routed layout](runs/wme_1_4_route.png)

Routed layout of release 1.4 (the release run of commit 3f7d9a5): source 0's coefficient macros
along the south edge, source 1's along the north edge under the pin channel, the two delay macros
back to back at the west end, 20 um in from the core edge, and the logic in the middle band.
Metal4 is drawn green and Metal5 red. The die is 1,752.48 x 1,179.36 um. The clock trunks alone
are in `runs/wme_1_4_trunks.png`, the crossing of the ready path in `runs/wme_1_4_ready_path.png`
(release run of 34fa8d8),
and the pictures of releases 1.0 to 1.3 in `runs/wme_route.png`, `runs/wme_eco1_route.png`,
`runs/wme_1_2_route.png` and `runs/wme_1_3_route.png`.

## Release 1.4

`make signoff NUM_THREADS=4 SIGNOFF_JOBS=8 SIGNOFF_ARGS=--record` on a fresh clone of commit
3f7d9a5 with an empty build folder rebuilt the block from synthesis to GDS in 72 minutes and
signed it off with `SIGNOFF PASS wme: 28 passed`. Every script of the project's own, the hand-off views and the abstract comparison
passed, and the sustained window's power met its goal (93.00 mW against 93.03). The window step
still failed and the target ended with exit 2, because the clone's pending list still held the
window's row, which sign-off refuses once nothing fails under it; the row is removed in the
records. That clone lay outside the project's folder,
where the lock check does not apply. `signoff run signoff/wme.toml --release` from the project's
folder on the same build gave `SIGNOFF PASS wme: 30 passed`, the lock and the record check included. Release 1.4
is named by the build commit 3f7d9a5; the commits after it change records and documents only.
Three earlier runs of the whole build also signed off but missed a bar: 34fa8d8 both power bars
(8.13 mW on the whole run, 93.12 mW in the window), 59b5a9b the window's power by 0.03 mW and the
plan's SRAM clock lead, and 0507309 the plan's SRAM clock lead (`runs/12_release_1_4.rst`).

What changed from 1.3, each with its figures in the run records `runs/12_release_1_4.rst`,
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
`runs/08_release_1_0.rst` to `runs/11_release_1_3.rst`. `make release-1.0` to `make release-1.3`
each check out a records commit as a worktree under `build/release/` and run its own
`make signoff`; the 1.1 target rebuilds 1.0 and then the ECO on it.
`make release-1.3 NUM_THREADS=4 SIGNOFF_JOBS=4` ran once on a fresh clone of commit 5b02b40 and
ended with `SIGNOFF PASS wme: 29 passed` after 55 minutes, all 15 figures of release 1.3's
`runs/signoff.csv` equal and every project script passing. `make release-1.2` ran once in release
1.3 and `make release-1.1` in release 1.2, each with its figures equal to its record, and
`make release-1.0` has not been run, since the 1.1 target rebuilds 1.0 too.

## Targets and results

The figures come from `make signoff` on a fresh clone of commit 3f7d9a5 with an empty build folder
(the run record *Release 1.4: spare cells and the metal-only change stage* in
`runs/12_release_1_4.rst`, and `runs/signoff.csv`). Timing is at the slow corner (1.08 V, 125 C)
with the 1.113 aging derate and OCV for setup, and at every corner for hold, on sign-off's own
extraction. The one-page summary of derated timing and trunk compliance is `doc/summary.rst`.

| Target | Limit | Release 1.4 (3f7d9a5) | Status |
|---|---|---|---|
| Power, whole workload run (sign-off's, func, typical corner) | at most 15 mW; release bar 1.3's 7.76 mW plus 0.3 mW for the spares (8.06 mW) | 8.060 mW | met |
| Power, sustained window (`signoff/wme_window.toml`) | 1.3's 92.73 mW plus 0.3 mW (93.03 mW) | 93.00 mW | met |
| Throughput at full load | 100% | 100% | met |
| Latency, completing transfer to output | at most 22 cycles | 18 cycles at every rate, operation and filter setting | met |
| clk_core 150 MHz setup, func and capture | slack at least 0; release bar +0.2 ns | +0.429 ns (1.3: +0.099) | met |
| Setup, shift mode (20 MHz) | slack at least 0 | +0.582 ns (bounded path delays; 1.3: +0.781) | met |
| Hold, every mode and corner | slack at least 0 | +0.083 ns (fast corner) | met |
| Transition 1.0 ns data, 0.5 ns clock, Liberty limits, fanout 8 | no miss | none | met |
| Port budgets, skew at port registers | limits file; release bar about 0.15 ns on pclk | 0.149 ns pclk (1.3: 0.338), 0.086 ns clk_core | met |
| Clock-pin slew at the typical corner | at most 150 ps | 133 ps | met |
| Routing, router's rules | no marker | none | met |
| DRC, KLayout deck of the kit | no marker | none | met |
| LVS, antenna | clean | clean | met |
| Static IR drop, VDD and VSS | 2%, of which 1% for the block's grid | 0.076% (0.91 mV) at the whole-run power, 0.139% (1.67 mV) in the sustained window (grid fed over all its TopMetal1 straps) | met, with the assumption below |
| Clock trunks on Metal4/Metal5, double width and spacing, 0.42 um to other nets | every trunk net | 159 trunk nets, nearest other net 0.425 um | met |
| Die, macros and pins equal to releases 1.1 to 1.3 | abstract comparison | same die, 159 pins, 215 pin shapes (`make lef-compare`) | met |
| Die area | at most 2,066,805 um2 | 2,066,805 um2 (1,752.48 x 1,179.36 um) | met |
| Cells | planned 31,000; synthesized logic cells at most 1.5 times that (46,500) | 32,911 logic cells (37,334 synthesized with buffers and ties), 820 spare cells | met |
| Outline, starting utilisation | 52% and 1.5:1 at the RTL freeze of 1.0 | frozen core 1,732.32 x 1,156.68 um; 54.02% with the spares on it | outline met; see below |
| Scan | eight chains, one clock domain each | six clk_core chains of 626 or 627 flops, two pclk chains of 414 and 415, spare flops included; all shift | met |
| Coverage | 90% of lines and branches | 100% and 100% | met |
| Mutants | 26 of 30, 14 of 20 control | 29 of 30, 18 of 20 | met |
| Formal checks (`make formal`) | each passes and rejects its planted fault | 10 checks pass, 12 planted faults caught | met |
| Spare cells (plan) | about 40 clusters, about 840 cells, about 200 um apart | 41 clusters, 820 cells, 12,572 um2; farthest register 237 um from a cluster (placement) | met |
| Spare flops' mean arrival (plan) | within 0.05 ns of the gated mean | 0.41 ns early (0.981 against 1.394 ns) | missed, chosen for power (see below) |
| Metal-only change trial | SIGNOFF PASS with frozen base layers, pins, outline and clock tree | `SIGNOFF PASS wme_metal_trial: 29 passed`, 17 nets routed again, no cell added or moved | met |
| clk_core flops below a gate (plan) | about nine in ten | 3,556 of 3,681 (96.6%) | met |
| Gated and free mean arrival (plan) | equal | 1.394 and 1.374 ns | met |
| clk_core insertion and register skew at the slow corner (plan) | about 1.3 ns | 1.384 ns, skew 0.732 ns with the spare flops | 0.08 ns above, recorded (one slew target at every level) |
| Each SRAM clock ahead of its capture flops (plan) | 0.3 to 0.5 ns | 0.370 to 0.425 ns at the final database (clock report) | met |

## What is closed and what is open

Closed: release 1.4 at 150 MHz, from the RTL and locked testbench of 1.3 through the spare cells
at the floorplan, scan with the spare flops in the chains, placement with the ready logic at its
pins, the tree with the spare gates, trunk-first routing with the keep-outs, GDS, the whole
sign-off in every mode and corner, the `--release` run, the project's own scripts, the hand-off
views read back by their tools, the abstract comparison with release 1.1, both power bars of the
release, the static drop in the sustained window, the metal-only change trial with its own sign-off, and the rebuild of release
1.3 from its commit.

Open: no target of release 1.4. `tb/pending` holds only the locked row that keeps the testbench
of release 1.1 fixed. The margins are thin in two places. The whole workload run takes 8.0598 mW
against its bar of 8.06 mW, and the sustained window 93.00 mW against 93.03 mW, 0.27 mW above
1.3, of which the spare gates' clock pins take 0.13 mW. Four builds led there (the run record
*Release 1.4: spare cells and the metal-only change stage*): the spare gates on a branch of their
own (8.35 mW), on the feed buffers with sharper slew targets above the gates (8.13 and 93.12 mW),
with one target at every level and the hold delays off the source inputs (8.04 and 93.06 mW), and
with a smaller hold margin at global route and the SRAM lead fix (8.06 and 93.00 mW).

Weaknesses, listed rather than counted as misses:

* The spare flops arrive 0.41 ns ahead of the gated registers, against the plan's 0.05 ns, because
  their gates hang on the feed buffers and drive them directly. A change that uses them is timed on
  its own database, where this shows like any other skew.
* The worst setup path, from `src0_slot` to `u_slot_ctrl.step_ready`, carries a hold delay cell of
  0.83 ns after its first gates, which the hold repair at global route put there for other
  registers on the same branch.
* The metal-only change stage's antenna repair by jumper or spare diode met no antenna miss in the
  trial, and ran only on a scratch copy with a planted miss. The four ready-path crossing nets are
  dont_touch, so a change that needs one must clear that first.
* The formal data checks are k-induction proofs with hand-written register lemmas, and one planted
  fault (a write pointer gate without the clear) is caught only by an induction step, not by a trace
  from reset. A reset in mid-traffic is not covered by them.
* The outline is the one frozen at the RTL freeze of 1.0, so the 1.4 netlist starts at 54.02% on it
  (design review case G4).
* The timing ECO stage's setup repair on a routed database is limited to sizing and pin swaps
  (rebuffering stops with RSZ-0074), and its held route cannot add antenna diodes. In this release
  it only added a buffer beside one macro pin over its slew limit.
* The route stage puts back trunk wiring that the antenna repair after detailed routing destroys
  (two trunk nets in the release run). Sign-off's DRC, LVS and routing checks passed on the result,
  but the cause inside the global router's repair is not known.
* The testbench simulates clk_core at 6.668 ns, since its half period is rounded to whole
  picoseconds.
* Three mutants survive. Mutant 31 (the decode of `table_capture`) only opens the table read data
  register in more cycles, which still hold the row just read. Mutant 91 (the table channel's done
  level) changes nothing at the ports at the specified 150 and 50 MHz. Mutant 111 (a bit of an
  apply channel's quiet counter) survives as in 1.3. The testbench is locked, so none of them got
  a better test.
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
`signoff run --early` on the placed database. A clean clone of commit 56535e8 passed it in 14 minutes
with an empty HOME.

`make signoff` rebuilds the block to GDS, runs the whole sign-off and the project's own scripts
(scan shift and four-state simulations on the final netlist, clock-trunk compliance, clock figures
with each SRAM's lead, each with its self-test), writes the one-page summary and the hand-off views
with `make handoff`, each read back by the tool that consumes it, compares the abstract with
release 1.1's, and runs `make signoff-window`. Single stages: `make synth`, `floorplan`, `pdn`, `place`, `cts`, `route`, `eco`,
`final`, `gds`. `make placed-paths` reads the paths that gating puts at risk on the tree stage's
database. `make signoff-window` measures the sustained window's power and static drop on the final
database (`WINDOW_BUILD=FOLDER` for another build). `make eco-test` runs the ECO stage with test
margins on a copy of the routed database, and `make clock-images` draws the layout pictures.
`make metal-change` applies the list `METAL_CHANGE_LIST` (by default the trial's,
`tests/cases/metal_change_trial.txt`) to `METAL_CHANGE_START` in `build/wme_metal`, and
`make metal-change-bad` must see the stage refuse every line of a bad list; sign-off then judges
the result with `signoff/wme_metal_trial.toml`. `make release-1.0` to `make release-1.3` rebuild
the earlier releases from their commits.
