Waveform math engine specification
==================================

The waveform math engine (wme) is the block of the oscilloscope ASIC that lines up two acquisition
channels, puts them on a common time grid and filters the result. It receives two 12-bit sample
streams from the acquisition-memory reader and computes two math slots, which leave on one 16-bit
output stream to the display and measurement pipeline. For each slot, a sample of source 0 and a
sample of source 1 are delayed by a whole number of samples, interpolated onto the slot's output
grid, added, subtracted or multiplied, scaled and offset, and passed through a biquad IIR filter.
The two slots take turns cycle by cycle, so at full load one math sample leaves in every cycle.

The engine is built on IHP SG13G2 for the long-life grade. Releases 1.0 and 1.1 run clk_core at
135 MHz, and release 1.2, which this specification describes, at 150 MHz for the scope line whose
acquisition memory controller runs at 300 MHz. It is one flat level with six
SRAM macros and 32,154 standard cells at TAPS = 5, counted without buffers and tie cells in the run
record *Trial synthesis*. The plan estimated 31,000, about a third of them in the biquad. Settings
and the coefficient table are written over APB3 on its own clock. What is seen at the ports and
registers, cycle by cycle, is specified in *Waveform math engine interface*, and what the chip must
provide is collected in *Waveform math engine integration notes*.

.. table:: Main figures

   =========================  ========================================
   Item                       Value
   =========================  ========================================
   clk_core                   150 MHz (6.667 ns), datapath and memories
   pclk                       50 MHz (20 ns), APB3, asynchronous to clk_core
   Throughput                 one math sample per clk_core cycle at full load
   Latency                    18 cycles from the completing transfer to output, limit 22 at deskew 0
   Taps per phase (``TAPS``)  5, chosen by the trial synthesis (6 planned, 5 to 7 accepted)
   Memories                   four 256x64 single-port and two 256x16 two-port SRAM macros
   =========================  ========================================

Function
--------

Slots and sources
~~~~~~~~~~~~~~~~~

Each slot has its own settings for each of the two sources: a rate ratio R of 1, 2 or 4, an integer
deskew D of 0 to 127 source samples and an 8-bit start phase. It also has an operation (sum,
difference, product, or source 0 alone from version 0x02), a gain, an offset, a filter enable and
five biquad coefficients. The two sources of a slot may therefore run at different rates and carry
different skews. The slots share the datapath but keep every piece of state apart.

A slot advances in *steps*, one output sample per step. In every step, each source's phase
accumulator advances by 256/R. A source consumes a new sample on a step where its accumulator wraps,
so at R = 1 it consumes on every step, at R = 2 on every second step and at R = 4 on every fourth.
The consumed sample goes through the source's deskew line into the slot's tap line, and the phase
selects one of 256 coefficient sets of the fractional-delay interpolator.

Number formats
~~~~~~~~~~~~~~

Every value is a two's complement integer. Fraction bits give the scaling of settings.

==============================================  ======  ========================================
Quantity                                        Bits    Format
==============================================  ======  ========================================
Source sample x, delayed sample d, tap t        12      signed integer
Interpolator coefficient C                      16      signed, 14 fraction bits (1.0 = 0x4000)
Interpolated sample a (source 0), b (source 1)  16      signed integer
Gain                                            16      signed, 12 fraction bits (1.0 = 0x1000)
Offset                                          18      signed, in units of x
Arithmetic result x                             18      signed integer
Biquad coefficients b0, b1, b2, a1, a2          18      signed, 16 fraction bits (1.0 = 0x10000)
Biquad state s1, s2                             38, 37  signed, full precision
Biquad output y                                 18      signed integer
math_data                                       16      signed integer
==============================================  ======  ========================================

Exact arithmetic
~~~~~~~~~~~~~~~~

The engine is bit exact to the reference model, and the rules below are that model. Every shift
``>>`` is arithmetic, so it rounds toward minus infinity. ``sat_n(v)`` clamps v to the range of an
n-bit signed number, and the saturation flag of that step is set when ``sat_n(v) != v``.

*Phase and consumption.* Steps of a slot are numbered n = 0, 1, 2 and so on from the start of the
slot's record. For each source, with inc = 256/R (256, 128 or 64)::

   phase[0] = start phase
   phase[n] = (phase[n-1] + inc) mod 256
   step 0 consumes one sample from every source
   step n >= 1 consumes from the source when phase[n-1] + inc >= 256

*Deskew.* Consumed samples of a source are numbered i = 0, 1, 2 from the start-tagged one. With
deskew D, the delayed sample is ``d[i] = x[i-D]`` for i >= D, and 0 before that.

*Tap line.* Each slot has a tap line of TAPS entries per source, all zero at the start of a record.
A consuming step shifts it (``t[j] <= t[j-1]`` for j >= 1, ``t[0] <= d[i]``), so t[0] is the newest
sample. A step that does not consume leaves it as it is.

*Interpolator*, per source and step, after that step's tap line update::

   acc = sum over j < TAPS of C[phase[n]][j] * t[j]
   v   = (acc + 2^9) >> 10
   a   = sat16(v)                       (b for source 1)

A phase whose coefficients sum to 1.0 multiplies a 12-bit sample by 16, so 12-bit full scale lands
on 16-bit full scale.

*Arithmetic*, per step::

   m = a + b                            op 0 (sum)
   m = a - b                            op 1 (difference)
   m = (a * b + 2^14) >> 15             op 2 (product)
   m = a                                op 3 (source 0 alone)
   t = (m * gain + 2^9) >> 10
   u = t + offset
   x = sat18(u)

At a gain of 1.0 this gives x = 4m, which leaves two guard bits for the filter. Op 3 takes source 0
alone from version 0x02 of the ID register, and version 0x01 treated it as the sum. Source 1 is
still consumed and interpolated for op 3 exactly as for the other operations, and only its sample
is left out of m, so the steps of the slot and the latency stay the same.

*Biquad*, transposed direct form II, with s1 and s2 zero at the start of a record::

   w  = b0 * x + s1
   r  = (w + 2^15) >> 16
   y  = sat18(r)
   s1 <= b1 * x - a1 * y + s2           (saturated y, old s2)
   s2 <= b2 * x - a2 * y

With the filter off, y = x and the state is not used.

*Output*::

   z             = (y + 2) >> 2
   math_data     = sat16(z)
   math_overflow = any saturation flag of the step (both interpolators, arithmetic, biquad, output)

With the filter off and a gain of 1.0, math_data is exactly m. The output rounding can only
saturate upward, because the lowest 18-bit y rounds to exactly -32768. From version 0x02 the flag
of source 1's interpolator does not count for op 3, because its sample takes no part in the result.

The state carried from step to step is the phases, the deskew lines, the tap lines and s1 and s2,
each per slot and per source. A turn on which no step is taken (a *bubble*) changes none of them.

Worked example
~~~~~~~~~~~~~~

The numbers below come from the reference model at TAPS = 5 with the coefficient table of the test
cases. Its phase 128 interpolates 2.5 samples behind the newest, with the coefficients (411, -2282,
10268, 10269, -2282).

==============================  ========================================
Step                            Values
==============================  ========================================
Source 0 taps (newest first)    t = (1000, 1200, 1300, 1100, 900), phase 128
Source 0 interpolator           acc = 20,263,100, a = (20,263,100 + 512) >> 10 = 19,788
Source 1 interpolator           t = (-400, -380, -350, -300, -260), acc = -5,378,420, b = -5,252
Arithmetic                      difference, gain 0x0E00 (0.875), offset -2000, so m = 25,040, t = 87,640, x = 85,640
Biquad, first step of a record  b0 = 3023, b1 = 6047, b2 = 3023, a1 = -85,671, a2 = 32,228, so w = 258,889,720, y = 3950
New state                       s1 = 856,265,530, s2 = 131,589,120
Output                          z = (3950 + 2) >> 2 = 988, math_data = 988, math_overflow = 0
==============================  ========================================

