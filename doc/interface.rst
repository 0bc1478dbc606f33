Waveform math engine interface
==============================

The engine has three interfaces. Two source streams from the acquisition-memory reader and one math
stream to the display and measurement pipeline run on clk_core, and an APB3 slave for settings and
the coefficient table runs on pclk. The two clocks are asynchronous. Every output is driven straight
from a flip-flop, so no path runs from an input to an output through logic alone. The arithmetic
that produces math_data, and the pipeline behind the latency given here, are specified in *Waveform
math engine specification*.

Ports
-----

Budgets are the delay outside the block, counted from the clock edge as it arrives at the block's
registers. They hold in every mode, except for the scan ports, which have a budget in shift mode only.

=================================  ===  ====  ========  =====  ===========  ========================================
Port                               Dir  Bits  Clock     Edge   Budget       Meaning
=================================  ===  ====  ========  =====  ===========  ========================================
clk_core                           in   1               north               datapath clock, 150 MHz (6.667 ns)
rst_core_n                         in   1     none      north               reset of the clk_core domain, active low
pclk                               in   1               north               APB clock, 50 MHz (20 ns)
presetn                            in   1     none      north               reset of the pclk domain, active low
src0_data, src1_data               in   12    clk_core  west   3.3 ns       sample, signed
src0_slot, src1_slot               in   1     clk_core  west   3.3 ns       slot of the presented sample
src0_start, src1_start             in   1     clk_core  west   3.3 ns       start tag, first sample of a slot's record
src0_valid, src1_valid             in   1     clk_core  west   3.3 ns       a sample is presented
src0_ready, src1_ready             out  2     clk_core  west   3.3 ns       request bits, bit k for slot k, ready latency one
math_data                          out  16    clk_core  east   3.0 ns       math sample, signed
math_slot                          out  1     clk_core  east   3.0 ns       slot of the math sample
math_overflow                      out  1     clk_core  east   3.0 ns       a saturation occurred on the sample's path
math_valid                         out  1     clk_core  east   3.0 ns       a math sample leaves in this cycle
apb_paddr                          in   13    pclk      north  9 ns         byte address, bits 1:0 ignored
apb_psel, apb_penable, apb_pwrite  in   1     pclk      north  9 ns         APB3 control
apb_pwdata                         in   32    pclk      north  9 ns         write data
apb_prdata                         out  32    pclk      north  9 ns         read data
apb_pready, apb_pslverr            out  1     pclk      north  9 ns         end of access, error response
test_mode                          in   1     static    north               0 in functional mode, 1 in shift and capture, bypasses the reset synchronisers
scan_en                            in   1     static    north               1 in shift mode, selects the chains and opens the clock gates
scan_in                            in   8     both      north  9 ns, shift  scan chain inputs, each chain of clk_core or of pclk flops
scan_out                           out  8     both      north  9 ns, shift  scan chain outputs, low in RTL simulation because the chains are inserted by the flow
=================================  ===  ====  ========  =====  ===========  ========================================

The top module is ``wme`` with one parameter, ``TAPS`` (taps per phase, 5 by default, 5 to 7
legal), which the ID register reports. The scan ports are timed against both clocks in shift mode,
because six chains hold clk_core flops and two hold pclk flops. Which port carries which chain is
set by the flow at placement and listed in its log.

clk_core runs at 150 MHz from release 1.2. Releases 1.0 and 1.1 ran it at 135 MHz (7.407 ns).
Release 1.2 has the function, the registers and the clk_core cycle counts of release 1.1. The few
figures below that depend on the clk_core period, in ns or in pclk cycles, are given at 150 MHz.

Source streams
--------------

Transfers
~~~~~~~~~

The engine alternates between the slots in every clk_core cycle. The first cycle after the core
reset is released is slot 0's turn, the next one slot 1's, and so on. ``srcN_ready[k]`` high in
cycle c is a request of source N for slot k, and it can only be high in slot k's turns. A transfer
of source N happens in cycle c + 1 exactly when srcN_valid is high in c + 1 and
``srcN_ready[srcN_slot]`` was high in cycle c. Nothing is transferred in any other cycle, and the
reader may change valid, slot, start and data freely from cycle to cycle. The sample transferred in
c + 1 is consumed by slot k's step in c + 2, unless that turn is a bubble because the other source's
sample is missing, and then it waits for the slot's next step.

