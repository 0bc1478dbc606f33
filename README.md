# Waveform math engine (wme)

The waveform math engine is the oscilloscope ASIC block that aligns, resamples, combines and filters
two sample streams. Two math slots run interleaved cycle by cycle. For each slot, each of the two
12-bit source streams is deskewed by up to 127 samples and resampled by a polyphase fractional-delay
interpolator (TAPS = 5 taps, 256 phases) stepped at rate ratio 1, 2 or 4. The slot then forms the
sum, difference or product with gain and offset, or takes source 0 alone, and a biquad IIR section
filters the result. One 16-bit math sample leaves every cycle at full load, with the same latency
for every setting. The block is one flat level, `wme`, on IHP SG13G2 under the long-life grade
(aging derate, lower transition limits, clock trunks on Metal4 and Metal5 at double width and
spacing), with six SRAM macros and 32,831 logic cells in the synthesized netlist.

This is release 1.2, the 150 MHz grade (clk_core at 6.667 ns) of the design of release 1.1, which
runs at 135 MHz. It has the same function, register map, ID (version 0x02), 18-cycle latency, die,
macros and pins, so the chip can put it in place of 1.1 with only its timing views changed.

![Routed layout](runs/wme_1_2_route.png)

Routed layout of release 1.2 (the release run of commit 3c6130c): source 0's coefficient macros
along the south edge, source 1's along the north edge under the pin channel, the two delay macros
back to back at the west end, and the logic in the middle band. Metal4 is drawn green and Metal5
red. The die is 1,752.48 x 1,179.36 um. The clock trunks alone are in `runs/wme_1_2_trunks.png`,
and the pictures of releases 1.0 and 1.1 in `runs/wme_route.png` and `runs/wme_eco1_route.png`.

## Release 1.2

`make signoff NUM_THREADS=4 SIGNOFF_JOBS=8 SIGNOFF_ARGS=--record` on a fresh clone of commit
3c6130c with an empty build folder rebuilt the block from synthesis to GDS at 150 MHz, signed it off
with `SIGNOFF PASS wme: 29 passed` and ran every script of the project's own, all passing, in
39 minutes. `signoff run signoff/wme.toml --release` on the same build, with the release bars,
gave `SIGNOFF PASS wme: 30 passed`. Release 1.2 is named by the build commit 3c6130c and the
records commit fc3c591 directly on it, which changes only records and documents, so a checkout of
either rebuilds the same views and figures.

What changed from 1.1, each with the report that called for it in the run record
`runs/10_release_1_2.rst`:

* RTL, retimed within the existing stages. The arithmetic unit registers the slot's gain digits and
  offset a stage ahead. The slot control precomputes the next request and step state for the four
  patterns of the two sources' accepts, so the source inputs select among them in the last gates.
  The biquad makes every select by slot a cycle ahead into registers (b0, b1 and b2 with the filter
  applied, the s1 pair of stage B, the a1 and a2 digits and s2 pair of stage A) and keeps a copy of
  y for each multiplier. The RTL of the grade is frozen at commit 9d9c2e9.
* Clock tree. The tree stage builds its own trees: six levels from the port to any register
  (eleven in 1.0), fanout four to eight on every level, clock gates driving small buffers beside
  them, and each SRAM clock led by a sized buffer 0.3 to 0.5 ns ahead of its capture flops.
* Routing. The signal pass keeps out every trunk shape on Metal4 and Metal5, via pads and patches
  included, by the rule's spacing from the first route, so no later reroute is needed. The ECO
  stage, which runs only on a timing miss, routes the nets it changes with every other wire held
  and the same keep-out. Shared procedures for the kit reads, wire shapes and DEF net entries are in
  `flow/layout.tcl`.
* The abstract is compared with that of release 1.1 by `make lef-compare` (die, pin names,
  directions, layers and shapes), against a table written from the 1.1 build
  (`tests/cases/abstract_release_1_1.txt`).

## Releases 1.0 and 1.1