Input side
----------

Turns and holding registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A turn bit alternates in every clk_core cycle and is 0 in the first cycle after the synchronised
release of the core reset. A cycle whose turn bit is k is slot k's turn, and slot k can only step in
its own turns. Each source has one holding register per slot, which keeps one 12-bit sample and a
full flag.

Each source has one request bit per slot (``srcN_ready[k]``) with a ready latency of one cycle. A
request made in cycle c is answered by a transfer in cycle c + 1 when the reader presents a sample
of that slot with valid high. Request bits for slot k are raised only in slot k's turns, so the
transfer falls in the cycle just before slot k's next turn, and the step that consumes the sample is
taken in that turn. Every sample thus waits exactly one cycle in its holding register, whatever the
rates. The request bits come straight from flops, and they are worked out one cycle ahead with that
cycle's transfer taken into account.

The source inputs are the tightest port paths. Port budgets count from the mean clock arrival at
the registers, so the tree's insertion earns no credit, and an input has 6.667 - 3.3 - 0.22 = 3.15
ns at 150 MHz for its port buffer, the wire, the logic and the setup. Only the upcoming slot can
take a transfer in a cycle, because a request is raised in its slot's own turn and answered in the
next. The slot control therefore computes the next state of the request bits and of the step
decision from registers for each of the four patterns of the two sources' accepts, and valid, slot
tag and start tag only form the accepts and select among the four results in the last gates before
the flops. Each accept is likewise one of four results from registers, selected by the slot and start
tags. The owed-sample counts take no port: a tagged transfer is registered and counted off in the
slot's turn that follows, which is still before the slot's next transfer. Each source's accept gates, its ready flops with their selects and its request flops are
placed in the rows beside its own pins and held there through global placement, and the step flop,
which takes both accepts too, stands with source 0. Only the accepts then pass between the two
sources, each through a buffer of its own, down the routing channel west of the delay macros
(section Floorplan). A straight run of about 310 um there replaces the detour round the east end of
the delay macros, which took 1.05 ns in four buffers in release 1.3. The math outputs have 6.667 - 3.0 - 0.22 = 3.45 ns for clock to output and the wire, with their registers in
a column at the east edge.

While slot k runs, source N requests for slot k when the step of slot k's next turn consumes from N
and the holding register will be empty after the current turn. On slot k's turn, the step is taken
when every source that it consumes from has its holding register full, and the step empties those
registers. Otherwise the turn is a bubble. A full holding register blocks only its own slot. When
the reader answers every request, each running slot steps on each of its turns, and the two slots
together give one output per cycle.

Start tags
~~~~~~~~~~

Each stream carries a start tag (``srcN_start``) that marks the first sample of a slot's record.
After an apply, a slot discards each source's samples up to the start-tagged one and starts both
sources from those two samples. An apply can therefore never leave the two sources of a slot shifted
against each other, however many samples were in flight when it began. Start tags are ignored while
the slot runs.

A source can still owe the slot the first sample of an older record. When an apply ends a record
whose first sample one source has sent and the other has not, and the slot has not yet taken step
0, the late source sends that tagged sample later, because the reader keeps every sample until it is
transferred. The clear of the apply therefore counts one owed first sample for the late source, up
to three a source, and each tagged sample that arrives for the slot while its source's count is not
zero is dropped and counted off, in every mode. A running slot owes nothing, since it started only
after both sources had sent their first samples. A record that neither source has started is
dropped by the reader and needs no count.

Slot modes
~~~~~~~~~~

Each slot is in one of four modes. The mode sets which requests the slot makes and what becomes of a
sample that is transferred for it.

.. list-table::
   :header-rows: 1
   :widths: 16 26 28 30

   * - Mode
     - Entered
     - Requests
     - Transferred sample
   * - disabled
     - active enable is 0, also after a core reset
     - in every turn of the slot, from both sources
     - dropped, and a tagged one counts off an owed first sample
   * - stopped
     - start of an apply, until its clear
     - none
     - taken as in the mode before the stop if it answers a request made before the stop, and
       what is held is discarded by the clear
   * - waiting
     - enabled, after the clear that ends an apply
     - from each source whose holding register is empty
     - dropped without a start tag, held with one, unless its source owes an older first sample,
       which is dropped and counted off
   * - running
     - waiting slot with both holding registers full, on its turn (step 0)
     - from a source that the next step consumes from, when its holding register will be empty
     - held, consumed by the next step

A disabled slot requests and drops every sample, so a reader that keeps sending its samples can
never block the other slot. A stopped slot requests nothing, and the reader's per-slot queues let
the other slot run on at full rate.

Pipeline and latency
--------------------

Once a step is taken its sample passes through a fixed pipeline that never stalls. Every step takes
the same path through the macros, the interpolators, the arithmetic unit and the biquad, whatever
the rate, deskew, operation and filter setting, so the latency is one constant. In the table, S is
the turn cycle in which the step is taken.

.. list-table::
   :header-rows: 1
   :widths: 16 62 22

   * - Cycle
     - Work
     - Unit
   * - S
     - step decision from the slot control registers, macro input flops loaded at the end of S
     - slot control, source
   * - S+1
     - macros sample their inputs (deskew write and read, coefficient read)
     - source
   * - S+2
     - macro outputs captured by flops next to the pins
     - source
   * - S+3
     - delayed sample selected (bypass for D = 0, zero before the line has filled), tap line
       shifted, coefficient words registered at the multipliers
     - source
   * - S+4 to S+6
     - multiply, sum, round and saturate, interpolated sample registered at the end of S+6
     - source
   * - S+7 to S+10
     - sum, difference, product or source 0 alone (S+7), the slot's gain digits and offset
       registered (S+8), gain, offset and saturation, x registered at the end of S+10
     - arithmetic
   * - S+11 to S+14
     - x moved into the biquad and recoded, the slot's b0 registered (S+11), b0 times x compressed
       (S+12) and added up (S+13), b1 and b2 times x compressed and loop stage B (S+14), y
       registered at the end of S+14
     - biquad
   * - S+15
     - loop stage A and the a2 term, which update the slot's state from y, and output rounding and
       saturation of y
     - biquad, output
   * - S+16
     - port registers loaded at the end of S+16
     - output
   * - S+17
     - math_valid high with the sample
     - ports

The latency from step to output is therefore L = 17 cycles. Each unit hands on a registered sample
with its valid bit, slot tag and accumulated overflow flag (interpolators in S+7, arithmetic in
S+11, biquad in S+15).

The latency figure of the specification is counted at the ports. It runs from the transfer that
completes a step's inputs to the cycle in which math_valid carries that step's output. The
completing sample is transferred in S-1 and used by the step in S, so the figure is L + 1 = 18
cycles at every rate, operation and filter setting, with one or both slots running, against the
limit of 22 cycles. A sample that waits for the other source of its slot is older by two cycles for
each turn it waits (20 cycles after one late turn, 24 after three). With a deskew of D, the first output that uses a sample comes D
consuming steps of that source later, which the limit allows for. The testbench measures the figure
at R = 1, 2 and 4 and with one slot running.

Biquad loop
~~~~~~~~~~~

Because the slots alternate, step n + 1 of a slot comes two cycles after step n, and the recursion
from y back to y must close in those two cycles. It holds one 18x18 multiply (a1 times y), two
additions and a rounding saturate. The biquad keeps s1 and s2 of each slot as carry-save pairs, a
sum word and a carry word of 38 bits each. The loop and the a2 term are built as follows:

* Stage B, in S+14, adds the slot's s1 pair to b0 times x through one row of full adders and one
  38-bit carry-propagate adder. It then rounds, saturates and registers y. The top five bits of the
  sum are formed for both values of the carry into bit 33, so the saturation test waits only for
  that carry.
* Stage A, in the following cycle, compresses the Booth partial products of -a1 times y with the
  b1 times x pair and the slot's s2 pair into the slot's next s1 pair.