Source N requests for slot k only when the step of slot k's next turn needs a new sample from it. At
R = 1 that is every turn, at R = 2 every second turn and at R = 4 every fourth. When a request is not
answered, slot k's next turn is a bubble and the request is made again in that turn.

The example shows source 0 with slot 0 at R = 1 and slot 1 at R = 2, both running. Ai are slot 0's
samples and Bi slot 1's. In c2 the reader offers a sample for slot 1 without a request, and in c3 it
leaves a request unanswered.

=====  ====  ==========  =================  ==============================  ======================================
Cycle  Turn  src0_ready  valid, slot, data  Transfer                        Step of the turn
=====  ====  ==========  =================  ==============================  ======================================
c0     0     01          1, 1, B0           B0 (request in c-1)             slot 0 consumes A0
c1     1     00          1, 0, A1           A1 (request in c0)              slot 1 consumes B0
c2     0     01          1, 1, B1           none, no request in c1          slot 0 consumes A1
c3     1     10          0, -, -            none, request of c2 unanswered  slot 1 steps without a source 0 sample
c4     0     01          1, 1, B1           B1 (request in c3)              slot 0 bubble, requests again
c5     1     00          1, 0, A2           A2 (request in c4)              slot 1 consumes B1
c6     0     01          0, -, -            none                            slot 0 consumes A2
=====  ====  ==========  =================  ==============================  ======================================

The reader
~~~~~~~~~~

.. include:: reader_duties.inc

A reader that follows the table never locks the engine. One that skips requests or offers samples of
the other slot loses turns of the slot it kept waiting, and nothing else. A slot waits for start tags
after every apply that enables it. A tagged sample sent before the APPLY access has completed is
consumed as an ordinary sample by the running slot, and the new record then never starts.

What happens to a transferred sample depends on the mode of its slot.

===========================  =====================================================  ========================================
Slot mode                    Requests for the slot                                  Transferred sample
===========================  =====================================================  ========================================
disabled                     in every turn of the slot, from both sources           dropped, and a tagged one counts off an owed first sample
stopped (apply in progress)  none                                                   one that answers a request from before the stop is taken as in the slot's mode before the stop, and what is held is discarded when the apply ends
waiting for start            from each source whose holding register is empty       dropped without a start tag, kept with one, and the slot starts when both sources hold a tagged sample; a tagged one is dropped and counted off while its source owes a first sample
running                      for each step that needs a new sample from the source  consumed by the slot's next step, start tag ignored
===========================  =====================================================  ========================================

A source owes the slot a first sample when an apply ends a record that the other source has
started and it has not. The clear at the end of the APPLY counts one for source N when the slot has
not taken step 0 of the record, source N's holding register holds no tagged sample and the other
source's holds one. Each source's count stops at three, and only rst_core_n clears it. While the count
is not zero, every tagged sample transferred for the slot is dropped and counts one off, whatever
the mode. Untagged samples of the older record are dropped by the waiting slot as usual.

For example, slot 0 is applied and source 0 sends the tagged first sample of record A, while the
reader leaves source 1's requests unanswered. Slot 0 is then applied again for record B, so source
1 owes one first sample. Source 0 sends record B, and source 1 sends the rest of record A, its first
sample included, and then record B. The slot drops all of record A and starts both sources from
record B's tagged samples. With the same settings and the slot disabled by the second APPLY and
enabled by a third, record A's first sample on source 1 is counted off in whichever mode it
arrives.

Math stream
-----------

math_valid is high for one cycle with each math sample, and math_slot, math_data and math_overflow
belong to that sample. In cycles without an output, math_valid is low and the other three hold the
values of the last output (0 after a core reset). The stream cannot be stalled. Each slot's outputs
leave in the order of its steps, one per step, and with both slots running at full rate the slots
alternate cycle by cycle.

Latency is counted from the transfer that completes a step's inputs, which is the later of its two
samples when the step consumes from both sources. When that transfer falls in cycle c, the step is
taken in cycle c + 1 and its output leaves in cycle c + 18. This holds for every rate, deskew,
operation and filter setting, and whether one or both slots run. A step that consumes no sample
(at R = 2 or 4) is taken in the slot's next turn, and its output leaves two cycles after the slot's
previous one. With a deskew of D, a sample is first used by the step that consumes the sample D
places later on its source, so it appears in the output D consuming steps later. The limit of the
specification is 22 cycles plus the deskew.

