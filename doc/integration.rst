Waveform math engine integration notes
======================================

The waveform math engine is delivered as one hard block that sits between the acquisition-memory
reader and the display and measurement pipeline. These notes collect what the chip must provide
around it and what it gets with it. Ports, registers and their behaviour are specified in *Waveform
math engine interface*, and the outline, pin placement and power grid follow from *Waveform math
engine specification*. The block is delivered as release 1.8, which runs clk_core at 150 MHz with
the datapath's clocks gated, carries spare cells for metal-only changes and antenna diodes at its
SRAM pins, and takes the place of release 1.6 or 1.7 in the chip (section Release 1.8 below).
Implementation figures come from the release run in the run record *Release 1.8: SRAM clock leads
with the antenna diodes* unless they name another run.

Hand-off views
--------------

``make handoff`` writes every view of release 1.8 from the final database into
``build/wme/handoff`` and reads each one back with the tool that consumes it, so a view that
cannot be read stops the build.
``make signoff`` runs it after sign-off, and ``make handoff-bad`` checks that each read-back rejects
a broken copy of its view. The views are built, not committed.

.. list-table::
   :header-rows: 1
   :widths: 14 26 30 30

   * - View
     - Files
     - Source
     - Read back by
   * - GDS
     - ``wme.gds``
     - the final DEF streamed out with the kit's cell and SRAM layouts
     - KLayout: one top cell of the abstract's size, nothing on TopVia2 or TopMetal2
   * - LEF abstract
     - ``wme.lef``
     - OpenROAD ``write_abstract_lef``
     - OpenROAD: pins by edge and layer, supply pins on TopMetal1 only, obstructions Metal1 to
       TopMetal1 and none above, pins equal to the netlist's ports
   * - Liberty
     - ``wme_slow.lib``, ``wme_fast.lib``
     - OpenROAD ``write_timing_model`` in the functional mode, one session for each corner
     - OpenSTA: every port, setup and hold arcs at the timed inputs, clock-to-output arcs, clock
       insertion arcs
   * - Netlist
     - ``wme.v``, ``wme_physical.v``, ``wme_supply.v``
     - the final database without fill cells, with them, and with supply pins for LVS
     - OpenROAD: linked against the kit's cells and the six SRAM macros, every cell supplied in
       ``wme_supply.v``
   * - SPEF
     - ``wme.slow.spef``, ``wme.fast.spef``
     - the extraction that sign-off timed
     - OpenSTA on ``wme.v``: every driver with loads annotated
   * - SDC
     - ``wme.func.sdc``, ``wme.shift.sdc``, ``wme.capture.sdc``
     - the block's constraints, read once for each mode on the final database
     - OpenSTA on ``wme.v``: read without a warning, both clocks defined
   * - Summary
     - ``doc/summary.rst``
     - ``make summary`` from the sign-off run
     - (a document)

The Liberty models hold the block as the chip's timer sees it from outside. The slow model carries
the long-life grade, late cell delays times 1.113 and early ones times 0.95, and the fast model OCV
alone (1.05 and 0.95), with nets at 1.05 and 0.95 in both. The timing-model writer drops the SDC's
derates, so the flow folds them into run-time copies of the corner's cell Liberty and SPEF before it
writes the model. The models leave out the input drivers of the SDC, because the writer would add a
driver's delay to every arc of its input, clocks included. Each arc has one value, taken from the
late paths of its corner, so the fast model's clock-to-output lies up to about 10% above the early
path. Hold at the chip's registers that capture the block's outputs therefore needs that margin, or
flat timing of both netlists.

The SPEF is the one that sign-off extracted and timed. The flow's final stage writes a SPEF of each
corner too, with the same rules and scaling, but only sign-off's report ties its SPEF to the
database that it judged, by the database's checksum. ``make handoff`` therefore runs after
sign-off on the same database and stops when the report names another one.

The SDC of each mode is the block's own constraint set as written by the timer: port budgets,
case analysis of the test pins, bounded crossings and the reset bounds. The port budgets refer to
the block's register nearest the mean clock arrival through ``-reference_pin``, so the chip must put
the block's instance path in front of those pin names. Its derates are those of the slow corner.