* The a2 term is built in the same cycle beside stage A. The partial products of -a2 times y and the
  b2 times x pair are compressed into the slot's next s2 pair. Stage A takes s2 as two more rows, so
  s2 stays in carry-save form and the a2 term needs no adder.

Counted from step n, the s1 pair is therefore ready for stage B of step n + 1 in S+16, and the s2
pair for its stage A in S+17. The feed-forward products are formed ahead of the loop. b0 times x is
compressed to a pair in S+12 and added up in S+13, with the rounding constant 2^15 as one more row,
so it reaches stage B as one word. b1 and b2 times x are compressed in S+14 and kept as pairs.

The a1 and a2 coefficients are negated and Booth-recoded once per slot, in the clear cycle that ends
an apply, and held in registers of that slot, so the loop starts from ready digits. With the filter
off, b0 is forced to 1.0 and the other four coefficients to 0, rather than the section being
bypassed. Every step then keeps the same path and latency, y equals x exactly and the state stays
at zero.

At 150 MHz neither loop stage nor any multiply may start with a select by slot, because the slot
tag drives well over a hundred loads and its buffer tree alone took up to 2.1 ns in the trial of
the 1.1 RTL at 6.667 ns. The slot sequence is known a cycle ahead, so every such select is made a
cycle earlier into registers:

* b0, b1 and b2 of the coming step, with the filter applied, and x in Booth digits, one copy of the
  digits for each multiply.
* The s1 pair that stage B reads, selected by the slot two stages ahead. When stage A is valid, it
  is writing the s1 of the slot that stage B takes next, so its new pair is taken in place of the
  stored one.
* The a1 and a2 digits and the s2 pair of the coming stage A. The last row of the a1 partial
  products depends only on the digits, so it is compressed with the s2 pair in the same cycle, and
  stage A reduces 13 rows in five levels rather than 14 in six.
* y itself is registered three times, once for the a1 rows, once for the a2 rows and once
  (``bq_data``) for the output, so that each copy drives one multiplier.

These registers are never stale on a valid step. A clear comes only with the slot drained, 20
cycles after its stop against 17 from step to output, the digits change only on a clear, and the
slot's state changes only on its own steps, which are at least two cycles apart. Equal registers
are marked keep, because synthesis would otherwise merge the copies back into one flop.

The table gives the slack of each stage in the placement of the frozen RTL (commit 9d9c2e9), with
ideal clocks and placement parasitics, and after the global-route estimate, from the run record
*Release 1.2 trial and closure*.

.. table:: Biquad loop at 6.667 ns, placement and global-route estimate

   ========================  =========  ================  =========================================
   Stage                     Placement  Global route      Worst endpoint
   ========================  =========  ================  =========================================
   stage B                   +0.676 ns  +0.221 ns         ``u_biquad.y_a2[10]``, a copy of y
   stage A                   +0.980 ns  +0.451 ns         ``u_biquad.s1_sum_at3[9]``, stage B's s1
   a2 term                   +1.290 ns  +0.840 ns         ``u_biquad.g_slot[0].s2_sum``
   ========================  =========  ================  =========================================

Memories
--------

==============================  ===============================  ===============  ==========================
Instance                        Macro                            Size (um)        Use
==============================  ===============================  ===============  ==========================
source 0 coefficient a, b       RM_IHPSG13_1P_256x64_c2_bm_bist  784.48 x 118.78  source 0 copy of the table
source 1 coefficient a, b       RM_IHPSG13_1P_256x64_c2_bm_bist  784.48 x 118.78  source 1 copy of the table
source 0 delay, source 1 delay  RM_IHPSG13_2P_256x16_c2_bm_bist  419.95 x 136.97  deskew lines of both slots
==============================  ===============================  ===============  ==========================

Each source reads its own phase in every cycle, so the 256-phase table is held twice. A phase has
eight 16-bit coefficient slots in 128 bits, split over two macros at the same address (the phase).
Only the first TAPS coefficients are used, and the others are stored and read back but change no
output.

.. table:: Coefficient table layout

   ==========  ===========================  ===================
   APB word w  Coefficients                 Macro bits
   ==========  ===========================  ===================
   0           0 (low half), 1 (high half)  macro a, bits 31:0
   1           2, 3                         macro a, bits 63:32
   2           4, 5                         macro b, bits 31:0
   3           6, 7                         macro b, bits 63:32
   ==========  ===========================  ===================

A table write goes to both copies in the same cycle under the 32-bit bit mask, and a read returns
source 0's copy. The table has no reset and keeps its contents through both resets, so software
loads it once after power-up.

Each delay macro holds both slots' deskew lines, with the slot in address bit 7 and a 7-bit write
pointer below it. On each step that consumes a sample, port A writes the sample at the slot's write
pointer and port B reads the sample D steps older. The macro does not forward a write to a read of
the same address, so D = 0 takes a chain of bypass registers of the same depth instead. A fill count
per slot returns zero until D samples have been written since the record started.

The slow-corner read path of the 256x64 macro sets the pipeline around it. Its clock-to-DOUT is
5.24 ns at 8 fF and 5.43 ns at the 64 fF that DOUT may carry, and the long-life late derate brings
that to 6.05 ns. At 150 MHz the budget leaves nothing for the wire and the clock, so each macro's
clock is planned to arrive 0.3 to 0.5 ns before its capture flops.

.. table:: Macro read budget, slow corner (ns), at 135 MHz and at 150 MHz

   ====================================================  =======  =======
   Item                                                  135 MHz  150 MHz
   ====================================================  =======  =======
   clk_core period                                       7.407    6.667
   clock to DOUT at 64 fF, with aging derate and OCV     -6.05    -6.05
   capture flop setup, derated                           -0.37    -0.37
   setup uncertainty                                     -0.22    -0.22
   macro clock ahead of the capture flops                         +0.30
   left for the wire to the capture flop and clock skew  0.77     0.33
   ====================================================  =======  =======