A sample waits longer in its holding register when the other sample of its step comes late. Say
source 0's sample of a step is transferred in cycle c and the reader leaves source 1's request of
that turn unanswered. The step then completes with source 1's transfer in c + 2, and its output
leaves in c + 20, which is 20 cycles after source 0's transfer and 18 after the completing one.
After three unanswered requests it leaves in c + 24. A reader that answers every request gets 18
cycles for every sample.

APB
---

The slave is APB3 with one master, so two accesses never overlap. An access is taken at the end of
its setup phase (apb_psel high, apb_penable low). apb_pready, apb_prdata and apb_pslverr are flop
outputs. apb_pready is high for exactly one cycle per access, and apb_pslverr is only valid with it.
apb_prdata carries no meaning in a write or with apb_pslverr.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Access
     - Timing
   * - any register, including an APPLY write of 0 and any read of APPLY
     - no wait states, apb_pready high in the first access-phase cycle. Read data is taken at the
       end of the setup phase, and a write takes effect at the end of the access phase.
   * - APPLY write with bit 0 or 1 set, or both
     - wait states until the core has finished, 12 when the channels are idle
   * - coefficient table write
     - wait states until the core has finished, 6 when the channel is idle
   * - coefficient table read
     - wait states until the core has finished, 8 when the channel is idle
   * - coefficient table access while a slot is enabled or an apply is in progress
     - 6 wait states, then PSLVERR

The wait-state counts were measured in RTL simulation at 150 and 50 MHz. They come from the
synchronisers and the drain of an apply, so another clock ratio, or a synchroniser that resolves
late, changes them by a cycle or more, and a master must allow at least a few hundred pclk cycles.
For a table access at 150 and 50 MHz, with every synchroniser resolving at the edge that samples a
change, the counts in the table are exact. They hold at every phase of the two clocks, which the
testbench sweeps as the clocks drift against each other, and for an access that follows the previous
one back to back, because the core's side of the channel is idle again before the next request can
be raised. A synchroniser that resolves one edge late adds one wait state.

apb_pslverr is returned, and the access has no effect, in these cases:

* an address below 0x1000 that the register map does not name, with no wait states,
* an APPLY write with a slot bit set, or a table access, that the slave takes within the PSLVERR
  window of a core reset, with no wait states, or after the holdoff when it was taken within the
  holdoff after presetn,
* the same access when the PSLVERR window begins before the core has finished it,
* a table access while either slot is enabled or an apply is in progress, after the wait states.

The PSLVERR window and the holdoff are given in section Resets. STATUS.core_ready is not the
condition for PSLVERR. It also reads 0 for four pclk edges after presetn, and an APPLY taken in that
time waits for the end of the holdoff and is then served.

Writes to ID and STATUS are ignored without error, as are writes to unused bits.

Registers
---------

Registers are 32-bit words below 0x1000, and unused bits read 0. The coefficient table fills 0x1000
to 0x1FFF. Slot k (0 or 1) has its registers at 0x100 + 0x40k + offset.

.. table:: Register map

   ====================  ========================  ===========  ========================================
   Address               Name                      Access       Contents
   ====================  ========================  ===========  ========================================
   0x000                 ID                        RO           identification and TAPS
   0x004                 STATUS                    RO           core up, mode of each slot
   0x008                 TABLE_MASK                RW           bit mask of table writes
   0x00C                 APPLY                     WO, reads 0  apply slot 0, slot 1
   0x100 + 0x40k + 0x00  SLOTk_CTRL                RW           enable, operation, filter
   \+ 0x04, + 0x08       SLOTk_SRC0, SLOTk_SRC1    RW           rate, deskew, start phase of each source
   \+ 0x0C               SLOTk_GAIN                RW           gain
   \+ 0x10               SLOTk_OFFSET              RW           offset
   \+ 0x14 to + 0x24     SLOTk_B0, B1, B2, A1, A2  RW           biquad coefficients
   0x1000 + 16p + 4w     TABLE                     RW           coefficient table, phase p (0 to 255), word w (0 to 3)
   ====================  ========================  ===========  ========================================

The SLOTk registers are staging registers on pclk. Writing them changes nothing in the core until
the slot is applied, and they read back what was written.

.. table:: ID (0x000, RO)

   =====  ======  ========================================
   Bits   Reset   Meaning
   =====  ======  ========================================
   31:16  0x574D  block code
   15:8   0x02    version, 0x01 in the first release
   7:0    TAPS    taps per phase, so 0x574D_0205 at the default of 5
   =====  ======  ========================================