Clocks
------

clk_core is half the acquisition memory controller's clock. The reader's and the display
pipeline's registers at the stream ports must be clocked by clk_core itself, as it arrives at the
block's pin, so that both sides of those ports see one clock. Where the chip divides the controller's
clock to make clk_core, it defines clk_core as a generated clock at the divider and times the
stream ports against it, not against the controller's clock.

pclk is asynchronous to clk_core, and the block makes every crossing between them internally.
In the functional mode pclk must run no slower than the limit that section Release 1.2 derives
from the core's quiet window after a reset, and no faster than 50 MHz.

.. table:: Clock periods and test pins by mode

   =======  ========  ========  =========  =======  ========================================
   Mode     clk_core  pclk      test_mode  scan_en  Use
   =======  ========  ========  =========  =======  ========================================
   func     6.667 ns  20 ns     0          0        150 MHz and 50 MHz
   shift    50 ns     50 ns     1          1        scan shift at 20 MHz on both clock pins
   capture  6.667 ns  20 ns     1          0        at-speed capture
   =======  ========  ========  =========  =======  ========================================

Setup uncertainty is 220 ps on clk_core and 600 ps on pclk, and hold uncertainty is 50 ps on both.
test_mode and scan_en are held static within a mode and carry no timing budget, so the tester must
change scan_en between shift and capture only while both clocks are stopped.

.. list-table:: Clock figures of the release run of 3f3d894 (functional mode)
   :header-rows: 1
   :widths: 60 20 20

   * - Figure
     - clk_core
     - pclk
   * - Insertion at the slow corner (ns)
     - 1.382
     - 1.153
   * - Insertion at the fast corner (ns)
     - 0.589
     - 0.459
   * - Skew at the slow corner (ns)
     - 0.683
     - 0.524
   * - Skew at the fast corner (ns)
     - 0.301
     - 0.212
   * - Port registers, largest distance from the mean arrival (ns)
     - 0.158
     - 0.134
   * - SRAM clock lead over its own DOUT capture flops, slow corner (ns)
     - 0.368 to 0.427
     - \-

Insertion is the mean arrival at the register and macro clock pins, and skew the spread from the
first to the last, as the clock report of the final database gives them. The skew of clk_core
therefore includes the SRAM clocks and the spare flops, which both arrive early. The SRAM clocks do
so on purpose, so that each macro's clock leads its own DOUT capture flops within the
specification's window of 0.3 to 0.5 ns.

The chip balances its clock tree to these insertion delays, which the Liberty models also give as
clock tree arcs.

Resets
------

rst_core_n resets the clk_core domain and presetn the pclk domain, both active low. Assertion is
asynchronous, and the release is synchronised inside the block, so the chip may drive either pin
from any domain. Each pin must stay low for at least 5 ns, with edges no slower than the 1.0 ns
transition limit of data nets. The scan flop's minimum reset pulse in the kit's slow-corner Liberty
is about 1.8 ns at that transition with the aging derate, and a shorter pulse can clear one flop of
a reset synchroniser and not the other. The clocks must run for a release to take effect, two
edges of the reset's own clock after the pin rises. In test_mode the pins drive the block's flops
directly. The same minimum applies there, and the tester changes the pins only while both clocks are
stopped, with the next clock edge at least 5 ns later.

Either reset may be asserted alone at any time, with the effects below. The cycle counts are given
in *Waveform math engine interface*, section Resets.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Reset alone
     - Effect
     - Kept
   * - rst_core_n
     - Every sample in flight and both records are dropped, both slots are disabled, and src ready
       and math_valid stay low until the core is out of reset. APPLY and table accesses get PSLVERR
       until STATUS.core_ready rises again, at the fifth or sixth pclk edge after the core leaves
       reset, which is the fifth to eighth after rst_core_n rises when clk_core runs at the release.
       Register accesses are served throughout.
     - coefficient table, staging registers, TABLE_MASK
   * - presetn
     - The staging registers and TABLE_MASK return to their reset values, and an APB access in
       progress is abandoned. An APPLY or table access taken in the first five pclk edges after
       presetn rises waits and is then served. STATUS reads 0 for four edges and then shows the
       core again.
     - active settings and traffic of the core, coefficient table, slot modes shown in STATUS