Every DOUT bit therefore goes straight into a flop, with no logic in front of it. After global
placement the flow moves each of these capture flops to just outside the halo in front of its pin.
In the placement run at TAPS = 5 all 248 of them lie within 24 um of their pins, so DOUT carries far
less than 64 fF. The tree stage then sets each macro's clock 0.3 to 0.5 ns ahead of the mean
arrival at its own capture flops (section Clock). The earlier macro clock takes the same amount
from the input paths, which keep about 4 ns of setup, and makes the long input hold easier. The captured
coefficient bits then reach their multiplier through one buffer level, because each bit feeds about
12 Booth selects and the kit's fanout limit is 8. The macro input hold times are long at the slow
corner (0.85 ns on address, 1.02 ns on data and mask), so hold repair adds delay cells next to the
macro pins. Pins that are tied (BIST inputs inactive, A_DLY and B_DLY at 1, the delay macros' masks)
need none. The flops that drive macro inputs have no reset, so a reset edge near a clock edge cannot
write a wrong word.

The SRAM views state only part of the metal and gate area behind each pin, so a route into or out
of a macro can break the antenna rule in the GDS while the router's antenna check passes. An
antenna diode therefore stands just outside the halo in front of every macro input that logic
drives, and one beside every gate that a macro output drives. The clock pins get theirs in the tree
stage, which times each macro's clock with that load (section Clock), and the other pins before the
first global route. A delay or slew cell that a later repair puts at a pin gets its own diode in the
same way. Inputs
held by a tie cell need none, because the tie cell stands beside the pin. ``make antenna-gds``
judges the final GDS, macros included, with the kit's antenna deck made stricter at run time, so
that a diode counts only from the metal that joins it to the gate. Its ratio is an upper bound, and
a ratio of up to 220 against the limit of 200 is listed but allowed to stand.

Control and configuration
-------------------------

Slot settings are written into staging registers on pclk, which have no effect until they are
applied. A write to APPLY copies a slot's staging registers into its transfer registers and raises
that slot's request to the core. The core then stops the slot, waits 20 cycles until its last step
has left the pipeline (L + 2 = 19 would do), copies the transfer registers into the active settings
and pulses the slot's clear in the next cycle. The clear empties the slot's holding registers,
resets its deskew write pointers, fill counts and phases, zeroes its tap lines and biquad state and
puts the slot in the waiting mode. The core then acknowledges, and the APB access completes. The
other slot keeps running throughout and loses no output.

A table access crosses to the core in the same way and is carried out only when both slots are
disabled (active enable 0) and no apply is in progress. Otherwise it completes with an error and
changes nothing. The datapath and the table port share the coefficient macros' inputs, so this rule
is what keeps table loading and traffic apart.

There are three request channels (apply slot 0, apply slot 1, table), each a four-phase request and
acknowledge with synchronisers on both sides. Their rules keep every crossing coherent through
either reset:

* The transfer registers (settings, table address, data and mask) are loaded when a request starts,
  stay stable until the channel is idle again and are not reset by presetn. A request cut by presetn
  is therefore completed by the core with the data it started with, or not at all.
* The core returns a busy level from the moment it sees a request until its side is idle again. The
  pclk side starts a request only when busy, done and its own request are all low, and it treats
  every channel as busy for three pclk edges after presetn.
* After its own reset the core ignores a request for 15 clk_core cycles and then waits until it sees
  the request low. A request raised before a core reset is therefore never served late, and no stray
  acknowledge can complete a later access.

A core-up flag on the pclk side is held by a three-flop reset synchroniser on pclk, which the core's
own synchronised reset clears and releases. We take the core's reset rather than the pin, so that a
short pulse on rst_core_n resets the core and the flag together or neither of them. With both
cleared from the pin, a pulse that cleared only the core's synchroniser would leave an access
waiting for ever, and one that cleared only the flag would end a table write with PSLVERR and still
let the core write it. The APB response logic sees the flag only through two further pclk flops, so
no access ever completes on an edge that lies close to the asynchronous clear. While the flag is
low, an APPLY or table access completes with PSLVERR and has no effect. The window in pclk edges is
given in *Waveform math engine interface*, section Resets.

STATUS shows the core's own mode of each slot, its active enable and whether it is stepping a
record, through two-flop synchronisers on pclk. The running bit is registered in the core and falls
when an apply stops the slot, about 20 cycles before the enable can change, so the two bits of a
slot never change in the same cycle and a read sees either the old mode or the new one.

The quiet window of the core covers the time that the pclk side needs to notice a core reset. The
core-up flag falls up to two pclk edges after rst_core_n, and until then the pclk side can still
raise a request. It drops that request at the third edge and raises apb_pready with apb_pslverr at
the fourth, so the access completes with PSLVERR at the fifth (one edge later when rst_core_n falls
within the setup window of a pclk edge). An APPLY or table access whose setup phase ends at the
second edge ends the same way, after two wait states. Without the window, the core would come out
of a short reset, see the request low and then high, and serve it, so an APPLY could enable a slot
behind an access that reported an error. The 15 cycles, less the two of the core's request
synchroniser, hold three pclk periods as long as pclk runs faster than about 34.6 MHz (three
periods of 28.9 ns within 13 cycles of 6.667 ns, where the 135 MHz releases allowed 31 MHz). The
specification's 50 MHz meets this.

Resets
------

rst_core_n belongs to clk_core and presetn to pclk. Both are asserted asynchronously and released
through a two-flop synchroniser in their own domain. Either one can be asserted alone at any time,
and each must stay low for at least 5 ns. In the kit's slow-corner Liberty the scan flop's minimum
reset pulse grows from 0.18 ns at a sharp edge to 2.08 ns at a 1.26 ns transition. At the 1.0 ns
limit of data nets it is about 1.8 ns with the aging derate, and a shorter pulse can clear one flop
of a synchroniser and not the other.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Reset
     - Clears
     - Keeps
   * - rst_core_n
     - pipeline valid bits, turn bit, holding registers and slot modes, active settings (both slots
       disabled), core side of the request channels, output registers, src ready bits, and through
       the core-up flag STATUS.core_ready
     - coefficient table, staging registers, TABLE_MASK, transfer registers
   * - presetn
     - staging registers, TABLE_MASK, APB outputs, pclk side of the request
       channels (with a three-edge holdoff after release)
     - transfer registers, active settings and traffic of the core, slot modes shown in STATUS,
       coefficient table

After a core reset both slots are disabled, and software applies again with the staging registers
it already holds. After presetn alone the core runs on with its active settings. In test_mode the
reset synchronisers are bypassed so that the reset pins drive the flops directly.

Floorplan
---------

The core is a rectangle with an aspect ratio of 1.5, long side east-west, whose area gives 52%
utilisation (standard cells of the synthesized scan netlist plus macros, over the core area). The
six macros take 487,763 um2. The floorplan script computes the outline from the scan netlist and
rounds the width up to whole sites (0.48 um) and the height up to whole rows (3.78 um), which fixes
it at RTL freeze. Before the trial synthesis the cell area was an estimate of 520,000 to 550,000
um2. At TAPS = 5 the scan netlist holds 550,585 um2 of standard cells, and the last column gives the
outline built from it in the TAPS = 5 run of the run record *Placement on the designed floorplan*.

.. table:: Outline at the estimated cell area and as built

   ============================================  ===========  ===========  ==============================
   Figure                                        520,000 um2  550,000 um2  Built, 550,585 um2
   ============================================  ===========  ===========  ==============================
   Core area, (cells + 487,763) / 0.52, um2      1,938,006    1,995,699    1,996,824 (2,002,074 rounded)
   Core width, sqrt(1.5 x area), um              1,705        1,730        1,730.88
   Core height, width / 1.5, um                  1,137        1,154        1,156.68
   Utilisation at the floorplan                  52%          52%          51.86%
   North gap, width - 2 x 784.48, um             136          161          161.60
   Middle band, height - 2 x 118.78 - 40, um     859          876          878.72
   Each source band beside the delay macros, um  293          301          302.06 south, 302.35 north
   Cell density in the area left by the macros   35.9%        36.5%        36.4%
   ============================================  ===========  ===========  ==============================

The rounding of the outline leaves the built utilisation just under 52%, and placement brings it to
53.27% with its buffers and repairs. The built north gap is 0.32 um narrower than the formula gives,
because the east macros sit on the 0.48 um track grid just inside the east edge. The built middle
band and source bands follow from the pin channel of 40.40 um and the delay macros placed on the
0.42 um track grid.

The macro rows fit only in a core at least 1,640 um wide. Two coefficient macros of 784.48 um and
the north gap of at least 50 um come to 1,619 um, and the rest leaves room for the macro halos. At
52% and 1.5:1 that width corresponds to about 445,000 um2 of cells. The floorplan script stops with
an error when the gap comes out under 50 um, because the coefficient macros would then have to turn
into columns and the floorplan be reviewed again. The die adds a margin of 10.08 um east and west
and 11.34 um north and south, whole sites and rows, around the core, so the built die is 1,751.04 x
1,179.36 um.

Macro placement follows the data flow, which runs west to east past the macros rather than over
them:

* The coefficient macros form two rows along the long edges, one macro at each end of a row. Source
  0's pair lies along the south edge with its pins facing up, and source 1's pair along the north
  edge with its pins facing down. The gap in the middle of the north row is at least 50 um wide.
* A pin channel of at least 40 um runs between the north core edge and the north macro row, so that
  every north pin can reach the gap. It is kept free of cells. The north row sits on the 0.42 um
  track grid, which makes the built channel 40.40 um.
* Both delay macros lie back to back at the west end of the middle band, centred on it, with the
  2.47 um between them that the n-well spacing of 2.1 um takes on the track grid. Source 0's faces
  down, toward its band, and source 1's faces up. They stand 20.16 um east of the west core edge.
  No layer crosses them north to south (Metal1 to Metal4 are blocked, and Metal5 runs east-west
  with their supply stripes), so this channel, kept free of cells, and the 10.08 um die margin
  beside it carry the nets between the two sources' ready logic on Metal2 and Metal4.
* Source 0's input and holding registers, tap lines and multipliers fill the band between its delay
  macro and its coefficient row, and source 1's the band on the north side. At TAPS = 5 macro a
  holds coefficients 0 to 3 and macro b coefficient 4, and the five multipliers of each source line
  up west to east in tap order along the row. The flow sets no region for them, and global placement
  puts them there from their connections.
* The arithmetic unit lies in the middle of the band and the biquad at its east end, with the biquad
  loop kept compact, and the output registers form a column at the east edge.
* The APB staging registers and the clk_core end of the request channels lie in the middle band
  south of the north gap.

The floorplan script places the macros from the core outline. In the floorplan of release 1.4 they
land as follows, with the lower-left corner in die coordinates.

.. table:: Macro placement as built

   ===========================  ===========  ================  =========
   Instance                     Orientation  Lower left (um)   Pins face
   ===========================  ===========  ================  =========
   ``u_src0.u_coef_a.u_macro``  MX           10.08, 11.34      north
   ``u_src0.u_coef_b.u_macro``  MX           957.60, 11.34     north
   ``u_src1.u_coef_a.u_macro``  R0           10.08, 1,008.84   south
   ``u_src1.u_coef_b.u_macro``  R0           957.60, 1,008.84  south
   ``u_src0.u_delay.u_macro``   R0           30.24, 432.18     south
   ``u_src1.u_delay.u_macro``   MX           30.24, 571.62     north
   ===========================  ===========  ================  =========

Every macro has a 10 um halo. Metal1 to Metal4 are blocked over the macros, and Metal5 over them is
kept for the macro supply stripes and the few signals that must cross.

.. table:: Pins

   =====  =====  ======  ========================================
   Edge   Count  Layer   Ports
   =====  =====  ======  ========================================
   west   34     Metal3  src0 and src1 streams, each beside its own band
   east   19     Metal3  math stream, in the middle band
   north  104    Metal2  APB, clocks, resets, test_mode, scan_en, scan_in, scan_out, within the gap
   =====  =====  ======  ========================================

The north pins sit on a pitch of two tracks (0.96 um), so the 104 of them take 100 um. They fit the
built gap of 161.60 um on Metal2 alone, and the flow would add Metal4 only if the gap were short of
slots. In the TAPS = 5 placement run they lie between x = 835.20 and 956.16 um, all within the gap.

Power grid
----------

The standard-cell rows carry VDD and VSS on Metal1 rails. Vertical TopMetal1 straps (2.2 um wide at
a 60 um pitch) cross the whole core and are the block's supply pins, joined to the rails by via
stacks. Over each macro, horizontal Metal5 stripes cross the macro's Metal4 supply pins (VDD!,
VDDARRAY!, VSS!) and connect up to the TopMetal1 straps. Metal5 is otherwise left to signals.
TopMetal2 belongs to the chip, which feeds the straps from it.