Versions 0x01 and 0x02 differ only in operation 3 of SLOTk_CTRL, so software reads the version
before it uses that code.

.. table:: STATUS (0x004, RO)

   ====  =====  ========================================
   Bits  Reset  Meaning
   ====  =====  ========================================
   0     0      core_ready, the core is up and APPLY and table accesses are served
   1     0      slot0_enabled, slot 0 has the enable of the last apply that the core carried out
   2     0      slot1_enabled, the same for slot 1
   3     0      slot0_running, slot 0 has started its record from its start tags and steps, set in the core at the end of the cycle after the turn in which the slot takes step 0
   4     0      slot1_running, the same for slot 1
   ====  =====  ========================================

The slot bits show the core's own mode of each slot. They cross to pclk through synchronisers, so a
change in the core shows in a STATUS read whose setup phase ends at the third pclk rising edge after
it, or later. They read 0 whenever core_ready is 0, which includes the first four pclk edges after
presetn, and then show the core's state again, so presetn loses nothing of it. A slot that is not
enabled never reads as running.

.. table:: Slot modes in STATUS

   =======  =======  ========================================
   enabled  running  Mode of the slot
   =======  =======  ========================================
   0        0        disabled, or a disabled slot stopped for an apply
   1        0        waiting for its start tags, or an enabled slot stopped for an apply
   1        1        running
   =======  =======  ========================================

An apply clears the running bit when it stops the slot and changes the enable only when the core
copies the settings, about 20 clk_core cycles later, so the two bits of a slot never change
together. After presetn has cut an APPLY, they show whether the core carried it out (see APB reset
below).

.. table:: TABLE_MASK (0x008, RW)

   ====  ===========  ========================================
   Bits  Reset        Meaning
   ====  ===========  ========================================
   31:0  0xFFFF_FFFF  a table write changes only the bits whose mask bit is 1, with the mask taken when the write starts
   ====  ===========  ========================================

.. table:: APPLY (0x00C, WO, reads 0)

   ====  =====  ====================================
   Bits  Reset  Meaning
   ====  =====  ====================================
   0     none   1 applies slot 0's staging registers
   1     none   1 applies slot 1's staging registers
   ====  =====  ====================================

A write with both bits set applies both slots, and the access completes when both are done. A write
of 0 completes at once and does nothing.

.. table:: SLOTk_CTRL (+ 0x00, RW)

   ====  =====  ========================================
   Bits  Reset  Meaning
   ====  =====  ========================================
   0     0      enable, 1 runs the slot
   2:1   0      operation, 0 sum, 1 difference (source 0 minus source 1), 2 product, 3 source 0 alone (from version 0x02)
   3     0      filter, 1 passes the slot through its biquad, 0 leaves the sample unfiltered (y = x) with the same latency
   ====  =====  ========================================

Operation 3 takes source 0 alone from version 0x02. The arithmetic result is source 0's
interpolated sample with the slot's gain, offset and saturation, as if source 1's sample were 0.
Source 1 is still requested and its samples are consumed exactly as for the other operations, so
turns, bubbles, start tags and the latency do not change, and the reader sends both streams as
before. math_overflow of such an output reports a saturation of source 0's interpolator, of the
arithmetic, of the biquad or of the output rounding, and never one of source 1's interpolator. In
version 0x01 operation 3 was reserved and behaved as the sum, with both interpolators flagged.

.. table:: SLOTk_SRC0 (+ 0x04) and SLOTk_SRC1 (+ 0x08), RW, one for each source

   =====  =====  ========================================
   Bits   Reset  Meaning
   =====  =====  ========================================
   1:0    0      rate code, 0 for R = 1, 1 for R = 2, 2 for R = 4, 3 reserved (R = 4)
   14:8   0      deskew D in source samples, 0 to 127
   23:16  0      start phase, in 1/256 of a source sample
   =====  =====  ========================================

.. table:: SLOTk_GAIN (+ 0x0C, RW)

   ====  ======  ========================================
   Bits  Reset   Meaning
   ====  ======  ========================================
   15:0  0x1000  gain, signed with 12 fraction bits (0x1000 is 1.0)
   ====  ======  ========================================