Release 1.0 (build commit ee9a9b7, records commit 256a1bf) and release 1.1 (build commit cf425b7,
records commit 0a6a34e), both at 135 MHz, keep their figures in `runs/08_release_1_0.rst` and
`runs/09_release_1_1.rst`. The 1.1 ECO's own patches, scripts and sign-off settings stay at those
commits. `make release-1.1` checks out the records commit 0a6a34e as a worktree under
`build/release/1.1` and runs its own `make signoff`, which rebuilds 1.0, signs it off, runs the ECO
on its final database and signs that off. `make release-1.0` does the same for 1.0 alone, and was
not run in this release, since the 1.1 target rebuilds 1.0 too. `make release-1.1 NUM_THREADS=4
SIGNOFF_JOBS=4` ran once on a fresh clone of commit c6264f8 and ended with `SIGNOFF PASS wme: 29
passed` and `SIGNOFF PASS wme_eco1: 30 passed`, every recorded figure of both equal to those of
`runs/09_release_1_1.rst` (run record *Release 1.2 trial and closure*, section Release 1.1
rebuilt). As recorded for 1.1, the trunk check of the 1.0 database fails there on 12 spacing
misses, which that commit lists as open and which 1.1 mends.

## Targets and results

The figures come from `make signoff` on a fresh clone of commit 3c6130c with an empty build
folder (the record *Release 1.2 trial and closure* in `runs/10_release_1_2.rst`, and
`runs/signoff.csv`). Timing is at the slow corner (1.08 V, 125 C) with the 1.113 aging derate and
OCV for setup, and at every corner for hold, on sign-off's own extraction. The one-page summary of
derated timing and trunk compliance is `doc/summary.rst`.

| Target | Limit | Release 1.2 (3c6130c) | Status |
|---|---|---|---|
| Throughput at full load | 100% | 100% | met |
| Latency, completing transfer to output | at most 22 cycles | 18 cycles at every rate, operation and filter setting | met |
| clk_core 150 MHz setup, func and capture | slack at least 0 | +0.281 ns | met |
| Setup, shift mode (20 MHz) | slack at least 0 | +0.303 ns | met |
| Hold, every mode and corner | slack at least 0 | +0.055 ns (fast corner) | met |
| Transition 1.0 ns data, 0.5 ns clock, Liberty limits, fanout 8 | no miss | none | met |
| Port budgets, skew at port registers | limits file | met (port skew 0.165 ns) | met |
| Routing, router's rules | no marker | none | met |
| DRC, KLayout deck of the kit | no marker | none | met |
| LVS, antenna | clean | clean | met |
| Static IR drop, VDD and VSS | 2% | 0.074% (0.88 mV) (grid fed over all its TopMetal1 straps) | met, with the assumption below |
| Clock trunks on Metal4/Metal5, double width and spacing, 0.42 um to other nets | every trunk net | 210 trunk nets, worst pin stub 1.38 um of 3.0 um, nearest other net 0.430 um (rule 0.42 um) | met |
| Die, macros and pins equal to release 1.1 | abstract comparison | same die, 159 pins, 215 pin shapes (`make lef-compare`) | met |
| Die area | at most 2,066,805 um2 | 2,066,805 um2 (1,752.48 x 1,179.36 um) | met |
| Cells | ceiling 62,000 | 32,831 logic cells (37,247 synthesized with buffers and ties, 43,767 placed) | met |
| Outline, starting utilisation | 52% and 1.5:1 at the RTL freeze of 1.0 | frozen core 1,732.32 x 1,156.68 um; 53.32% for the 1.2 netlist on it | outline met; see below |
| Scan | eight chains, one clock domain each | six clk_core chains of 612 or 613 flops, two pclk chains of 413 and 414; all shift | met |
| Coverage | 90% of lines and branches | 100% and 100% | met |
| Mutants | 26 of 30, 14 of 20 control | 30 of 30, 18 of 20 | met |
| clk_core tree levels, port to register | at most 6 (plan) | 6 | met |
| clk_core insertion and skew at the slow corner | about 1.1 ns (plan) | 1.217 ns, skew 0.291 ns | recorded, 0.1 ns over the plan |
| Each SRAM clock ahead of its capture flops | 0.3 to 0.5 ns (plan) | 0.324 to 0.422 ns at the final database | met |
| Power on the workload | about 27 mW (plan) | 29.9 mW | recorded, above the plan |

## What is closed and what is open

Closed: release 1.2 at 150 MHz, from the RTL of record (the 1.1 change moved in, retimed within
its stages for the grade) through the locked testbench, coverage and mutants, synthesis, scan, the
frozen floorplan, the power grid, placement, the new clock tree, trunk-first routing with the keep-out
of every trunk shape, the ECO stage (not needed in the release), GDS, the whole sign-off in every
mode and corner, the project's own scripts, the hand-off views read back by their tools, and the
abstract comparison with release 1.1. Nothing is open in `tb/pending`, which holds only the locked
row that keeps the testbench of release 1.1 fixed.