The static drop on VDD and on VSS may be at most 2% of the supply (24 mV at the nominal 1.2 V).
In the chip the drop of the chip's network down to the block's pins adds to the block's own, so the
limit is shared out between the levels. The block's grid is designed for at most 1% (12 mV), and
the other 1% is left to the chip's network, as the integration notes state.

Sign-off measures the drop on the block alone, with the grid fed at its TopMetal1 pins, at two
powers. The main configuration takes the power of the whole workload run, which is mostly the table
load with both slots stopped (7.76 mW in release 1.3), and judges it against the specification's 2%.
The window's configuration takes the power of the sustained window, with both slots at full rate
(92.73 mW in release 1.3), and judges it against the block's 1%. The window sets the current that
the grid and the chip's connection to it must carry.

Sign-off feeds each net over the whole length of all 29 of its straps at once. On that model release
1.3 drops at most 1.23 mV (0.102%, on VSS) in the sustained window, at the west end just south of
source 0's delay macro. The chip reaches the straps only through TopVia2 arrays where its own
TopMetal2 straps cross them, so each strap carries its current along TopMetal1 to the nearest array,
and through the array. We hold the block's part, the measured drop and this path together, to half
of its 1% (6 mV). The other half is kept for current that is not spread as assumed here and for
later changes to the block. The current is the window's 92.73 mW and the 0.3 mW budget of the spare
cells. With the current spread evenly along the straps, a strap between two arrays P apart drops
i r P²/8 at its middle, and each array passes i P.

.. table:: Spacing of the chip's TopVia2 arrays on the block's straps

   =============================================  ================
   Quantity                                       Value
   =============================================  ================
   Current of each net, 93.0 mW at 1.2 V          77.5 mA
   Straps of each net, length                     29, 1,157 um
   Current per um of strap, i                     2.31 uA/um
   Strap resistance, 0.021 ohm/sq over 2.2 um, r  9.5 mohm/um
   TopVia2 array of two cuts at 2.2 ohm each, R   1.1 ohm
   Added drop, i r P²/8 + i P R, at most          4.77 mV (6 less 1.23)
   Largest array pitch P                          933 um
   Array pitch required of the chip               600 um (2.52 mV)
   Current through one array at 600 um            1.39 mA
   =============================================  ================

The 600 um leaves room for current that is not spread evenly. In the window of release 1.3 the
straps between x = 320 and 780 um carry 3.1 to 3.6 mA each against a mean of 2.7 mA, more of it in
their south half. A strap end may lie at most half the pitch (300 um) beyond its last array. On the
1,157 um straps of this block, two TopMetal2 straps of each net that cross the block about 290 um
and 870 um above the south core edge meet both rules. Sign-off's drop check with its sources at
those 58 crossings of each net, taken as ideal (run record *Static drop in the sustained window*),
gave 2.01 mV on VDD and 2.23 mV on VSS in the window on the 1.3 build, and no crossing passed more
than 1.72 mA, which adds 1.9 mV across its array. The block's part therefore stays below 4.2 mV
(0.35%) at full load.

Release 1.0 derived the same pitch from its whole workload run (24.6 mW, run record *Whole sign-off
from a clean checkout*), with the rule that the path add no more than the measured drop once again
(0.9 mV, at most 742 um). Applied to the window's current, that rule would ask for an array every
350 um, four TopMetal2 straps of each net, while the block's part stays under 0.4% with two. The
half share is therefore the rule now.

A 2.2 um strap takes one column of cuts (0.9 um cut and 0.5 um enclosure on each side), so two cuts
1.06 um apart along the strap need a TopMetal2 strap at least 3.86 um wide. At 1.72 mA, under 1 mA a
cut, an array is far below the kit's current limit for its cuts.

Clock
-----

Both clock pins enter at the north gap. The clk_core tree runs south through the gap and spreads over
the middle band and the two source bands, and the small pclk tree serves the APB logic under the
gap. No clock trunk has to cross a macro. Each clock buffer drives at most 8 loads, the kit's
fanout limit.

The tree stage builds both trees itself, level by level from the sinks up. At each level the loads
are grouped by position and each group gets one buffer at its centre, with the number of groups
chosen so that every driver has four to eight loads in the fewest levels. Once the tree stands,
every buffer takes the smallest of ``sg13g2_buf_2``, ``_4``, ``_8`` and ``_16`` that keeps the slew
at its loads within 0.12 ns at the typical corner and 0.35 ns at the slow one, at every level. A
leaf buffer with eight flops and 50 um of wire is therefore a ``buf_2`` or ``buf_4``, and only the
root and the buffers over the longest nets are ``buf_16``. Earlier builds held
the nets that feed further tree cells to 0.08 and 0.2 ns, which made most buffers above the gates
``buf_8`` or ``buf_16`` and cost about 0.1 mW of clock power for 0.06 ns less insertion. With some
3,700 clk_core sinks that gives five levels from the port to a gated register and six to a free
one, and an insertion delay near 1.4 ns at the slow corner (1.384 ns in release 1.4).