.. table:: SLOTk_OFFSET (+ 0x10, RW)

   ====  =====  ========================================
   Bits  Reset  Meaning
   ====  =====  ========================================
   17:0  0      offset, signed, added to the arithmetic result before its 18-bit saturation
   ====  =====  ========================================

.. table:: SLOTk_B0 (+ 0x14), B1 (+ 0x18), B2 (+ 0x1C), A1 (+ 0x20), A2 (+ 0x24), RW

   ====  ====================  ========================================
   Bits  Reset                 Meaning
   ====  ====================  ========================================
   17:0  B0 0x10000, others 0  coefficient, signed with 16 fraction bits (0x10000 is 1.0)
   ====  ====================  ========================================

Reserved codes behave as stated and read back as written. Offsets 0x28 to 0x3C of each slot, and
every other address below 0x1000 not listed, answer with PSLVERR.

Coefficient table
~~~~~~~~~~~~~~~~~

Word w of phase p, at 0x1000 + 16p + 4w, holds coefficient 2w in bits 15:0 and coefficient 2w + 1
in bits 31:16, each signed with 14 fraction bits. Only coefficients 0 to TAPS - 1 are used, and the
rest are stored and read back. A write goes to both sources' copies under TABLE_MASK, and a read
returns source 0's copy. The table has no reset, keeps its contents through both resets and must be
loaded after power-up before a slot is enabled. Table accesses are served only while both slots
are disabled, which holds after both were last applied with enable 0 and after a core reset.

Apply
~~~~~

An APPLY of slot k stops the slot, waits until its last sample has left the pipeline, loads the
staging registers as they were when the access started, clears the slot's state and moves it to
the waiting mode, or to the disabled mode when its enable is 0. The access then completes. The
first output of the new record follows its start-tagged samples. An apply of slot k never changes
the other slot's requests or outputs.

Resets
------

Either reset can be asserted alone at any time. Assertion takes effect at once, and the release is
synchronised inside the block. Each reset pin must stay low for at least 5 ns, with edges no slower
than the 1.0 ns transition limit of data nets, because a shorter pulse can clear one flop of a
reset synchroniser and not the other. No port accepts a transfer while the logic behind it is in
reset. In this section clock edges are counted from the change of the reset pin. A STATUS read takes
its data at the end of its setup phase, so it shows a change made at edge N only when its setup
phase ends at edge N + 1 or later.

Core reset (rst_core_n)
~~~~~~~~~~~~~~~~~~~~~~~

A core reset drops every sample in flight and both records, disables both slots and returns their
active settings to the reset values. The coefficient table, the staging registers, TABLE_MASK and
the APB side are kept, and register accesses are served throughout.

* src0_ready, src1_ready and math_valid fall as soon as rst_core_n falls. The ready bits stay low
  until the third clk_core rising edge after rst_core_n rises (one edge later when rst_core_n rises
  close to an edge), and then the two slots, both disabled, request in each of their turns.
* STATUS.core_ready falls at the latest at the second pclk rising edge after rst_core_n falls (the
  third, if rst_core_n falls within the setup window of a pclk edge). The slot bits read 0 with it.
* STATUS.core_ready rises when the core's own reset release has crossed to pclk. The core leaves
  reset at the second clk_core rising edge after rst_core_n rises, and core_ready rises at the fifth
  pclk rising edge after that. At 150 and 50 MHz the core leaves reset 6.7 to 13.3 ns after
  rst_core_n rises when clk_core runs at the release, so core_ready then rises at the fifth pclk
  rising edge after rst_core_n rises, or at the sixth when a pclk edge follows rst_core_n within
  that time. Each of two synchronisers can add one edge when it resolves late, the clk_core one when
  rst_core_n rises within the recovery window of a clk_core edge, and the pclk one when the core
  leaves reset within the recovery window of a pclk edge. core_ready therefore rises at the fifth or
  sixth pclk rising edge after the core leaves reset, and at the fifth to the eighth after
  rst_core_n rises when clk_core runs at the release.
* The time from the edge where core_ready falls to the edge where it rises is the PSLVERR window.
  An APPLY with a slot bit set or a table access whose setup phase ends after the edge where
  core_ready falls, up to and including the edge where it rises, completes with PSLVERR in its first
  access-phase cycle and has no effect. One that has not completed when the window begins completes
  with PSLVERR at the third pclk rising edge after the edge where core_ready falls, unless the core
  had already finished it.