Open: nothing that sign-off or the project's scripts judge. Against the plan, which sets no limit
for them, the clk_core insertion is 1.217 ns (about 1.1 ns planned) and power 29.9 mW (about 27 mW
planned).

Weaknesses, listed rather than counted as misses:

* The outline is the one frozen at the RTL freeze of 1.0, which gave 52% starting utilisation. The
  retiming of 1.2 adds 384 flops, so the 1.2 netlist starts at 53.32% on that outline. We kept the
  outline because the die and pins must match 1.1, and the floorplan check now holds the core to it
  and reports the utilisation (design review case G4).
* Gated registers arrive about 0.09 ns after ungated ones, because a clock gate and its buffers
  take longer than the two tree levels they replace.
* The ECO stage's setup repair on a routed database is limited to sizing and pin swaps
  (rebuffering stops with RSZ-0074), and its held route cannot add antenna diodes. It was exercised
  by `make eco-test` with test margins, and not in the release, which had no miss.
* The formal comparison of the old and new slot control and the assertions on the biquad's early
  selects ran in scratch copies, outside the project. The locked testbench covers both designs'
  behaviour at the ports.
* The testbench simulates clk_core at 6.668 ns, since its half period is rounded to whole
  picoseconds.
* Two mutants survive, as in 1.1. Mutant 91 (the table channel's done level) changes nothing at
  the ports at the specified 150 and 50 MHz. Mutant 100 (the deskew write pointer's start address
  after a clear) only moves the delay line within its slot's words, so no output can show it. The
  testbench is locked, so neither can get a better test in this release.
* The bound of the PSLVERR window after a core reset (eighth pclk edge at the latest, with a
  synchroniser resolving late) cannot be simulated and is untested.
* For operation 3, math_overflow keeps the output rounding's saturation flag as for every other
  operation. The interface says so and the testbench checks it, but it is our reading of the
  statement that introduced operation 3.
* The SRAM clock leads of the final database (0.324 to 0.422 ns) come from a session of our own on
  it, recorded in the run record. The flow's tree report gives them at placement.

## Assumptions at the chip

The static drop is computed with each supply net fed over the whole length of all its TopMetal1
straps. It holds only if the chip lands a TopVia2 array of at least two cuts from its TopMetal2
straps on every TopMetal1 strap of the block, at most 600 um apart along each strap and no more than
300 um from a strap end, as derived in the specification's power grid section and stated in the
integration notes. With that connection the block's part of the drop stays near 0.14% at the
29.9 mW of the workload.

The block carries no metal fill. The chip's fill covers it, so the density rules are not run on
the block: they judge windows of the finished die, and the block alone would fail them by
construction. No IR or density check of the project's own stands in for either.

## Building and testing

Tools: the `signoff` command installed on the machine is the project's sign-off and is required,
with OpenROAD, Yosys (with read_slang), Verilator, Icarus Verilog 13, KLayout's Python module, Python
3 with pytest, and the IHP SG13G2 PDK under `$PDK_ROOT`.

The test command:

    signoff run signoff/wme.toml --only lock,design,bench,mutants,coverage

`bash .ci/run` runs it with the model's self-test, then the flow through placement with its checks
(`make flow-ci`: floorplan and scan targets, scan shift simulation, four-state reset simulation,
each with a self-test on a broken input) and `signoff run --early` on the placed database.
A clean clone of commit fc3c591 passed it in 231 s with HOME unset.

`make signoff` rebuilds the block to GDS, runs the whole sign-off and the project's own scripts
(scan shift and four-state simulations on the final netlist, clock-trunk compliance, clock figures,
each with its self-test), writes the one-page summary and the hand-off views with `make handoff`,
each read back by the tool that consumes it, and compares the abstract with release 1.1's. Single
stages: `make synth`, `floorplan`, `pdn`, `place`, `cts`, `route`, `eco`, `final`, `gds`.
`make eco-test` runs the ECO stage with test margins on a copy of the routed database, and
`make clock-images` draws the layout pictures. `make release-1.0` and `make release-1.1` rebuild
the earlier releases from their commits.