Every register, clock gate and macro hangs on the same tree. A gate of more than 64 registers is
first split into clones on the same enable (``GATE_part1``, ``GATE_part2`` and so on), each at the
centre of its part of the registers, so that no gate serves more than 64. A gate sits at the centre
of its registers and drives four to eight leaf buffers within 20 um of it, since the gate cell
reaches the 0.5 ns transition limit near 70 fF. A gate of seven registers or fewer drives a single
leaf buffer. With that light load it is about as fast as a buffer, so it hangs one buffer deeper, on
a buffer shared by up to four such gates and sized to bring their registers' mean arrival nearest
the gated mean. A gate and its leaf buffer take longer than the two buffer levels that they replace,
so the few registers that no gate serves hang on a branch of their own, one buffer deeper, whose
upper buffers take the sizes that bring their mean arrival nearest the gated registers' mean. The
stage reports both means.

Each SRAM macro's clock pins get a buffer beside the macro, and each clock pin an antenna diode in
front of it (section Memories). The stage times the tree, computes the
mean arrival at that macro's DOUT capture flops, and keeps the buffer size whose clock arrives
nearest 0.4 ns ahead of them, within the planned 0.3 to 0.5 ns. The size moves the macro clock by
0.03 ns at most, so where the lead stays above 0.5 ns the stage puts up to two more buffers in front
of it, each halfway to its driver. This lead is useful skew on purpose. The read paths gain it, and
the macro input paths, which start at flops on the later register clock, lose it against several
ns of slack. The stage report lists the levels, fanout per level, insertion, skew and each macro's
lead at placement, and the clock report (``make clock-report``) gives each macro's lead on the
extracted final database and fails outside 0.3 to 0.5 ns.

Every clock net from the root to the last buffer before the flops is a trunk net. In the netlist
that is every net from a clock port, or from the output of a clock buffer, inverter or clock gate,
that feeds at least one further buffer, inverter or clock gate, even where it also feeds register
or macro clock pins. A trunk net carries a non-default rule of double width and double spacing
(0.40 um wide and 0.42 um apart on Metal4 and Metal5) and runs on Metal4 and Metal5 only. Below
Metal4 it may have only the via stack and its landing pad at each of its pins, which means at most
3 um of Metal1 to Metal3 wire at any one pin, none of it more than 1 um beyond the pin. A net that
feeds register and macro clock pins alone is a leaf net and is routed freely. The flow routes the
trunk nets first and by themselves, with Metal2 and Metal3 open only around their pins, and then
routes every other net around them. Every register clock pin on a trunk net gets an antenna diode
beside it when the tree is built, because the long Metal4 runs to these small gates can break the
antenna rule and the fixed trunk wiring cannot take a diode afterwards. The tree stage sizes its
buffers and the SRAM leads with all these diodes in place. After it, only the router's own antenna
repair can still add a diode to a clock net, where a routed wire breaks the rule.

The rule's spacing applies to every shape of a trunk net on Metal4 and Metal5. That includes the
Metal4 and Metal5 pads of the via stack at each pin and the small patches that the router adds, not
only the wires. The pin stubs below Metal4 are the only part of a trunk net that is held to the
layers' own spacing. The trunk check (``make clock-trunks``) reads the spacing from the rule in the
database and measures each trunk shape against every shape of another net on the same layer. The
other shapes are signal wires and vias, other trunk nets, the VDD and VSS stripes and via arrays,
ports, and the pins and obstructions of the macros. The distance is taken from edge to edge, and
straight across between two corners where the shapes do not face each other, so that a shape
overlapping another net counts as zero. The check lists every place where a trunk shape comes closer
than the rule allows, and its report gives the smallest distance found even when there is none.

Clock gates are ``sg13g2_slgcp_1`` cells behind a wrapper, with the test enable on scan_en. They
serve the settings and table registers of both clocks and, from release 1.3, every register group
of the datapath (section Clock gating). The netlist at TAPS = 5 holds 75 of them, 51 on clk_core
and 24 on pclk, and the tree stage splits them into 111.

The constraints set a maximum transition of 0.5 ns on clock nets and 1.0 ns on data nets, at the
derated slow corner. The long-life grade adds the 6% end-of-life derate to late cell delays at the
slow corner, and the fast corner, where hold is checked, carries the 5% OCV alone.

.. table:: Derates

   ===================  ===================  ==========  =====================
   Corner               Cell late            Cell early  Nets
   ===================  ===================  ==========  =====================
   slow, 1.08 V, 125 C  1.05 x 1.06 = 1.113  0.95        1.05 late, 0.95 early
   fast                 1.05                 0.95        1.05 late, 0.95 early
   ===================  ===================  ==========  =====================

Setup uncertainty is 220 ps on clk_core and 600 ps on pclk, and hold uncertainty is 50 ps on both.
Paths between the two clocks pass only through synchronisers or held transfer registers, so each
crossing is bounded to one clk_core period instead of being cut.

Clock gating
------------

Release 1.3 gates the clocks of the datapath where no data moves. The engine spends most of its
time with both slots stopped, for instance while software loads the coefficient table or while a
math channel is off, and an ungated clk_core scan flop takes about 6.6 uW at 150 MHz at the typical
corner whatever its data does. In release 1.2, 2,385 of the 3,676 clk_core flops sat below no gate,
and the clock reached them in every cycle.

Every register group of the pipeline now hangs on a clock gate (``wme_clock_gate``, an
``sg13g2_slgcp_1`` with its test enable on scan_en) that opens only in a cycle in which the stage
before holds a valid step. The gate's enable is that stage's registered valid bit, taken straight
from its flop or through at most two gates of logic. The gate's clock arrives one or two tree levels
ahead of its registers' clocks, so the enable path has a little less than a period, and about 5 ns
of it is left at the slow corner. The valid bits, the slot tags, the table read tags and the control
that decides a step stay on the free clock. Every consumer of a stage's data is qualified by that
stage's valid bit, so a register that holds its old value through a bubble changes no output. At
full load every stage is valid in every cycle and the gates stay open. With both slots stopped they
open only for table accesses.

.. list-table:: Gated register groups of clk_core
   :header-rows: 1
   :widths: 14 40 8 30 8

   * - Unit
     - Registers
     - Flops
     - Enable
     - Gates
   * - slot control
     - held samples ``hold_data`` of each slot
     - 2 x 24
     - the slot's enable setting and a request for that slot from either source
     - 2
   * - slot control
     - phase accumulator ``phase`` of each slot
     - 2 x 16
     - the slot's clear, or ``step_ready`` in the slot's turn
     - 2
   * - source
     - macro input data and addresses, first step flags (``delay_wr_addr``, ``delay_wr_data``,
       ``delay_rd_addr``, ``consume_s1``, ``bypass_s1``, ``zero_s1``)
     - 30
     - ``step_ready``
     - 1
   * - source
     - coefficient address ``coef_addr``
     - 8
     - ``step_ready`` or ``tbl_en``
     - 1
   * - source
     - bypass samples and step flags of the second stage
     - 15
     - ``valid_s1``
     - 1
   * - source
     - coefficient captures ``coef_captured_a`` and ``coef_captured_b``
     - 128 (source 1: 80)
     - ``valid_s2`` or ``table_read_s2``
     - 1
   * - source
     - deskew capture ``delay_captured``, bypass samples and flags of the third stage
     - 27
     - ``valid_s2``
     - 1
   * - source
     - ``write_pointer`` and ``fill_count`` of each slot
     - 2 x 14
     - the slot's clear, or ``step_ready`` in the slot's turn
     - 2
   * - interpolator
     - coefficient words and Booth digits of each tap
     - 170
     - ``in_valid``
     - 1
   * - interpolator
     - staged carry-save rows
     - 215
     - ``valid_s4``
     - 1
   * - interpolator
     - column sums and low bits
     - 36
     - ``valid_s5``
     - 1
   * - interpolator
     - interpolated sample and its flag
     - 17
     - ``valid_s6``
     - 1
   * - arithmetic
     - first sum and carry, negate, first flag
     - 60
     - ``interp_valid``
     - 1
   * - arithmetic
     - combined value, gain digits, offset, second flag
     - 60
     - ``valid[1]``
     - 1
   * - arithmetic
     - second sum and carry, third flag
     - 59
     - ``valid[2]``
     - 1
   * - arithmetic
     - ``arith_data``, ``arith_ovf``
     - 19
     - ``valid[3]``
     - 1
   * - biquad
     - x, its Booth digits, the slot's b0, first flag
     - 54
     - ``arith_valid``
     - 1
   * - biquad
     - x of the second stage, b0 times x sum and carry, second flag
     - 85
     - ``valid1``
     - 1
   * - biquad
     - digits of x for b1 and b2, the slot's b1 and b2, the s1 pair of stage B, third flag
     - 199
     - ``valid2``
     - 1
   * - biquad
     - y and its copies, b1 and b2 products, the slot's a1 and a2 digits and s2 base, ``bq_ovf``
     - 314
     - ``valid3``
     - 1
   * - output
     - rounded sample and flag
     - 17
     - ``bq_valid``
     - 1
   * - output
     - port registers ``math_data``, ``math_slot``, ``math_overflow``
     - 18
     - ``valid_q``
     - 1