* An access whose setup phase begins at or after the edge where core_ready rises is served. One that
  begins at the fourth pclk rising edge after the core leaves reset, or earlier, is always refused,
  and one that begins at the sixth or later is always served. With clk_core running at the release,
  the same bounds counted from the rise of rst_core_n are the fourth and the eighth edge.
* After its own reset the core's side of each channel stays busy for 15 clk_core cycles, until the
  eighteenth clk_core rising edge after rst_core_n rises (one later when rst_core_n rises within the
  recovery window of a clk_core edge), and ignores requests until then. The APB side raises a request
  only after it has seen the channel idle through two pclk flops, so at the third pclk rising edge
  after that clk_core edge at the earliest. An APPLY or table access that begins before then waits
  for it on top of its wait states on idle channels. At 150 and 50 MHz, one that begins at the edge
  where core_ready rises gets one or two more wait states, one that begins at the next edge none or
  one more, and one that begins two or more edges later none.

Software applies both slots again after a core reset, and the staging registers still hold the
settings.

APB reset (presetn)
~~~~~~~~~~~~~~~~~~~

presetn returns the staging registers and TABLE_MASK to their reset values and drops apb_pready,
apb_pslverr and apb_prdata to 0. The core runs on with its active settings, and the streams see
nothing of it.

* apb_pready stays low while presetn is low. The master shares presetn and abandons any access in
  progress.
* The slave comes out of reset at the second pclk rising edge after presetn rises. An access whose
  setup phase ends at the first or second pclk rising edge after presetn rises is taken at the third
  edge, in its access phase, so it gets two or one extra wait states.
* STATUS.core_ready and the slot bits read 0 until the fourth pclk rising edge after presetn rises,
  and then show the core's state again.
* For three pclk edges after the slave's release, until the fifth pclk rising edge after presetn
  rises, the slave holds off. An APPLY or table access taken in that time waits for the end of the
  holdoff, although core_ready may read 0, and is then served. If the core is down at the end of
  the holdoff, the access completes with PSLVERR instead. An APPLY issued right after presetn
  applies the reset values, unless the staging registers are written first.
* An APPLY that presetn cuts has either been carried out by the core with the settings staged when
  its request started, or not seen at all, and a later APPLY waits until the core has finished.
  Software repeats the APPLY in either case. Before it does, STATUS shows which case occurred for a
  slot that was running. It still reads running when the core never saw the request. When the core
  took the request, the slot reads enabled and not running while the core finishes the apply, and
  then waiting or disabled as the cut settings give.

Concurrent requests
-------------------

The table lists every case where two requests meet on one address or resource, with its outcome.

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Case
     - Outcome
   * - two APB accesses
     - cannot overlap, APB has one master
   * - table access while either slot is enabled or an apply is in progress
     - PSLVERR after the wait states, table unchanged
   * - APPLY of one slot while the other runs
     - the other slot loses no request and no output
   * - APPLY of both slots in one write
     - both slots are applied, each on its own, and the access completes when both are done
   * - APPLY and a falling rst_core_n
     - PSLVERR, or OKAY when the core finished first. Either way both slots are disabled after the
       reset.
   * - APPLY and presetn
     - the access is abandoned. The core either applies the settings that were staged when the
       request started, or never saw the request, and STATUS shows which. Software repeats the
       APPLY, which waits until the core has finished.
   * - table write and a falling rst_core_n
     - PSLVERR or OKAY. After PSLVERR the word holds its old value or the new one under the mask,
       after OKAY the new one. No other word changes.
   * - table write and presetn
     - the access is abandoned, and the word holds its old value or the new value under the mask in
       force when the write started. No other word changes.
   * - table access or APPLY within the PSLVERR window
     - PSLVERR without effect
   * - table access or APPLY after the PSLVERR window
     - served
   * - register access during rst_core_n
     - served
   * - any access during presetn
     - not accepted, apb_pready low
   * - samples for a disabled slot
     - requested in every turn and dropped
   * - samples for a stopped slot
     - not requested, and one that answers an earlier request is discarded at the end of the apply
   * - samples for a slot waiting for start
     - dropped up to the start-tagged one on each source
   * - sample offered without a request for its slot
     - not transferred, the reader keeps it
   * - sample offered later than the cycle after the request for its slot
     - not transferred. A reader that answers every request one cycle late transfers nothing, and
       math_valid stays low until it answers in time
   * - reader that sends slots out of the order of need
     - loses turns of the slot it kept waiting, never locks, as long as each request is answered
       from that slot's queue
   * - source samples during rst_core_n
     - not requested, nothing is transferred