Port timing
-----------

Each budget is the delay outside the block, counted from the mean clock arrival at the block's
registers, not from the clock pin. The chip therefore times the reader, the display pipeline and the
APB master against that arrival, which is the clock pin's time plus the insertion delay above.
Minimum delays are 0 ns on both sides. Every input is assumed to be driven by an ``sg13g2_buf_4``,
every output to drive 20 fF, and every output comes straight from a flip-flop.

.. table:: Port budgets by interface and edge

   ================================  =====  ======  ========  ================  ====================
   Ports                             Edge   Layer   Clock     Outside, maximum  Left inside
   ================================  =====  ======  ========  ================  ====================
   src data, slot, start, valid      west   Metal3  clk_core  3.3 ns input      3.15 ns
   src ready                         west   Metal3  clk_core  3.3 ns output     3.15 ns
   math data, slot, overflow, valid  east   Metal3  clk_core  3.0 ns output     3.45 ns
   APB inputs                        north  Metal2  pclk      9 ns input        10.4 ns
   APB outputs                       north  Metal2  pclk      9 ns output       10.4 ns
   scan_in, scan_out, shift only     north  Metal2  both      9 ns              40.78 ns, 40.4 ns
   clocks, resets, test pins         north  Metal2  none      -                 -
   ================================  =====  ======  ========  ================  ====================

What is left inside is the period less the outside budget and the setup uncertainty, for the scan
ports against clk_core and against pclk. The budgets hold in all three modes, and the scan ports
have theirs in shift mode only. The west edge carries 34 pins, the east edge 19 and the north edge
104, all within the north gap between the north coefficient macros. The LEF abstract gives each
pin's position.

Scan and test
-------------

Every flip-flop is a scan flip-flop, and eight chains run between scan_in and scan_out. Six chains
hold clk_core flops (626 or 627 each) and two hold pclk flops (414 and 415), the 82 spare flops
included, and no chain mixes the domains.
The flow assigns the chains to the ports at placement by position and lists each chain's port,
clock and length in its log, and the tester takes them from there.

In the release run the pclk chains are on scan_in[3] and scan_in[4].

The scan ports are timed against both clocks in shift mode. In the functional and capture modes
scan_en is low, no flop takes its scan input, and the scan ports carry only a 9 ns bound. In
test_mode the reset synchronisers are bypassed, so the tester controls the resets directly.

Reader and display pipeline
---------------------------

The source streams use request bits per slot with a ready latency of one cycle rather than an
ordinary valid/ready handshake, so the reader must follow the duties below.

.. include:: reader_duties.inc

The display and measurement pipeline must accept a math sample in every cycle, because the stream
has no backpressure.

Release 1.8
-----------

Release 1.8 is release 1.6 with an antenna diode just outside the halo in front of every SRAM input
that logic drives and one beside every gate that an SRAM output drives, as release 1.7 brought
them, and with every SRAM clock timed with the diodes at its clock pins, so that each lead lies
within the specification's 0.3 to 0.5 ns (1.7 gave 0.291 ns at source 0's delay macro). The diodes
keep the routes into and out of the SRAMs within the antenna rule on the GDS, where the SRAMs' own
metal and gates count. Function, register map, ID (version 0x02), the 18-cycle latency, the clock
gating, the spare cells, clocks, modes, port budgets, die, macros and pins are those of release
1.6, so release 1.8 drops into the chip in place of 1.6 or 1.7 with the same LEF abstract (``make
lef-compare``). Its Liberty models, SDC, SPEF and power figures are new, and the chip balances its
clock tree to the insertion delays of section Clocks.

