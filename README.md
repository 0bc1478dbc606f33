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

This is release 1.3, which gates the datapath's clocks for power at the 150 MHz grade of release
1.2 (clk_core at 6.667 ns). It has the same function, register map, ID (version 0x02), 18-cycle
latency, die, macros and pins as 1.2, so the chip can put it in place of 1.2 with new timing and
power views.

![Routed layout](runs/wme_1_3_route.png)

Routed layout of release 1.3 (the release run of commit 70aea3b): source 0's coefficient macros
along the south edge, source 1's along the north edge under the pin channel, the two delay macros
back to back at the west end, and the logic in the middle band. Metal4 is drawn green and Metal5
red. The die is 1,752.48 x 1,179.36 um. The clock trunks alone are in `runs/wme_1_3_trunks.png`,
and the pictures of releases 1.0, 1.1 and 1.2 in `runs/wme_route.png`, `runs/wme_eco1_route.png`
and `runs/wme_1_2_route.png`.

## Release 1.3

`make signoff NUM_THREADS=4 SIGNOFF_JOBS=8 SIGNOFF_ARGS=--record` on a fresh clone of commit
70aea3b with an empty build folder rebuilt the block from synthesis to GDS, signed it off with
`SIGNOFF PASS wme: 28 passed` and ran every script of the project's own, all passing, in 54
minutes. That clone lay outside the project's folder, where the lock check does not apply.
`signoff run signoff/wme.toml --release` from the project's folder, on the same build and with the
release bars, gave `SIGNOFF PASS wme: 30 passed`, the lock and the record check included. Release
1.3 is named by the build commit 70aea3b. The commits after it up to the records commit ecb0de6
change only records and documents, so a checkout of any of them rebuilds the same views and
figures.

What changed from 1.2, each with its figures in the run record `runs/11_release_1_3.rst`:

* RTL. Every register group of the datapath hangs on a clock gate that opens only when the stage
  before holds a valid step, with its enable straight from a flop or through at most two gates
  (*Waveform math engine specification*, section Clock gating). The registers that the table path
  shares open on a table access too, the macro enable flops stay on the free clock, and the per-slot
  phase, pointers and fill counts open on the slot's step or clear. 96.6% of the clk_core flops now
  sit below a gate (35% in 1.2). Function, latency and every port are unchanged.
* Clock tree. Gates of more than 64 registers are split into clones at the centre of their parts
  (82 clk_core gates, 64 registers at most), every gate drives four to eight leaf buffers, every
  clock buffer is sized for its load, and the free registers hang on a branch one buffer deeper so
  that gated and free registers arrive together. The clock report checks each SRAM's lead on the
  extracted final database.
* Route estimate. The global-route estimate had no wire resistance (a second `set_layer_rc` call
  cleared it) and the kit's layer values. Its layer RC is now fitted to the extracted 1.2 database,
  and it read +0.029 ns against +0.140 ns extracted on the first full build of 1.3, where 1.2's read
  -0.099 against +0.210 ns.
* Formal checks. `make formal`, run by CI, compares the RTL with that of release 1.2 unit by unit,
  the slot control before and after its 1.2 rework, and the biquad's nine early selects, and it
  must catch twelve planted faults.
* Power in the sustained window is measured by a second sign-off configuration,
  `signoff/wme_window.toml`, over the testbench's throughput window.

## Earlier releases

Releases 1.0 (build commit ee9a9b7, records commit 256a1bf) and 1.1 (build commit cf425b7, records
commit 0a6a34e), both at 135 MHz, and release 1.2 at 150 MHz (build commit 3c6130c, records commit
fc3c591) keep their figures in `runs/08_release_1_0.rst`, `runs/09_release_1_1.rst` and
`runs/10_release_1_2.rst`. `make release-1.0`, `make release-1.1` and `make release-1.2` each check
out a records commit as a worktree under `build/release/` and run its own `make signoff`; the 1.1
target rebuilds 1.0 and then the ECO on it. `make release-1.2 NUM_THREADS=4 SIGNOFF_JOBS=4` ran
once on a fresh clone of commit 4e28f53 and ended with `SIGNOFF PASS wme: 29 passed` after 2,817 s,
its record check passing on all 17 figures of release 1.2's `runs/signoff.csv`, every project
script passing and its abstract equal to 1.1's. `make release-1.1` ran once in release 1.2, with
every figure equal to runs/09, and `make release-1.0` has not been run, since the 1.1 target
rebuilds 1.0 too. As recorded for 1.1, the trunk check of the 1.0 database fails there on 12 spacing
misses, which that commit lists as open and which 1.1 mends.