Appendix: test vector files
---------------------------

Each test case is a ``$readmemh`` file in ``tests/cases``, named after the case, holding 32-bit
words in hexadecimal with ``@`` address markers for an array of 0x3800 words. Its first two lines are
``//`` comments that name the command that wrote it (``python3 model/gen_cases.py --taps 5``) and
the case. The reference model computes every expected output.

======  ========================================
Word    Contents
======  ========================================
0x0000  header: 0x574D4543, the number Nc of configuration writes, the sample counts of source 0 slot 0, source 1 slot 0, source 0 slot 1 and source 1 slot 1, the output counts of slot 0 and slot 1, TAPS, flags (bit 0 set when the table is included), then zeros to 0x000F
0x0010  Nc pairs of APB register writes (address, data) in order, ending with the APPLY write, at most 64 pairs
0x0100  coefficient table, 1024 words, word 4p + w being the word at 0x1000 + 16p + 4w
0x0800  source 0 samples of slot 0
0x1000  source 1 samples of slot 0
0x1800  source 0 samples of slot 1
0x2000  source 1 samples of slot 1
0x2800  expected outputs of slot 0
0x3000  expected outputs of slot 1
======  ========================================

A sample word holds the sample in bits 11:0 and the start tag in bit 12, which is set on the first
sample of a record only. Each sample block holds at most 2048 samples. An output word holds
math_data in bits 15:0 and math_overflow in bit 16. The model computes as many outputs per slot as
the samples allow and stops at the first step whose sample is missing, so the reader can send every
sample of a block and the checker expects exactly the listed outputs. Every file carries the same
table, a windowed-sinc fractional-delay interpolator with unity gain at DC in every phase. Phase p
interpolates at ceil(TAPS/2) - p/256 samples behind the newest, so phase 0 is a plain delay.

.. table:: Cases

   ==========  ========================================
   Case        Contents
   ==========  ========================================
   workload    both slots at R = 1 with low-pass filters on tones with noise, 600 samples per stream, no overflow, used for throughput and latency
   rates_a     product at R (1, 2) and sum at R (2, 1), start phases (0, 64) and (128, 200)
   rates_b     difference at R (1, 4) and product at R (4, 1)
   rates_c     sum at R (2, 4) and difference at R (4, 2)
   rates_d     product at R (2, 2) and operation 3 at R (4, 4), slot 1 with the reserved rate code
   deskew_a    D (127, 0) on a copy of source 1 delayed by 127 samples, so the difference is zero once the line has filled, and D (0, 127) at R (2, 4)
   deskew_b    D (127, 127) at R (4, 1) and D (5, 64) at R (1, 2)
   saturation  slot 0 saturates both interpolators, the arithmetic (gain 7.9) and the output alone, slot 1 drives a biquad with a1 = -1.99 and a2 = 0.995 into both rails
   single      slot 0 alone, slot 1 disabled while its samples are still sent
   apply_b     follows the workload in the same run, applies new settings to slot 0 (APPLY = 1) while slot 1 runs on, and its slot 1 blocks continue the workload's slot 1 stream without a start tag
   rounding    slot 0 keeps the biquad's sum w, and slot 1 the product a * b, within 64 of its rounding step in almost every step, so that an error in their low bits changes the output
   alone_a     operation 3 at R (1, 1) with the filter and at R (2, 1) without, deskews (9, 0) and (3, 45), source 1 at full scale so that its interpolator saturates in many steps while no output is flagged
   alone_b     operation 3 at R (4, 1) with D (127, 12) into a biquad with a1 = -1.99 and a2 = 0.995, and at R (1, 4) with D (40, 127), where source 0's interpolator, the arithmetic and the output saturate
   alone_c     the same settings and samples in both slots, operation 3 in slot 0 and the sum in slot 1, so that only slot 1 flags source 1's saturation, also used to switch a running slot between the two
   ==========  ========================================

In the pairs (x, y), x belongs to source 0 and y to source 1. The configuration writes of every case
set all ten registers of both slots and then write APPLY with 3, or with 1 in apply_b.

Every file holds the outputs of version 0x02. The files of release 1.0 stay at its commits, where
the slot 1 outputs of rates_d, the only case of that release with operation 3, follow version 0x01
and the three alone cases are missing.