.. list-table:: Releases 1.6, 1.7 and 1.8 at the chip
   :header-rows: 1

   * - Figure
     - Release 1.6
     - Release 1.7
     - Release 1.8
   * - Power, whole workload run (mW)
     - 8.078
     - 8.092
     - 8.133
   * - Power, sustained window (mW)
     - 93.236
     - 93.274
     - 93.308
   * - clk_core insertion at the slow corner (ns)
     - 1.387
     - 1.391
     - 1.382
   * - pclk insertion at the slow corner (ns)
     - 1.143
     - 1.141
     - 1.153
   * - SRAM clock lead at the slow corner (ns)
     - 0.341 to 0.427
     - 0.291 to 0.433
     - 0.368 to 0.427
   * - Antenna diodes at the SRAM pins and their gates
     - none
     - 915
     - 918

Both power figures lie above the bars of release 1.4 (8.06 and 93.03 mW), by 0.07 and 0.28 mW, and
the chip's budget should use the figures above.

Release 1.6
-----------

Release 1.6 is release 1.5 with its timing restored. The slot control counts off an owed first
sample one cycle after its transfer, from a register, so that no source port reaches the counts,
and the flow's tree and ECO stages keep hold delays off the source ports and off the paths that
only needed them before routing. Function, register map, ID (version 0x02), the 18-cycle latency,
the clock gating, the spare cells, clocks, modes, port budgets, die, macros and pins are those of
release 1.5, so release 1.6 drops into the chip in place of 1.5 with the same LEF abstract (``make
lef-compare``). Its Liberty models, SDC and power figures are new.

.. list-table:: Release 1.6 against 1.5 at the chip
   :header-rows: 1

   * - Figure
     - Release 1.5
     - Release 1.6
   * - Power, whole workload run (mW)
     - 8.132
     - 8.078
   * - Power, sustained window (mW)
     - 93.16
     - 93.236
   * - clk_core insertion at the slow corner (ns)
     - 1.398
     - 1.387
   * - pclk insertion at the slow corner (ns)
     - 1.132
     - 1.143

Both power figures lie above the bars of release 1.4 (8.06 and 93.03 mW), by 0.02 and 0.21 mW, and
the chip's budget should use the figures above.

Release 1.5
-----------

Release 1.5 is release 1.4 with one fault of the slot control mended. A slot that was applied
again after one source had sent the first sample of its record, and the other had not, could start
the new record from the late source's older first sample, with the two sources shifted. The slot
now counts the first samples that a late source owes and drops them (*Waveform math engine
interface*, section The reader). The reader's duties gain two rules: a record that neither source
has started when its slot is applied again is never sent, and a source holds at most three started
records of a slot ahead of the newest. Register map, ID (version 0x02), the 18-cycle latency, the
clock gating, the spare cells, clocks, modes, port budgets, die, macros and pins are those of
release 1.4, so release 1.5 drops into the chip in place of 1.4 with the same LEF abstract
(``make lef-compare``). Its Liberty models, SDC and power figures are new.

.. list-table:: Release 1.5 against 1.4 at the chip
   :header-rows: 1

   * - Figure
     - Release 1.4
     - Release 1.5
   * - Power, whole workload run (mW)
     - 8.060
     - 8.132
   * - Power, sustained window (mW)
     - 93.00
     - 93.16
   * - clk_core insertion at the slow corner (ns)
     - 1.384
     - 1.398
   * - pclk insertion at the slow corner (ns)
     - 1.120
     - 1.132

Both power figures lie above the bars of release 1.4 (8.06 and 93.03 mW), by 0.07 and 0.13 mW.

Release 1.4
-----------

Release 1.4 is release 1.3 with spare cells in its base layers, so that a fault found after the
chip's masks are made can be mended by metal masks alone. Function, register map, ID (version
0x02), the 18-cycle latency, the clock gating, the long-life grade, clocks, modes, port budgets,
die, macros and pins are those of release 1.3, so release 1.4 drops into the chip in place of 1.3
with the same LEF abstract (``make lef-compare``). Its Liberty models, SDC and power figures are
new. Inside the block the two delay macros stand 20.16 um east of the core edge, which the
abstract does not show.