## Targets and results

The figures come from `make signoff` on a fresh clone of commit 70aea3b with an empty build folder
(the run record *Release 1.3: clock gating at the 150 MHz grade* in `runs/11_release_1_3.rst`, and
`runs/signoff.csv`). Timing is at the slow corner (1.08 V, 125 C) with the 1.113 aging derate and
OCV for setup, and at every corner for hold, on sign-off's own extraction. The one-page summary of
derated timing and trunk compliance is `doc/summary.rst`.

| Target | Limit | Release 1.3 (70aea3b) | Status |
|---|---|---|---|
| Power, whole workload run (sign-off's, func, typical corner) | at most 15 mW | 7.76 mW (1.2: 29.9 mW) | met |
| Power, sustained window (`signoff/wme_window.toml`) | no higher than 1.2's 96.73 mW | 92.73 mW | met |
| Throughput at full load | 100% | 100% | met |
| Latency, completing transfer to output | at most 22 cycles | 18 cycles at every rate, operation and filter setting | met |
| clk_core 150 MHz setup, func and capture | slack at least 0 | +0.099 ns | met |
| Setup, shift mode (20 MHz) | slack at least 0 | +1.386 ns | met |
| Hold, every mode and corner | slack at least 0 | +0.089 ns (fast corner) | met |
| Transition 1.0 ns data, 0.5 ns clock, Liberty limits, fanout 8 | no miss | none | met |
| Port budgets, skew at port registers | limits file | met (port skew 0.152 ns clk_core, 0.338 ns pclk) | met |
| Clock-pin slew at the typical corner | at most 150 ps | 125 ps | met |
| Routing, router's rules | no marker | none | met |
| DRC, KLayout deck of the kit | no marker | none | met |
| LVS, antenna | clean | clean | met |
| Static IR drop, VDD and VSS | 2%, of which 1% for the block's grid | 0.081% (0.97 mV) at the whole-run power, 0.102% (1.23 mV) at the sustained window's (grid fed over all its TopMetal1 straps) | met, with the assumption below |
| Clock trunks on Metal4/Metal5, double width and spacing, 0.42 um to other nets | every trunk net | 147 trunk nets, nearest other net 0.430 um (rule 0.42 um) | met |
| Die, macros and pins equal to releases 1.1 and 1.2 | abstract comparison | same die, 159 pins, 215 pin shapes (`make lef-compare`) | met |
| Die area | at most 2,066,805 um2 | 2,066,805 um2 (1,752.48 x 1,179.36 um) | met |
| Cells | ceiling 62,000 | 32,911 logic cells (37,334 synthesized with buffers and ties) | met |
| Outline, starting utilisation | 52% and 1.5:1 at the RTL freeze of 1.0 | frozen core 1,732.32 x 1,156.68 um; 53.39% for the 1.3 netlist on it | outline met; see below |
| Scan | eight chains, one clock domain each | six clk_core chains of 613 or 614 flops, two pclk chains of 413 and 414; all shift | met |
| Coverage | 90% of lines and branches | 100% and 100% | met |
| Mutants | 26 of 30, 14 of 20 control | 29 of 30, 18 of 20 | met |
| Formal checks (`make formal`) | each passes and rejects its planted fault | 10 checks pass, 12 planted faults caught | met |
| clk_core flops below a gate (plan) | about nine in ten | 3,556 of 3,681 (96.6%) | met |
| Registers per gate, gate count (plan) | at most 64, about 60 to 150 | at most 64, 82 clk_core gates (111 with pclk) | met |
| Gated and free mean arrival (plan) | equal | 1.317 and 1.303 ns | met |
| clk_core insertion and skew at the slow corner (plan) | about 1.1 ns | 1.316 ns, skew 0.428 ns | recorded, 0.2 ns over the plan |
| Each SRAM clock ahead of its capture flops (plan) | 0.3 to 0.5 ns | 0.418 to 0.480 ns at the final database (clock report) | met |
| clk_core tree levels, port to register (plan) | at most 6 | 5 gated, 6 free | met |

## What is closed and what is open

Closed: release 1.3 at 150 MHz, from the gated RTL through the locked testbench, coverage and
mutants, the formal comparison with release 1.2, synthesis, scan, the frozen floorplan, the power
grid, placement, the gating tree, trunk-first routing with the keep-out, GDS, the whole sign-off in
every mode and corner with power at most 15 mW, the sustained-window power below 1.2's, the
project's own scripts, the hand-off views read back by their tools, the abstract comparison with
release 1.1, and the rebuild of release 1.2 from its commit. Nothing is open in `tb/pending`, which
holds only the locked row that keeps the testbench of release 1.1 fixed.

Open: nothing that sign-off or the project's scripts judge. Against the plan, which sets no limit
for it, the clk_core insertion is 1.316 ns (about 1.1 ns planned).

Weaknesses, listed rather than counted as misses:

* Setup closes with +0.099 ns, on the path from `src0_slot` to `src1_ready[0]`, against +0.281 ns in
  1.2. The path crosses from source 0's pins to source 1's ready registers on the west edge and
  still carries four buffers (about 1.05 ns) between the accept gate after the port and the case
  selects before the flop. The accept gates were not moved beside their ready flops in this
  release.
* The insertion is 0.1 ns longer than in 1.2. A gate and its leaf buffer take about 0.6 ns where two
  buffers take 0.5, and under the fanout limit no level can be dropped.
* The pclk port registers lie 0.338 ns from their clock's mean, within sign-off's bound of 0.6 ns but
  more than the 0.151 ns of 1.2, because small clock gates drive the APB control registers directly.
* The formal data checks are k-induction proofs with hand-written register lemmas, and one planted
  fault (a write pointer gate without the clear) is caught only by an induction step, not by a trace
  from reset. A reset in mid-traffic is not covered by them.
* The outline is the one frozen at the RTL freeze of 1.0, so the 1.3 netlist starts at 53.39% on it
  (design review case G4).
* The ECO stage's setup repair on a routed database is limited to sizing and pin swaps (rebuffering
  stops with RSZ-0074), and its held route cannot add antenna diodes. It did not run in this release.