Rows marked source and interpolator are present once for each source, with the flop counts of
source 0. Release 1.2 already gated the tap lines of each slot, the biquad's state of each slot, the
active settings, the table write data and mask and the table read data, and those gates stay. The
settings and read data gates of the core control now take their enables from registers loaded a
cycle ahead (``copy`` and ``table_capture``), where 1.2 decoded them from counters seven and three
cells deep. With the gates above, about 3,550 of the 3,680 clk_core flops, or 96%, sit below a
gate. The flops left on the free clock are the valid bits, slot tags, table read tags, macro enable
flops, the slot control's request and step registers and the core control's sequencing.

The first stage of each source has no registered valid of its own, because step_valid is formed in
the turn. Its gates open on ``step_ready``, which is set in every cycle in which a step is taken and
in a few more (a stop that rises in the slot's own turn). The extra loads are harmless, because
every consumer of these registers is qualified by valid. The held samples of a slot open only while
the slot is enabled, since a disabled slot requests on every turn and would keep its gate open
through a whole table load.

Table path
~~~~~~~~~~

Table accesses run with both slots stopped, so step_valid and step_ready are low throughout, and
they share the macro-side registers of each source with the steps. The coefficient address
register therefore opens on ``step_ready | tbl_en``, because on the step alone every table word
would go to the row of the last step. The capture flops open on a valid read stage or a table read
in that stage (``valid_s2 | table_read_s2``), so a table read returns the row just read. The macro
enable flops (read, enable and write of each coefficient macro, and the delay line's write and read
enables) stay on the free clock, because they must fall in the cycle after a step or an access
ends. With no step and no access they hold the macros idle.

Per-slot state
~~~~~~~~~~~~~~

The phase accumulators, the deskew write pointers and the fill counts change only on their own
slot's steps, at most every second cycle, and on that slot's clear when settings are applied. Each
slot has its own gate for them, which opens on the clear or on ``step_ready`` in the slot's turn.
The clear must be part of the enable, because an apply loads the start phase and zeroes the
pointers in a cycle in which the slot takes no step. The tap lines and the biquad's state were
gated the same way in release 1.2.

Gate size and tree
~~~~~~~~~~~~~~~~~~

A gate drives at most eight leaf buffers and a leaf buffer at most eight flops, because the fanout
limit of 8 holds on clock nets too. So one gate serves at most 64 registers. The RTL has one gate
for each enable group, and the tree stage splits a gate of more than 64 registers into clones on the
same enable net, each placed at the centre of its part of the registers. The staged rows of an
interpolator (215 flops), the coefficient captures of source 0 (128), the operands of an
interpolator (170) and the two largest biquad groups (199 and 314) are split in this way.

Power figures
~~~~~~~~~~~~~

Two figures describe the power of the block, and each is measured by the sign-off power check on
the final layout of its release:

* the whole workload run, from its start, in the functional mode at the typical corner. It lasts
  29,195 clk_core cycles, and its outputs fill about 1,200 of them. The rest loads the coefficient
  table with both slots stopped. The specification's limit for release 1.3 is 15 mW.
* the sustained window, the testbench's throughput window of 1,000 clk_core cycles with both slots
  at full rate (186,934.046 to 193,602.046 ns of the workload run). There every gate is open, and
  release 1.3 must take no more than release 1.2.

The expected saving on the whole run is about 6.3 uW for each newly gated flop, about 14 mW for the
2,265 flops, before the gates' own clock pins. The idle budget is about 9 mW: the flops left on the
free clock (about 0.8 mW), the tree above the gates and the gates' clock pins (about 3 mW), the pclk
side, the table loads and the macros (about 1.5 mW), and the active part of the run. At full load
the gates save nothing, and the saving in the sustained window comes from clock buffers sized for
their load.

Scan and test modes
-------------------

Every flip-flop is a scan flip-flop. At the floorplan the flow replaces each ``sg13g2_dfrbpq_1`` of
the netlist, which is the only flop the synthesis uses, by its scan twin ``sg13g2_sdfrbpq_1``. After
global placement it stitches eight chains between scan_in and scan_out by location. No chain mixes
clk_core and pclk flops, so the chains are shared out by the flop count of each domain. Each domain
gets one chain, and each further chain goes to the domain whose chains are longest at that point. At
TAPS = 5 and with the registers of release 1.3, pclk holds 827 of the 4,508 flops and clk_core 3,681,
which gives six clk_core chains of 613 or 614 flops and two pclk chains of 413 and 414. Eight chains
of equal length, about 564 flops each, are not possible without a chain that mixes the two domains,
which this specification does not allow. The chains are assigned to the scan ports west to east, in
the order of their mean positions and of the ports along the north edge, so the port of each domain
follows from the placement. The flow log lists every chain with its port, domain and length, and in
the placement of release 1.3 the pclk chains are on scan_in[2] and scan_in[4].

No chain ends on the first stage of a synchroniser, because that flop captures from the other domain
and its value cannot be predicted. Where a chain would end on one, the flow moves the last flop of
the chain that is no synchroniser stage to its end. scan_en selects the chains and opens every clock
gate. In test_mode the reset synchronisers, and the first stages of the core-up flag, are bypassed
so that the tester controls the resets directly.

.. table:: Modes

   =======  =========  =======  ===============  ========================================
   Mode     test_mode  scan_en  Clock periods    Use
   =======  =========  =======  ===============  ========================================
   func     0          0        6.667 ns, 20 ns  normal operation
   shift    1          1        50 ns on both    loading and unloading the chains at 20 MHz
   capture  1          0        6.667 ns, 20 ns  at-speed capture with the functional periods
   =======  =========  =======  ===============  ========================================

The source, math and APB port budgets hold in all three modes, and the scan ports carry their 9 ns
budgets in shift mode.

Spare cells
-----------

From release 1.4 the block carries spare cells in its base layers, so that a fault found after the
chip's masks are made can be mended with new metal masks alone. The flow creates them at the
floorplan, in clusters spread over the standard-cell area, and fixes them there before global
placement. Every spare instance and net is named with the prefix ``spare_``, then the cluster
number and the cell, for example ``spare_07_nand2_0`` and its tie net ``spare_07_tie_low_0``.

Cluster
~~~~~~~

.. table:: Cells of one cluster

   ====================  =====  ========  ==============================================
   Cell                  Count  Width um  Connections
   ====================  =====  ========  ==============================================
   ``sg13g2_sdfrbpq_1``  2      16.80     D tied low, SCE on scan_en, RESET_B on the
                                          domain's synchronised reset, CLK from the gate,
                                          SCD and Q in a scan chain, the first one's Q
                                          also on the gate's GATE
   ``sg13g2_slgcp_1``    1      8.16      GATE from the first flop, SCE on scan_en, CLK
                                          on the domain's clock, GCLK to both flops
   ``sg13g2_mux2_1``     1      4.80      inputs tied low, output open
   ``sg13g2_nand2_1``    2      1.92      inputs tied high, output open
   ``sg13g2_nor2_1``     2      1.92      inputs tied low, output open
   ``sg13g2_inv_2``      2      1.92      input tied low, output open
   ``sg13g2_a21oi_1``    1      2.40      inputs tied low, output open
   ``sg13g2_o21ai_1``    1      2.40      inputs tied low, output open
   ``sg13g2_xor2_1``     1      3.84      inputs tied low, output open
   ``sg13g2_buf_4``      1      3.84      input tied low, output open
   ``sg13g2_antennanp``  2      1.44      open, for antenna repair by a change
   ``sg13g2_tielo``      3      1.92      20 inputs, at most eight each
   ``sg13g2_tiehi``      1      1.92      the four NAND inputs
   ====================  =====  ========  ==============================================

A cluster holds 20 cells in 81.12 um of row, or 306.6 um2, packed into three neighbouring rows
of about 28 um each. The NAND inputs are tied high and every other input low, so that each cluster
offers both levels to a change. Opening the spare gate, for instance, needs a high level at its
GATE pin. A tie cell drives at most eight inputs, which keeps its net within the fanout limit and
short.

The spare gate is held closed by the cluster's first spare flop rather than by a tie cell. That
flop is cleared by the reset and its D is tied low, so after the first reset the gate stays closed
and neither flop is clocked. With GATE tied low the timer takes the gate's output for a constant in
every mode. It ignores the test enable there, so even in shift mode the flops behind the gate count
as unclocked, and the chain path from each of them to the next flop is left unconstrained (43
endpoints on the placed database, which sign-off's constrained check rejects). Before the first
reset the gate may pass a few clock edges, which only load the tied-low D.

Placement
~~~~~~~~~

The clusters are placed by query from the core and the macro boxes, never at typed coordinates, so
a moved macro takes its clusters along. The script first places clusters at these points:

* one in front of each of the six macros' DOUT pins, centred on them. The three rows next to the
  pin edge stay free, because the capture flops go there after global placement and must stay
  within about 50 um of their pins.
* one at the east output column, at the mean height of the math pins.
* one under the north gap, beside the APB registers. Its flops and gate belong to pclk, so that a
  change to the register map finds spare registers of the right clock. Every other cluster is on
  clk_core.

It then lays a grid of 200 um pitch over the core and adds a cluster at each grid point that lies
in a row, outside every keep-out and more than half a pitch from a cluster placed already. On the
frozen outline that covers both source bands beside the delay macros, the middle band east of them
and the south and north gaps between the coefficient macros. Every cluster cell is put on a row
site with the row's orientation and marked FIXED. Because the rows are already cut at the macro
halos and the pin channel, no spare cell can land in a keep-out. The capture rows in front of each
macro's outputs are held free for every cluster, not only for those of the macros.

Scan, reset and clock
~~~~~~~~~~~~~~~~~~~~~

The spare flops and gates are scan cells like all others. A spare flop's SCE and the spare gate's
SCE are on scan_en, and the flop's RESET_B is on the synchronised reset of its domain, found as the
net on the RESET_B pins of that domain's flops. That net (core_rst_n or apb_rst_n) comes from the
test_mode bypass after the reset synchroniser, so in test mode the reset pin drives the spare flops
as it drives the others. In shift mode the open test enable passes the clock to the flops, and
stitching after global placement puts them into the chains of their domain like any other flop.
A later change therefore adds no load to scan_en or to a reset net, both of which are buffered to
the fanout limit, and only D and GATE need new connections. A change that opens the gate or gives
it an enable first cuts GATE from the first flop's output.

The tree stage leaves each spare gate where it was placed and hangs it where the design's gates
hang, on the feed buffers one level above the gates, grouped with its neighbours by position. The
gate drives its two flops directly, so with so light a load the spare flops arrive ahead of the
gated registers by about a leaf buffer and the gate's own lighter delay, 0.4 ns at the slow corner.
A branch of two buffer levels of their own, four spare gates to a buffer, brought them within
0.05 ns of the gated mean, but its trunk wire runs to 41 gates spread over the die, and its buffers
took 0.43 mW on the workload run, more than the whole budget of the spares. A change that uses
spare flops is timed on its own database, where the early clock is seen like any other. The stage
report and the clock report give the spare flops' mean beside the gated and free means.

Tie cells, tie nets and combinational spares are dont_touch from their creation, so that tie repair
does not split a tie net into one tie cell a pin and no repair step sizes or removes a cell with an
open output. The tree stage sets dont_touch on the nets that join only spare cells. The spare
flops and gates stay free for good, because their clock, scan and reset pins hang on design nets
and the resizer stops at a dont_touch load there: with an error (RSZ-3006) where it buffers a reset
or scan_en net, and in hold repair (RSZ-3009) where a spare flop's scan input is the only failing
load. Both drive other cells, so no repair removes them, and the final stage stops if a cluster no
longer holds each of its logic masters.

Metal-only changes
~~~~~~~~~~~~~~~~~~

A change is a list of pin connections, kept with the test inputs, that ``make metal-change``
applies to a copy of a final database in a folder of its own. Each line names a pin, the net it
leaves and the net it joins. The stage refuses the list if a line names a spare that is in use
already (a data input off its tie or a data output connected), a clock, reset or scan pin of a
spare, a trunk net, or a cell outside the spares other than to move one of its inputs onto a net
that a spare drives, and also if a line no longer matches the database. It then reconnects the
pins and routes again the changed nets and every net whose Metal1, Via1 or Metal2 lies within
0.2 um of a pin of the change (Metal2 along the pin's column over the cell's height), with every
other wire and the trunk keep-out held, as the timing ECO does. A trunk net over such a pin stops
the stage, because trunk nets are never routed again. Antenna misses are mended by jumpers in the
global route and then by the nearest free spare diode, never by a new cell, and the timing ECO
mends the misses of the nets that it routes again in the same way. The final stage and
the GDS then run on the result, and sign-off judges it with a configuration of its own, whose
``[frozen]`` table keeps the base layers, ports, pins, outline and clock tree of the released
database, and the logic too for a change that keeps the function.

The final route and every held route block Metal2 over the column of each open spare output,
which is the tallest Metal1 rectangle of the pin that takes a Via1. The 1.1 change met 43 shorts
where held Metal2 ran over new pins. The blockage is the column itself, 0.22 to 0.46 um wide. The
router already holds its wires at the layer's spacing from a blockage, and a wider box would cut
the small gates' inputs, 0.18 to 0.24 um beside the output, off from their tie nets. A spare
gate's clock net is a trunk net, held by every change although the gate is touched.

Budget
~~~~~~

On the frozen outline the script places 41 clusters, 820 cells and 12,572 um2. That is 2.5% of the
32,911 logic cells and 0.63 points of utilisation, which puts the 1.3 netlist at 54.02% at the
floorplan and 55.54% after placement. The 82 spare flops lengthen the chains to 626 or 627 flops on
clk_core and 414 or 415 on pclk. A closed gate still takes about 3 uW at its clock pin at 150 MHz,
so the spares cost 0.15 to 0.3 mW with their share of the trunk wire. In the release run of 1.4 the
spare gates' clock pins took 0.09 mW on the whole workload run and 0.13 mW in the sustained window.
The block as a whole took 0.30 mW more than 1.3 on the whole run (8.060 mW) and 0.27 mW more in
the window (93.00 mW), both within the budget.