.. list-table:: Release 1.4 against 1.3 at the chip
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Release 1.4
   * - Power, whole workload run (mW)
     - 7.76
     - 8.060
   * - Power, sustained window (mW)
     - 92.73
     - 93.00
   * - clk_core insertion at the slow corner (ns)
     - 1.316
     - 1.384
   * - pclk insertion at the slow corner (ns)
     - 1.003
     - 1.120

The 41 spare clusters are listed in *Waveform math engine specification*, section Spare cells.
The spare flops sit in the scan chains and the spare gates on the clock trees, so both take part in
shift and capture like every other cell. A metal-only change is a list of pin connections that
``make metal-change`` applies to the released database; the chip receives new views of the block
and the same base layers. The power bars of the release (1.3's figures plus 0.3 mW for the spares)
are met on the whole run, with 0.0002 mW to spare, and in the window, and the chip's budget should
use the figures above.

Release 1.3
-----------

Release 1.3 is release 1.2 with the datapath's clocks gated for power. Function, register map, ID
(version 0x02), the 18-cycle latency, the long-life grade, clocks, modes, port budgets, die, macros
and pins are those of release 1.2, so release 1.3 drops into the chip in place of 1.2 with the same
LEF abstract. Its Liberty models, SDC and power figures are new. ``make lef-compare`` compares the
abstract with that of release 1.1, which 1.2 also matched, and ``make signoff`` runs it.

About 96% of the clk_core flops now sit below a clock gate that opens only when the stage before
holds a valid step (*Waveform math engine specification*, section Clock gating). Nothing changes at
the ports. The data, slot and overflow outputs carry the same values whenever math_valid is high,
and math_data holds its last value while math_valid is low, as in release 1.2. In shift mode scan_en
opens every gate, and in capture mode the gates act on their enables.

Each power figure below is sign-off's power check on the final layout at the typical corner in the
functional mode, on the workload run of the testbench:

.. list-table:: Power of releases 1.2 and 1.3 (mW)
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3
   * - Whole workload run, from its start (specification's limit for 1.3: at most 15)
     - 29.9
     - 7.76
   * - Sustained window, both slots at full rate (1.3 no higher than 1.2)
     - 96.7
     - 92.7

The whole run lasts 194.7 us, and 95.7% of it loads the coefficient table with both slots
stopped, as a scope does while a math channel is off or being set up. The sustained window is the
testbench's throughput window, 1,000 clk_core cycles from 186,934 ns, measured with
``signoff/wme_window.toml``. At full load every gate is open, and the saving there comes from clock
buffers sized for their load. The chip's power budget should take the window's figure for a block
that runs both slots, and the whole-run figure for one that is mostly idle.

The clock insertion of release 1.3 is about 0.1 ns longer than that of 1.2 (table above), because a
gate and its leaf buffer take longer than the two buffers they replace. The chip's tree balances to
the figures of the new Liberty models.

Release 1.2
-----------

Release 1.2 is the 150 MHz grade of release 1.1. A faster grade of the scope line runs the
acquisition memory controller at 300 MHz, so clk_core, half of it, runs at 150 MHz (6.667 ns). The
function, the ID version 0x02, the register map, the 18-cycle latency and the port budgets in ns are
those of release 1.1, and the die, the six macros and every pin keep their place. Release 1.2
therefore drops into the chip in place of 1.1 with the same LEF abstract, and only its Liberty
models and SDC are new. ``make lef-compare`` compares the LEF abstract of 1.2 with that of 1.1 (die,
pin names, directions, layers and shapes), and ``make signoff`` runs it.

The block is built anew from the RTL of record, synthesis onward, on the floorplan of release 1.1.
The RTL is retimed within its 18 stages for the shorter period, with the fixes G1 to G3 of *Design
review*, and the behaviour at the ports does not change. The budgets outside stay the same in ns,
so the time left inside at the stream ports shrinks with the period (section Port timing).

A few figures at the ports follow from the clk_core period. They are given in *Waveform math engine
interface* at 150 MHz:

* an APPLY on idle channels takes 12 wait states instead of 13,
* the core leaves reset 6.7 to 13.3 ns after rst_core_n rises, which decides whether
  STATUS.core_ready rises at the fifth or the sixth pclk edge.

The lowest pclk rises as well. After its own reset the core ignores requests from the pclk side for
15 clk_core cycles (``QUIET_CYCLES`` in the core end of each channel). Two of them go to its request
synchroniser, and the other 13 must cover the three pclk periods that the pclk side needs to notice
the core reset and drop a request. At 6.667 ns the 13 cycles last 86.7 ns, which holds three periods
of at most 28.9 ns, so pclk must run faster than about 34.6 MHz in the functional mode. At 135 MHz
they lasted 96 ns, which allowed about 31 MHz. The 50 MHz of the specification meets both.

Power rises with the clock. Over the whole workload run, which is mostly the table load with both
slots stopped, sign-off measured 29.9 mW, of which the clock network takes 10.2 mW, where the plan
had expected about 27 mW. In the workload's sustained window, with both slots at full rate, the
same build takes 96.7 mW (run record *Release 1.3: clock gating at the 150 MHz grade*). The
retiming added 384 flops to the 4,119 of release 1.1.

``make signoff`` builds and signs off the current release alone. Releases 1.0, 1.1 and 1.2 are
rebuilt each from its own records commit, the commit that directly follows its build commit and
carries the recorded figures:

.. table:: Rebuilding earlier releases

   =======  ============  ==============  ====================  ==========================================
   Release  Build commit  Records commit  Target                What runs
   =======  ============  ==============  ====================  ==========================================
   1.0      ee9a9b7       256a1bf         ``make release-1.0``  its ``make signoff``
   1.1      cf425b7       0a6a34e         ``make release-1.1``  its ``make signoff``, 1.0 and then the ECO
   1.2      3c6130c       fc3c591         ``make release-1.2``  its ``make signoff``
   =======  ============  ==============  ====================  ==========================================

Each target checks out its records commit as a git worktree under ``build/release/`` and runs that
commit's own ``make signoff`` there, so the release is built with the scripts and settings it was
signed off with. A worktree that has been moved off that commit, or changed, stops the target.

Release 1.1
-----------

Release 1.1 changed one function. Operation code 3 of SLOTk_CTRL, reserved and behaving as the sum
in release 1.0, takes source 0 alone, and the version field of ID reads 0x02 (see *Waveform math
engine interface*). Ports, pins, the rest of the register map, clocks, budgets and the latency
stayed as in 1.0. It was built as an ECO on the final 1.0 database, so its outline, pins, clock tree
and the place of every 1.0 cell are those signed off in release 1.0.

The ECO added 31 cells, 8 for the ID and 23 for operation 3, each in a run of filler cells of
exactly its width, so no 1.0 cell moved. It routed only the changed nets, with every other wire held
and every Metal4 and Metal5 shape of the clock trunks kept out to the trunk rule's spacing, and with
them the 12 signal wires of 1.0 that passed closer than the rule's 0.42 um to a trunk shape. The run
record *Release 1.1* gives the gate change.

From release 1.2 on, the change is part of the RTL, model, testbench and test inputs. The ECO's own
files, the patches in ``eco/``, the scripts ``flow/eco1.tcl``, ``flow/eco1_route.tcl`` and
``flow/eco1.mk``, the test inputs in ``tests/cases/eco1`` and the sign-off settings
``signoff/wme_eco1.toml``, stay at the 1.1 commits, from which ``make release-1.1`` runs them.

Software
--------

Software must:

* read the version field of ID (0x01 or 0x02) before it uses operation code 3,
* load the coefficient table after power-up, and write it only while both slots are disabled,
* wait for STATUS.core_ready after a core reset before an APPLY or a table access,
* apply both slots again after a core reset, because the core comes back with both disabled,
* after presetn alone, write the staging registers again, because they are back at their reset
  values while the core runs on, and repeat any APPLY that presetn cut. The core has carried out a
  cut APPLY with the settings staged when it started, or never seen it, and STATUS shows which for
  a slot that was running (still running, or enabled and waiting, or disabled). The repeated APPLY
  waits until the core has finished the cut one, and the reader starts the slot's new record only
  after the repeated APPLY has completed,
* treat a PSLVERR on a table write during a core reset as a word that may or may not be written,
  and write it again.

Outline, supply and fill
------------------------

The die is 1,752.48 x 1,179.36 um, around a core of 1,732.32 x 1,156.68 um (1.5:1, long side
east-west) with margins of 10.08 um east and west and 11.34 um north and south. The block uses
Metal1 to TopMetal1 and leaves TopVia2 and TopMetal2 free over its whole area.

VDD and VSS are the block's supply pins, 29 vertical TopMetal1 straps for each net, 2.2 um wide at
a 60 um pitch and running the full core height. The static drop limit of 2% of the supply (24 mV
at 1.2 V) is shared between the levels. The block's grid takes at most 1% from its strap pins to
its cells, and the chip's network must deliver the supply to the straps within the other 1%, on
VDD and on VSS alike.

Sign-off measures the drop with each net fed over the whole length of all its straps, at two powers
(section Release 1.3): that of the whole workload run, which is mostly the table load with both
slots stopped, and that of the sustained window, with both slots at full rate. On releases 1.3 to
1.6 and 1.8 it gave:

.. table:: Static drop, each net fed over all its straps

   =======  ==================  =======  ================  ================  ===================================
   Release  Power               mW       VDD               VSS               Largest drop
   =======  ==================  =======  ================  ================  ===================================
   1.3      Whole workload run  7.76     0.081% (0.97 mV)  0.080% (0.96 mV)  clock root buffers in the north gap
   1.3      Sustained window    92.73    0.097% (1.16 mV)  0.102% (1.23 mV)  south of source 0's delay macro
   1.4      Whole workload run  8.06     0.076% (0.91 mV)  0.074% (0.89 mV)  north gap
   1.4      Sustained window    93.00    0.139% (1.67 mV)  0.111% (1.33 mV)  west edge, south of the delay macros
   1.5      Whole workload run  8.13     0.107% (1.29 mV)  0.072% (0.86 mV)  north gap
   1.5      Sustained window    93.16    0.162% (1.94 mV)  0.123% (1.47 mV)  west edge, south of the delay macros
   1.6      Whole workload run  8.08     0.118% (1.42 mV)  0.084% (1.00 mV)  west edge, by source 1's pins
   1.6      Sustained window    93.24    0.197% (2.36 mV)  0.117% (1.41 mV)  west edge, by source 1's pins
   1.8      Whole workload run  8.13     0.084% (1.01 mV)  0.086% (1.03 mV)  middle band, west of the die centre
   1.8      Sustained window    93.308 0.165% (1.98 mV) 0.124% (1.49 mV) west edge, by the delay macros
   =======  ==================  =======  ================  ================  ===================================

The window draws twelve times the current of the whole run, but the drop on this model is local to
the rails between two straps, where clock buffers, which switch in every cycle of both, draw the
densest current. The figures hold only with the connection below, which *Waveform math engine
specification*, section Power grid, derives from the grid and the window's current.

* The chip's TopMetal2 straps of each net cross the block and land a TopVia2 array of at least two
  cuts on every TopMetal1 strap of that net.
* Along each strap the arrays are at most 600 um apart, and no strap end lies more than 300 um
  beyond its last array. Two TopMetal2 straps of each net, about 290 um and 870 um above the south
  core edge, meet this.
* Each such TopMetal2 strap is at least 3.86 um wide where it crosses, so that two cuts fit.

With that connection and the window's current, the path from the arrays adds at most 2.9 mV to the
measured drop, and the block's part stays below 4.2 mV (0.35%), within its 1%.

The block carries no metal fill. The chip's fill, drawn over the whole die after the block is
placed, covers the block's area on every layer, so the density rules are not run on the block
alone. They judge windows of the finished die, and the block without the chip's fill would fail
them by construction. The fill adds capacitance to the block's nets, which the chip's extraction
includes.