* The testbench simulates clk_core at 6.668 ns, since its half period is rounded to whole
  picoseconds.
* Three mutants survive. Mutant 31 (the decode of `table_capture`, new in 1.3) only opens the table
  read data register in more cycles, which still hold the row just read. Mutant 91 (the table
  channel's done level) changes nothing at the ports at the specified 150 and 50 MHz. Mutant 111 (a
  bit of an apply channel's quiet counter) is a new draw in a file that did not change. The testbench
  is locked, so none of them got a better test in this release.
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
`signoff run --early` on the placed database. A clean clone of commit ecb0de6 passed it in 677 s
with HOME unset, 298 s of it in the formal checks.

`make signoff` rebuilds the block to GDS, runs the whole sign-off and the project's own scripts
(scan shift and four-state simulations on the final netlist, clock-trunk compliance, clock figures
with each SRAM's lead, each with its self-test), writes the one-page summary and the hand-off views
with `make handoff`, each read back by the tool that consumes it, and compares the abstract with
release 1.1's. Single stages: `make synth`, `floorplan`, `pdn`, `place`, `cts`, `route`, `eco`,
`final`, `gds`. `make placed-paths` reads the paths that gating puts at risk on the tree stage's
database. `make signoff-window` measures the sustained window's power and static drop on the final
database (`WINDOW_BUILD=FOLDER` for another build). `make eco-test` runs the ECO stage with test
margins on a copy of the routed database, and `make clock-images` draws the layout pictures.
`make release-1.0`, `make release-1.1` and `make release-1.2` rebuild the earlier releases from
their commits.
