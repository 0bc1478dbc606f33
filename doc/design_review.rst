Design review
=============

The architecture plan was reviewed against the customer's requirements before any design work. Each
finding below comes with the case that fails, and each fix has a testbench run or an implementation
run that shows it. A second reading of the plan added the findings R10 to R13, which change the
input interface and the reset handling. A review of the built design after RTL freeze added the
findings A to E, read from the specification, the interface and the RTL. Version 0x02, which gives
operation 3 of SLOTk_CTRL to source 0 alone, raises the cases F1 to F4, and its ECO on the
released layout the case F5. Release 1.2 runs the same design with clk_core at 150 MHz, and a review
of that grade against the requirements, the records of releases 1.0 and 1.1, the RTL, the
constraints and the kit's Liberty files found the cases G1 to G3, and its implementation raised the
cases G4 and G5. Release 1.3 gates the datapath's clocks, and a review of its plan against the
requirements, the 1.2 record, the RTL, the tree stage and the constraints found the cases H1 to H5.
Release 1.4 adds spare cells and a metal-only change stage, and a review of its plan against the
requirements, the 1.3 record, the floorplan, pin, grid, placement, tree, route and ECO scripts, the
sign-off configurations and the technology LEF found the cases I1 to I5. Release 1.5 mends the case
J1, found in the released 1.4 design.
The last column names the runs of
the top-level testbench (selected by ``+test=``) and the implementation run records.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Both slots at R = 1. Reader 0 holds a slot 0 sample and reader 1 a slot 1 sample. With one
       ready bit per source, each source waits for the other slot forever.
     - serious
     - One request bit per slot for each source, so a waiting sample blocks only its own slot.
     - ``order``
   * - R2
     - Slot 0 stops for an apply (or is disabled) with its holding registers full, and slot 1 starves
       for about ten outputs, or for good if slot 0 stays disabled.
     - serious
     - A disabled slot requests a sample on every turn and drops it. A slot that drains for an apply
       requests nothing, and the reader's per-slot queues keep the other slot running.
     - ``apply``
   * - R3
     - Both slots at R = 4 with an always-valid reader. A sample accepted right after a wrap waits
       seven cycles for the next one, so latency from acceptance reaches 24 cycles.
     - serious
     - A request is made only for the turn whose step consumes from that source, so every sample is
       transferred exactly one cycle before its step. Latency is 18 cycles at every rate.
     - ``latency``, ``workload``
   * - R4
     - presetn during an apply returns the staging registers to their defaults while the core is
       about to copy them, so the core copies defaults or a mixture.
     - serious
     - Transfer registers are loaded when a request starts, are not reset by presetn and stay
       stable until the handshake is idle.
     - ``preset``
   * - R5
     - A 4 ns core reset during a table write. The core's synchroniser still sees the old request,
       writes the word after the access ended with PSLVERR, and its acknowledge completes the next
       access.
     - serious
     - After its reset the core ignores the request for 15 clk_core cycles and then waits to see it
       low. The core-up flag on the pclk side defines the PSLVERR window in pclk cycles.
     - ``core_reset``
   * - R6
     - The asynchronous reset of the macro input flops lands in the macro's setup or hold window on
       a write edge and corrupts another phase of the table.
     - minor
     - Flops that drive macro inputs have no reset. Their enables are cleared synchronously.
     - ``core_reset`` (table readback after a core reset during loading)
   * - R7
     - The a2 product is built with the feed-forward terms and given a third cycle, so at R = 1 the
       next step of the slot uses a stale s2.
     - minor
     - The a2 term is part of the recursion. It is built in one cycle beside stage A, straight from
       the y register, and s2 is kept as a carry-save pair that stage A takes as two more rows, so it
       needs no adder and s2 from step n is ready for step n + 1.
     - ``saturation`` (strong feedback at R = 1), placed timing of the loop in the run records
   * - R8
     - The plan's outline (1,750 x 1,170 um) gives 50.7% and not 52% utilisation.
     - minor
     - The outline is computed from the synthesized scan netlist and fixed at RTL freeze. The coefficient
       rows need a core at least 1,640 um wide.
     - floorplan check in CI
   * - R9
     - The SRAM read budget assumed 8 fF on DOUT. At 64 fF with the aging derate and OCV the
       clock-to-DOUT is 6.05 ns, which leaves 0.7 ns.
     - minor
     - Every DOUT bit is captured by a flop within about 50 um of its pin, with no logic in front.
     - placed timing of the SRAM read paths in the run records
   * - R10
     - Slot 0 runs source 0 at R = 4 and source 1 at R = 1, slot 1 both at R = 1. After an apply,
       a reader that sends each stream in one fixed order parks a slot 0 sample at the head of
       source 0 while source 1's head waits for slot 1. Both slots hang.
     - serious
     - The request bits have a ready latency of one cycle, and the reader keeps one queue per slot
       for each source and answers each request from that slot's queue. A sample that must wait
       never blocks the other slot.
     - ``order``
   * - R11
     - An apply stops slot 0 for about 20 cycles while both streams are always valid. Dropping the
       same number of samples from a R = 1 and a R = 4 source leaves them 60 output samples apart
       for good, and nothing can detect it.
     - serious
     - Each stream carries a start tag. After an apply the slot drops each source's samples up to its
       start-tagged one and starts both sources from those two samples.
     - ``apply``
   * - R12
     - presetn cuts an apply request while the core drains. The pclk side is idle again 60 ns later,
       software applies again, and the transfer registers change while the core copies them. The
       core's acknowledge then completes the new access.
     - serious
     - The core returns a busy level from request detection until its handshake is idle. The pclk
       side starts a request only when busy is low, through a synchroniser that presetn sets, and
       holds off for three pclk edges after presetn.
     - ``preset``
   * - R13
     - rst_core_n falls 5 ns before a pclk edge while a table read waits. The asynchronously set
       flag completes the access with PREADY and PSLVERR that the master cannot sample safely. On
       release, src ready rises at any point of a clk_core cycle.
     - serious
     - The core-up flag reaches the APB response logic through two pclk flops, and a pending access
       stays pending meanwhile. src ready and math_valid are flops under the synchronised core reset.
     - ``core_reset``, clock-domain crossing check in sign-off
   * - A
     - Both slots run, and the reader presents each requested sample two cycles after the request,
       with one register too many on its path to the west edge. Every answer falls in a cycle in
       which only the other slot's request counts, so no sample is transferred and math_valid never
       rises, while the interface said that a late reader only loses turns.
     - serious
     - No RTL change, because the engine behaves consistently and only its description was wrong.
       The interface states that a sample outside the ready latency is never a transfer and that such a
       reader transfers nothing, and the reader's duties forbid a register between its answer and
       the port.
     - ``order`` (a reader one cycle late for 400 cycles after an apply, in mid-record and with
       slot 1 disabled gives no transfer and no output, and the records complete once it answers in
       time)
   * - B
     - The reader's duties were spread over the interface and the integration notes. An ordinary
       valid/ready source counts a sample as sent in the cycle in which it sees ready, one cycle
       early against a ready latency of one, so the engine takes other samples than the ones the
       source counted.
     - serious
     - One table of the reader's duties, included in the interface and in the integration notes,
       names the ready latency. The testbench's reader follows that table and leaves it only where
       a run says so.
     - every run that sends samples, with the check that fails on a transfer the reader did not
       offer, and ``order`` (unanswered requests, samples of the other slot, a late reader)
   * - E1
     - "A sample transferred in cycle c leaves in c + 18" fails when the other source of the slot
       answers a turn late. The first sample waits in its holding register and leaves in c + 20, or
       in c + 24 after three late turns.
     - minor
     - Latency is counted from the transfer that completes a step's inputs, which gives 18 cycles
       for every setting. A sample that waits for the other source is older by two cycles for each
       turn it waits.
     - every run checks each output at 18 cycles after its completing transfer, ``latency`` (late
       turns give 20 and 24 cycles from the waiting sample's own transfer), ``workload``
       (``FIGURE latency_cycles 18``)
   * - C
     - presetn falls 25 ns after the core has taken an APPLY of slot 0 and stays low for 1 us. The
       core drains, copies and clears slot 0, which then waits for start tags that the reader never
       sends, because the access was abandoned. STATUS reads as if the core had never seen the
       request and the slot ran on with its old settings.
     - serious
     - STATUS shows the core's own enable and running state of each slot through synchronisers
       that presetn does not clear, and software repeats an APPLY that presetn cut.
     - ``reset_rules`` (presetn at ten points of an APPLY, STATUS read after, repeated APPLY)
   * - D
     - A 1 ns low pulse with a slow edge on rst_core_n clears the core's reset synchroniser but not
       the pclk-side core-up flops, which were cleared from the same pin. The core then waits to see
       the request low while the APB side waits for done, and apb_pready stays low for ever. The
       other way round, a table write ends with PSLVERR and is still written, as in R5.
     - serious
     - The core-up flag is cleared by the core's synchronised reset, so the two sides are reset
       together or not at all. Each reset pin must stay low for at least 5 ns.
     - clock-domain crossing check in sign-off (rst_core_n reaches only the clk_core reset
       synchroniser), ``reset_rules`` and ``core_reset`` (core resets of 1 to 250 ns with accesses
       at the edge where core_ready rises)
   * - E2
     - An access that begins at the fifth pclk edge after rst_core_n rises gets PSLVERR when the
       release meets a synchroniser's recovery window, although the interface promised it was served.
     - minor
     - The interface gives the edge where core_ready rises, the fifth or sixth as the clock phase
       decides and one later for each synchroniser that resolves late, and which accesses are
       always refused or always served.
     - ``reset_rules`` (both ends of the PSLVERR window over 30 core resets), ``core_reset``
   * - E3
     - The interface said that an APPLY taken while STATUS.core_ready is 0 ends at once with PSLVERR.
       After presetn core_ready reads 0 for four pclk edges, and an APPLY taken then waits for the
       holdoff and is served.
     - minor
     - One rule, which does not depend on core_ready. An APPLY or table access taken within the
       PSLVERR window of a core reset is refused at once. One taken within the holdoff after presetn
       waits for its end and is then served, or refused when the core is down.
     - ``reset_rules`` (APPLY and STATUS read at each edge of the holdoff, with the core up and down)
   * - F1
     - A slot runs operation 3 while source 1 is at full scale and source 0 is well within range.
       Source 1's interpolator saturates, and if its flag still counted, math_overflow would mark
       outputs that do not depend on source 1 at all.
     - serious
     - The arithmetic unit drops source 1's flag for operation 3 in the same stage where it takes
       source 1's sample as zero, so both follow the operation of that step.
     - ``alone`` (alone_a, source 1's interpolator saturates in more than 50 steps of each sign
       in each slot and no output is flagged), ``switch`` (alone_c, the sum on the same samples
       flags exactly those steps)
   * - F2
     - Operation 3 stops requesting source 1, or bypasses stages of the arithmetic because it has
       nothing to add. The reader still sends both streams, so a slot that switches back to the sum
       meets a full source 1 queue, and the outputs of operation 3 leave off the 18-cycle grid that
       the trigger time stamps assume.
     - serious
     - Source 1 is requested, consumed and interpolated as for every other operation, and only its
       sample is left out of the result, so operation 3 keeps the steps, bubbles and latency of the
       sum.
     - ``latency`` (alone_c, operation 3 beside the sum at 18 cycles, and rates_d), ``alone``
       (operation 3 at R = 1, 2 and 4 with deskew, each output at 18 cycles after its completing
       transfer, every record complete)
   * - F3
     - An APPLY switches a running slot between the sum and operation 3 while the other slot runs.
       The operation is read per step, so a step taken under the old settings and computed with the
       new ones, or one computed with the other slot's operation, would mix the two.
     - minor
     - No change. The apply waits until the slot's last step has left the pipeline before it
       copies the settings, and the arithmetic selects each step's operation by its slot tag.
     - ``switch`` (operation 3 and the sum side by side on the same samples, then SLOTk_CTRL alone
       rewritten and applied twice in mid-record in each slot while the other runs at full rate)
   * - F4
     - Software written for version 0x01, where operation 3 behaved as the sum, runs on version
       0x02 and gets source 0 alone without notice.
     - minor
     - The ID version goes from 0x01 to 0x02, so software can tell the two releases apart before it
       uses operation 3.
     - ``switch`` (version field of ID), and the ID read at the start of every run
   * - F5
     - The ECO routes its nets on the released database next to fixed trunk wiring. The router
       holds a fixed wire only to the layer's spacing, and a keep-out of the trunk wires alone left
       the via pads and patches at pins open: 12 signal wires of release 1.0 pass 0.275 to 0.328 um
       from such a shape, under the rule's 0.42 um.
     - serious
     - Every Metal4 and Metal5 shape of a trunk net, pads and patches included, is blocked out to the
       rule's spacing while the ECO routes, and the 12 wires are routed again with it.
     - scripts/clock_trunks.tcl on the 1.1 database (nearest shape of another net measured, no
       miss), run record *Release 1.1*
   * - G1
     - At 150 MHz a source input has 6.667 - 3.3 - 0.22 = 3.15 ns, counted from the mean clock
       arrival at the port registers as the SDC does, for its port buffer, the wire, the logic and
       the setup. The worst path of the 1.0 placement, from src0_valid through the accept and
       request logic to ``src0_ready[0]``, had +0.302 ns at 7.407 ns and would miss by about
       0.44 ns. The insertion of the capture clock earns no credit. The ready latency of one cycle
       is fixed by the interface, so the path cannot be retimed, and a late clock on the ready
       flops would take the same time from the ready outputs.
     - serious
     - The next state of the ready registers is computed from registers for the three cases, a
       transfer to slot 0, a transfer to slot 1 or none. valid, slot and start only select among
       them in the last gates before the flops, which are placed at the west edge.
     - ``order`` (unanswered requests, samples of the other slot, a late reader), ``workload``
       (``FIGURE throughput_pct 100``), ``latency``, ``rates``, and the timing of the source
       inputs in the run record *Release 1.2 trial and closure*
   * - G2
     - Each slot's biquad recursion has two cycles, but they are two one-cycle stages, A into s1 and
       B into y, each with its own clock to Q, setup and uncertainty. The two slots fix the number
       of registers in the loop, so moving the cut between the stages gains nothing. The 1.0
       placement had +0.573 ns on stage A and +0.511 ns on stage B at 7.407 ns, so both miss by
       about 0.2 ns at 6.667 ns.
     - serious
     - The slot selects leave both stages. The slot's a1 and a2 digits and its s2 pair are selected
       a cycle earlier into registers, which works because the digits are static and s2 is written
       two cycles before it is used. The slot tag that steers the s1 select is replicated. Both
       stages and the a2 term are shown met at placement before the back end starts.
     - ``saturation`` (a1 = -1.99 and a2 = 0.995 at R = 1, and the rounding case), ``alone``,
       ``workload``, and the placed timing of both stages and the a2 term in *Release 1.2 trial
       and closure*
   * - G3
     - The worst path of 1.0 runs from a slot's filter bit through the ``cfg[slot3]`` select, the
       filter AND and the b2 partial products to ``b2_carry4``. It takes 6.34 ns of data delay
       under the grade, where 6.03 ns is the most that 150 MHz allows. A register after a recoding
       of b2 would not help, because x is the Booth-recoded operand and b2 the multiplicand.
     - serious
     - Each slot's b0, b1 and b2, with the filter applied, are selected by slot one stage earlier
       into registers (about 110 flops), so the multiply cycle starts at a flop. Every other select
       by a slot tag with about a hundred loads is decoded or replicated a cycle ahead, because the
       slot sequence is known a cycle ahead.
     - ``workload`` (filters in both slots), ``alone`` (alone_a, one slot filtered and the other
       not), ``apply`` and ``switch`` (new settings in mid-record while the other slot runs),
       ``latency`` (18 cycles with and without the filter), and the timing in *Release 1.2 trial
       and closure*
   * - G4
     - The fixes of G2 and G3 add 384 flops. On the outline frozen at the RTL freeze of 1.0, the
       scan netlist of 1.2 starts at 53.32% utilisation, outside the floorplan check's 52% +-0.5,
       while a new 52% outline would move the die and every pin of the abstract that 1.1 handed
       over.
     - minor
     - The outline stays the frozen one, so that 1.2 drops in for 1.1. The floorplan check holds the
       core to that outline and reports a later netlist's starting utilisation, which must lie
       between 51.5% and the 56% ceiling of placement.
     - ``make check-floorplan`` in CI, ``make lef-compare`` in *Release 1.2 trial and closure*
   * - G5
     - A clock gate with four registers drives them directly. The tree stage puts the gate at their
       centre, but one of the four APB control registers of each slot lies 120 um from the others,
       and the ``sg13g2_slgcp_1`` reaches 175 ps at their clock pins at the typical corner, over
       sign-off's 150 ps.
     - minor
     - A register that a clock gate drives directly is moved beside the gate when it lies more than
       50 um away. Only small banks on slow paths are driven directly, so the move costs no timing.
     - sign-off's clock check in *Release 1.2 trial and closure*
   * - H1
     - A table access runs with both slots stopped, so no stage is valid. Gated by their stage's
       valid alone, the coefficient address register (``tbl_en ? tbl_addr : step_phase``) and the
       DOUT capture flops would hold the row of the last step. Every word of a table load would be
       written to that row and a table read would return a stale row. Macro enable flops gated the
       same way would never raise a write and would leave the read enable high while idle.
     - serious
     - The coefficient address opens on ``step_ready | tbl_en``, the capture flops on a valid read
       stage or a table read in that stage, and the macro enable flops stay on the free clock.
     - ``workload`` (the table load before the sustained run), ``apb`` (table read-back), the
       formal comparison of each source with release 1.2 (``make formal``), which must reject the
       address gate without ``tbl_en``
   * - H2
     - Sign-off holds the fanout limit of 8 on clock nets too, so a gate that drives eight leaf
       buffers serves at most 64 registers. A slot's biquad state (152 flops), a settings bank
       (about 160) and an interpolator's staged rows (215) each share one enable, and with one gate
       they need a second buffer level below it.
     - serious
     - At most 64 registers a gate. The tree stage splits a larger gate into clones on the same
       enable, each at the centre of its part of the registers.
     - the tree stage's report and the clock report (largest gate load), sign-off's fanout check on
       clock nets, in the run record *Release 1.3: clock gating at the 150 MHz grade*
   * - H3
     - A phase accumulator, write pointer or fill count gated on its slot's step alone would miss
       the clear of an apply, which comes in a cycle with no step, and the slot would restart from
       its old phase and pointers.
     - minor
     - Each per-slot enable is the slot's step or its clear.
     - ``apply`` and ``switch`` (new settings in mid-record), the formal comparison of the slot
       control and sources with release 1.2, which must reject an enable without the clear
   * - H4
     - The tap lines and the biquad's state are gated in release 1.2 already, and at full load every
       other gate is open, so gating saves nothing in the sustained window, and the added gates'
       clock pins cost power there.
     - minor
     - Clock buffers are sized for their load (``sg13g2_buf_2`` or ``_4`` at a leaf), which is the
       saving at full load.
     - sign-off's power check over the sustained window (``signoff/wme_window.toml``) on the builds
       of 1.2 and 1.3, in the run record *Release 1.3: clock gating at the 150 MHz grade*
   * - H5
     - Equal level counts do not equalise arrival. A gate and its leaf buffer take longer than the
       two buffers they replace, so gated registers arrive late, by 0.09 ns in release 1.2. Launch
       and capture of a stage-to-stage path now part above the gates and lose common-path credit.
     - minor
     - The tree stage balances gated and ungated registers and reports both means. The placed check
       after the tree reads the ``src0_slot`` to ``src0_ready`` path, both biquad loop stages and
       hold at the macro pins.
     - the tree stage's report, the clock report and sign-off's timing, in the run record
       *Release 1.3: clock gating at the 150 MHz grade*
   * - I1
     - Spare scan flops with a tied scan enable break the chains. With dont_touch set before
       placement the stitcher cannot reconnect them, and stitched with scan enable low and their gate
       closed in shift, every chain that holds one shifts a constant.
     - serious
     - Spare flops and gates are scan cells like the others: scan enable and test enable on
       ``scan_en``, reset on the domain's synchronised reset, flops stitched into the chains. Only
       the flops' D is tied. Each spare gate's enable comes from the first spare flop of its
       cluster, which reset clears, because with the enable tied low the timer took the gate's
       output for a constant and left 43 chain endpoints unconstrained.
     - the floorplan check (every flop on a chain), the scan shift simulation through 4,590 flops,
       sign-off's constrained and crossings checks, in the run record *Release 1.4: spare cells at
       the floorplan*
   * - I2
     - The tree stage moves each clock gate to the centre of its registers and reconnects its clock
       input. On a fixed dont_touch spare gate both stop the stage, and a spare gate hung at
       register level clocks its flops late.
     - serious
     - The tree stage knows spare gates by their prefix, leaves them in place and hangs them where
       the design's gates hang. dont_touch is set after the tree stage, on the spare logic cells and
       ties only, since a dont_touch spare flop or gate on a design net stops the resizer (RSZ-3006,
       RSZ-3009). The final stage checks that every cluster keeps its masters.
     - the tree stage's report and the clock report (spare flops' mean arrival, 0.41 ns early,
       kept for power), the final stage's spare count, in the run record *Release 1.4: spare cells and
       the metal-only change stage*
   * - I3
     - No Metal5 wire can cross the delay macros north to south, so the planned crossing for
       ``src0_slot`` to ``src1_ready[0]`` does not exist and the path keeps its detour round the
       stack's east end.
     - serious
     - The delay stack moves 20.16 um east inside the block, and each source's accept gates, ready
       selects and ready flops are held at its own pins. Only the four accept nets cross, down the
       channel west of the stack.
     - ``make placed-paths`` and sign-off's setup slack, in the run record *Release 1.4: the ready
       path across the delay macros* (+0.429 ns in the release run, 1.3: +0.099 ns)
   * - I4
     - Spare outputs are open at the final route, so other nets' Metal2 can cross their pin
       columns, and a new via there shorts. Rerouting every net on a touched cell pulls in the trunk
       net at a spare gate's clock pin, which the held route refuses.
     - serious
     - The final route keeps Metal2 off each open spare output's Metal1 column with a blockage. The
       metal-only change stage routes the changed nets and the non-trunk nets over the pins it uses,
       and always holds the trunk nets.
     - the metal-only change trial with its sign-off and ``make metal-change-bad``, in the run record
       *Release 1.4: spare cells and the metal-only change stage*
   * - I5
     - A closed ``slgcp_1`` still takes about 3 uW at 150 MHz, so forty spare gates with their trunk
       wire cost 0.15 to 0.3 mW. Sixteen cells with 32 tied inputs need about five tie cells a
       cluster. The sustained window's configuration does not include the locked limits, so its
       drop check would be judged at sign-off's default of 5%.
     - minor
     - Budgets of 0.3 mW and about 840 cells. The window's configuration states the block grid's
       1% share of the drop. The chip's TopVia2 spacing is derived again at the window's power.
     - sign-off's power and drop checks on the whole run and on the sustained window, in the run
       records *Release 1.4: spare cells and the metal-only change stage* and *Static drop in the
       sustained window*; both power bars are met (8.060 and 93.00 mW)
   * - J1
     - Slot 0 is applied, source 0 sends the tagged first sample of record A and source 1 sends
       nothing. Slot 0 is applied again for record B, and the reader keeps source 1's samples, so
       source 1 sends A's first sample ahead of B's. The waiting slot takes it as B's start, and
       every output of B follows source 1's samples of A.
     - serious
     - The clear of an apply counts the first samples that a late source still owes the slot, up to
       three a source, and a tagged sample that arrives while its source's count is not zero is
       dropped and counted off in every mode. The reader drops a record that neither source has
       started.
     - ``apply`` (that input, the slot disabled by the second APPLY and enabled by a third with the
       owed sample arriving before or after, and source 0 two records behind)
