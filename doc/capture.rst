=============================
12 SDRAM Capture and Trigger
=============================

The capture unit writes one record of 64 bytes per solver step into a ring in
the 32 MB SDRAM and drains it to the host. A record holds the 32 probes of
the probe table (section 5.2) as 16-bit codes with a power-of-two scale per
probe. A trigger on a probe, a gate edge, the trigger input or a register
write fixes a window of records before and after it. The record builder and
the trigger run in clk_solver, the ring writer and the drain's SDRAM reads
in clk_sdram, and the drain counts in clk_host, where the host port forms
the capture frames. Section 12.7 gives the implementation (rtl/capture).

12.1 Record
===========

Record n is taken in step n. Word k (bytes 2k and 2k+1, least significant
byte first) holds probe k of the probe table as a signed 16-bit code::

    code = x x 2^(-CAP_SCALE[k]), rounded to the nearest integer (ties to
           even) and limited to -32768 .. 32767

where x is the binary32 probe value of step n as the DAC mapper takes it
(v(n), i(n), src(n+1) or L(n)). A value with an exponent field of 0 gives 0,
and one with an exponent field of 255 (infinity or NaN) gives -32768 or
32767 by its sign bit. The computation is exact before the one rounding,
so the model reproduces it bit for bit. When CAP_CONTROL bit 3 is set,
words 30 and 31 carry the gate levels that the sample point of step n took,
inputs 0 to 15 in word 30 and 16 to 31 in word 31 (input k at bit k mod
16), instead of probes 30 and 31.

The record has no header. Its step number follows from its place in the
window (section 12.3). The prologue of a run (the first step after running
rises) shows no new values and gives no record, so the records of a capture
always carry consecutive steps.

The record builder reads probe k through the probe port of solver_core with
probe_sel issued at cycle 85 + k of step n (85 to 116), after the 16 reads
of the DAC mapper at cycles 69 to 84. The tiles return v, i and line values
of step n up to cycle 117 (section 18.9). The source values change at the
step boundary, so the probe port must return src(n+1) for reads issued
from cycle 68 of step n to cycle 67 of step n+1, for instance from a copy
of src_values taken at cycle 67. The gate levels are read at cycle 116,
inside the window of cycles 86 to 169 in which they hold the sample of step
n. Record n is complete at cycle 30 of step n+1.

12.2 Trigger
============

The trigger is evaluated once per record, at cycle 31 of step n+1 for record
n, from the sources enabled in TRIG_ENABLE. The following table gives the
sources.

===============  =============================================================
Source           Record n fires when
===============  =============================================================
Level            word w >= TRIG_LEVEL (direction 0) or w <= TRIG_LEVEL
                 (direction 1), with w the word TRIG_PROBE of record n
Slope            w(n-1) < TRIG_LEVEL <= w(n) (direction 0) or
                 w(n-1) > TRIG_LEVEL >= w(n) (direction 1), never for the
                 first record after ARM
Gate edge        an input of TRIG_GATES had an edge between the samples of
                 steps n-1 and n, as the gate unit reports with the sample
Trigger input    a rising edge of trig_in, synchronized in clk_solver, was
                 seen after the evaluation of record n-1
Software         FORCE was written after the evaluation of record n-1
===============  =============================================================

Triggers are ignored until CAP_PRE records have been written since ARM, so
every window has exactly CAP_PRE + CAP_POST records. Record r (counted from
0 at ARM) may fire only when r >= CAP_PRE. A FORCE written before that point
fires the first record after it, and trigger input edges and the other
sources are dropped until then. Only the first firing after ARM counts. The
record that fires is the trigger record, and trig_out is driven high for 90
clk_solver cycles from cycle 32 of the following step. In streaming mode the
trigger is not evaluated, TRIG_STEP reads 0xFFFFFFFF and trig_out stays
low.

12.3 Ring and window
====================

Records are counted from ARM (r = 0, 1, 2 ...). Record r is stored in ring
slot r mod 524,288, at SDRAM word address 32 x slot, and is written as one
32-word burst that never crosses a row. Word address bits 8:0 are the
column, bits 10:9 the bank and bits 23:11 the row. The following table gives
the two modes.

==========  ===========================================  ==========================
Mode        Window                                       End
==========  ===========================================  ==========================
Triggered   records T - CAP_PRE to T + CAP_POST - 1      CAP_POST records from the
            around the trigger record T                  trigger record are written
Streaming   every record from ARM on                     STOP, or overrun when
                                                         524,288 records are
                                                         written and not
                                                         acknowledged
==========  ===========================================  ==========================

Before the trigger, the ring is overwritten freely. CAP_PRE + CAP_POST must
not exceed 524,288, so no record of a window is overwritten. In streaming
mode the writer never overwrites a record that the host has not
acknowledged, and it stops with the overrun bit instead. Record r is taken
only while r < A + 524,288, with A as it reaches clk_solver, which is a few
microseconds late. Without acknowledgements the overrun comes at exactly
524,288 records, and an acknowledgement that arrives in the last steps
before it may come too late to prevent it.

Each record is decided at cycle 83 of its step, just before its first probe
read, and a record that was decided is always written whole. ARM takes
effect from the next decision. STOP ends writing at once, which means that
no further record is decided, and the record already decided completes. In
triggered mode without a trigger, the window is then the last CAP_PRE
records written (fewer if fewer exist), and TRIG_STEP reads 0xFFFFFFFF.
After a trigger, STOP before the window is complete leaves a window that
starts at T - CAP_PRE and ends with the last record written.

The step number of window record j is START_STEP + j. A record is lost only
when the record FIFO toward clk_sdram has no room for it at its decision,
which the budget of section 11.3 excludes. A lost record sets the lost bit
and counts in LOST_COUNT, and the capture ends as after STOP, so LOST_COUNT
reads 0 or 1.

12.4 Drain
==========

The drain reads window records in order and passes them to the host port,
which packs them into capture frames (section 7). A frame carries the byte
offset of its first record from the start of the window, 64 x j modulo
2^32. The drain keeps three counts in records: A (acknowledged), N (next to
send) and H (highest sent plus one).

* It sends record N while N is below the records written so far and below
  A + DRAIN_WINDOW. A record counts as sent when the host port reads its
  last word.
* An acknowledgement carries the offset of the first record not yet
  received. With d = (offset / 64 - A) mod 2^26, the division rounding
  down, A advances by d when A + d <= H. Any other acknowledgement is
  ignored and sets the bad acknowledgement bit.
* When the retransmit timer expires, N returns to A. The timer runs while
  H > A, restarts whenever A advances, and expires after 2^17 clk_host
  cycles.

The window is drained when A equals its length. Records between A and the
write count are never discarded. In triggered mode nothing is sent before
the trigger, because the window start is not known until then.
Acknowledgements that arrive while no capture is being drained are ignored
without setting the bad acknowledgement bit.

A reset of clk_solver, clk_sdram or clk_host stops the drain of the capture
in progress for good, and the drain starts again only with the next ARM.
The host port reads every word of the records that it counted at the start
of a frame (section 7.13), so a frame that has started before a clk_solver
or clk_sdram reset is served whole. Its records were read from the SDRAM
before the reset and are those of the window at the frame's offsets.
cap_count reads 0 from the reset on, so no frame starts after it, and no
other record of the capture is sent. A clk_host reset also resets the host
port, which ends the frame in progress.

12.5 Registers
==============

The capture registers lie at 0x800000 and are decoded in clk_solver behind
the solver bridge. The following table gives them. A write while the
capture is armed that changes a field marked (idle) is answered with hb_err
and changes nothing. A CAP_SCALE write while armed is refused whatever its
value. Writes outside the ranges of the table and writes to the read-only
registers are answered with hb_err and change nothing, and so is every
access to an address that the table does not list. A register reads its
field in the low bits and 0 above. A clk_solver reset returns every register
to its reset value except CAP_SCALE, which keeps its contents like the probe
table (section 10.2).

=========  ==============  =====  ===========================================
Address    Name            R/W    Meaning
=========  ==============  =====  ===========================================
0x800000   CAP_CONTROL     R/W    bit 0 ARM (write 1), bit 1 STOP (write 1),
                                  bit 2 mode (0 triggered, 1 streaming,
                                  idle), bit 3 gate levels in words 30-31
                                  (idle), bit 4 FORCE (write 1)
0x800001   CAP_STATUS      R/W1C  bit 0 armed, from ARM until the capture
                                  ends (section 12.3), 1 triggered, 2 window
                                  written, 3 window drained, 4 overrun, 5
                                  lost, 6 bad acknowledgement, 7 SDRAM ready.
                                  Bits 4-6 are sticky.
0x800002   CAP_PRE         R/W    records before the trigger, 0-524,287
                                  (idle)
0x800003   CAP_POST        R/W    records from the trigger on, 1-524,288,
                                  reset value 1 (idle)
0x800004   TRIG_ENABLE     R/W    bit 0 level, 1 slope, 2 gate edge, 3
                                  trigger input (idle)
0x800005   TRIG_PROBE      R/W    bits 4:0 record word, bit 8 direction
                                  (idle)
0x800006   TRIG_LEVEL      R/W    signed 16-bit level in bits 15:0, bits
                                  31:16 ignored (idle)
0x800007   TRIG_GATES      R/W    gate inputs for the edge source (idle)
0x800008   TRIG_STEP       R      step of the trigger record, 0xFFFFFFFF
                                  when none
0x800009   START_STEP      R      step of the first window record,
                                  0xFFFFFFFF until it is known
0x80000A   WRITTEN         R      records written since ARM
0x80000B   ACKED           R      A, through a synchronizer, 0 until the
                                  drain reports on this capture
0x80000C   LOST_COUNT      R      records lost since ARM
0x80000D   DRAIN_WINDOW    R/W    records sent ahead of A, 1-4,096, reset
                                  value 1,024 (idle)
0x800020   CAP_SCALE       R/W    k = 0-31 at 0x800020 + k, signed 8-bit
                                  exponent (idle)
=========  ==============  =====  ===========================================

ARM clears the counts and the status bits 1 to 6 and starts writing with the
next record decided (section 12.3). ARM is answered with hb_err and has no
effect when CAP_PRE + CAP_POST exceeds 524,288 in triggered mode or when the
SDRAM is not ready. ARM while armed restarts the capture. A write with ARM
and STOP set is taken as ARM, and FORCE in the same write as ARM applies to
the new capture. When the solver stops (its last step ends), the capture ends as
after STOP, so the steps of a window are always consecutive.

12.6 Verification
=================

The bit-exact model produces the record of every step from the trace values
and the probe table. The following table gives the tests that the testbench
runs against a model of the SDRAM and the host link.

=====================================  =========================================
Test                                   Passes when
=====================================  =========================================
Record format, every probe kind,       Every record equals the model, including
scales -128 to 127, ties, saturation   -32768, 32767, ties to even and zero
Gate levels in words 30-31             Words equal the gate trace of the step
Full rate with 32 gates at 20 kHz and  Exactly 64 bytes per step reach the
one input at the filter limit          ring, and the event drop counter equals
                                       the events refused
Each trigger source, both directions   The trigger record is the first record
                                       that meets the rule of section 12.2
Trigger during the pre-trigger fill    Ignored, FORCE fires after the fill
Window limits (CAP_PRE 0, CAP_POST 1,  START_STEP = TRIG_STEP - CAP_PRE, and
sum 524,288)                           the window length is exact
Drain with lost, duplicated and        The host receives every window record
reordered frames and acknowledgements  once, in order, and A never passes H
Streaming without acknowledgements     Overrun at exactly 524,288 records, no
                                       acknowledged record is overwritten
Domain resets (section 10)             As section 10.4 states
=====================================  =========================================

The top-level testbench runs the record, trigger, window and drain checks
through the pins of qemt_top, with the SDRAM model on the SDRAM pins and the
host of section 7.8 on the RGMII pins, in a triggered and a streaming capture,
in an ARM while a frame is open and after a reset of clk_solver, clk_sdram or
clk_host in mid-capture. It also runs the full-rate test with gate_capture in the loop,
with capture frames, acknowledgements and event frames lost on the way
(tb/README.md).

12.7 Implementation
===================

capture_unit has a part in each of its three clocks. The following table
gives its ports. The probe table ports are the writes of PROBE k
(0x700100 + k) that qemt_top takes from the register bus on their way to
the DAC mapper, so that the unit keeps its own copy of the table.

========================  ===  ==========  ==============================================
Port                      Dir  Clock       Use
========================  ===  ==========  ==============================================
clk_solver, rst_solver    in               clk_solver and its domain reset
req, we, addr[7:0],       in   clk_solver  register target of regbus_solver for
wdata[31:0]                                0x800000-0x8000FF, one access at a time
ack, rdata[31:0], err     out  clk_solver  answer, three cycles after req
probe_write,              in   clk_solver  write of PROBE k: index k and its 9-bit value
probe_index[4:0],
probe_data[8:0]
cycle[6:0], step[31:0],   in   clk_solver  solver timebase (step_start is not used)
step_start, running
probe_sel[8:0]            out  clk_solver  probe select, valid in cycles 85 to 116 (85 + k
                                           for record word k), 0 outside them
probe_value[31:0]         in   clk_solver  probe port answer, two cycles after the select
gate_levels[31:0],        in   clk_solver  gate sample of the step, tick byte of input k
gate_ticks[255:0]                          at bits 8k+7:8k, 0xFF for no edge
trig_in                   in   pin         trigger input, two flops in clk_solver
trig_out                  out  clk_solver  trigger output
clk_sdram, rst_sdram      in               clk_sdram and its domain reset
sdram_cke, sdram_cs_n,    out  clk_sdram   SDRAM command and address, registered
sdram_ras_n,
sdram_cas_n,
sdram_we_n,
sdram_ba[1:0],
sdram_a[12:0],
sdram_dqm[1:0]
sdram_dq_out[15:0],       out  clk_sdram   write data and its output enable, registered
sdram_dq_oe
sdram_dq_in[15:0]         in   clk_sdram   read data, registered on clk_sdram
clk_host, rst_host        in               clk_host and its domain reset
cap_count[4:0]            out  clk_host    whole records at the head, 0 to 16
cap_offset[31:0]          out  clk_host    64 x j of the head record j
cap_data[31:0]            out  clk_host    head word, record bytes 4w to 4w+3
cap_read                  in   clk_host    pops one word, only while cap_count is not 0
                                           or during a frame
cap_frame                 in   clk_host    high from the start of a capture frame to its
                                           last word
cap_ack                   in   clk_host    one pulse per acknowledgement frame
cap_ack_offset[31:0]      in   clk_host    its address field
========================  ===  ==========  ==============================================

Two parameters shorten simulation: INIT_CYCLES, the power-up wait in
clk_sdram cycles (20,000), and TIMER_BITS, the width of the retransmit
timer (17).

qemt_top gives the probe port to the capture unit in cycles 85 to 89 and
0 to 26 and to the DAC mapper in cycles 27 to 84. solver_core answers source
probes from a copy of src_values taken at cycle 67, which the DAC mapper
reads unchanged in cycles 69 to 84.

A register access is answered three clk_solver cycles after req, and an
accepted write takes effect two cycles after req. The probe table copy and
CAP_SCALE share one 32-word table in block RAM, which is read at cycle 83 + k
for record word k. The code of word k is formed two cycles after its probe
value, so word 31 is complete at cycle 30 of step n+1, and the trigger
sources compare the TRIG_PROBE word as it is formed.

12.7.1 Crossings
----------------

The unit holds four crossing pairs of its own (clk_solver with clk_sdram,
clk_host with clk_sdram twice and clk_solver with clk_host), each reset as
in section 6.4, one of them for the records-read FIFO alone. The following table gives the crossings. A toggle handshake
carries one word at a time and is sent again as soon as its acknowledgement
returns, so a status word is at most about six cycles of each clock old.

=================  =====================  ==============================  ==========================
Crossing           Direction              Structure                       Depth
=================  =====================  ==============================  ==========================
Records            clk_solver, clk_sdram  asynchronous FIFO, 36 bits      512 entries (32 records),
                                          with Gray pointers              one DP16KD
Writer state       clk_sdram, clk_solver  toggle handshake, 36 bits       one word
Window             clk_solver, clk_host   toggle handshake, 90 bits       one word
Drain state        clk_host, clk_solver   toggle handshake, 40 bits       one word
Read requests      clk_host, clk_sdram    toggle handshake, 19 bits       one ring slot
Records read       clk_sdram, clk_host    asynchronous FIFO, 32 bits      512 words (32 records),
                                          with Gray pointers, own pair    one DP16KD
                                          reset
trig_in            pin, clk_solver        two flops                       none
=================  =====================  ==============================  ==========================

A record entry holds two record words and the 3-bit capture number, and
the entries of the first record after ARM carry a flag. The writer state holds
SDRAM ready, the capture number and the records written. The window holds
the capture number, the window state (none, start not known, known,
aborted), the start slot, the window records written and the window
length modulo 2^26, whether the window is closed and DRAIN_WINDOW. The drain state holds the capture
number, A, whether the window is drained and a count of bad
acknowledgements. Every ARM moves to a new capture number, so a count of an
earlier capture is never taken for the new one.

A record is pushed only when the record FIFO has room for all 16 of its
entries at the decision. The writer takes a record when all 16 entries are
in the FIFO, and at most one read burst and one refresh (45 cycles) can
stand before it, so the FIFO holds at most two records in normal operation,
and the other 30 records cover 30 us in which the writer could not run. The
drain keeps at most 31 records requested and not yet read, and a read burst
starts only when the read FIFO has room for one more record.

The records-read FIFO is not held by the clk_host and clk_sdram pair. Its
own pair is reset by a clk_host flop of the drain, which is set at once by
a clk_host reset and, after a clk_sdram reset, in the first cycle in which
cap_frame is low. A frame open at a clk_sdram reset thus pops its words from
the FIFO while nothing is written into it, and both sides of the FIFO start
empty together before the next read request.

12.7.2 SDRAM controller
-----------------------

The controller drives every SDRAM pin from a register on clk_sdram and
takes DQ into a register on clk_sdram. The mode register sets a burst
length of 1 and a CAS latency of 2, and a burst is one column command per
cycle within one open row, so no burst terminate is needed. The following
table gives the assumed device figures.

===========================================  ==========================
Figure (assumed)                             Value
===========================================  ==========================
Organization                                 4 banks, 8,192 rows, 512
                                             columns of 16 bits
tRCD, tRP, tWR, tMRD                         2 cycles each
tRAS                                         42 ns (5 cycles)
tRFC                                         66 ns (7 cycles)
Refresh                                      8,192 rows in 64 ms
Power-up wait                                200 us
===========================================  ==========================

CKE is held high at all times, also during a reset, so that a reset that
cuts a read burst does not suspend the clock while the SDRAM still drives
its words. After its reset the controller keeps commands inhibited for
20,000 cycles (200 us), then issues PRECHARGE ALL, eight AUTO REFRESH 7
cycles apart and LOAD MODE REGISTER (0x020), and sets SDRAM ready two
cycles later. A reset after the first initialization can cut a burst and
leave its bank open through the wait, beyond tRAS maximum (100 us). After
such a reset the controller therefore issues PRECHARGE ALL 7 cycles after
the release, which meets tRAS and tWR of the cut burst, and then waits as
above. A flop that configuration clears and no reset touches tells the two
cases apart, so the first wait after configuration has no command. From then on, in every idle cycle it chooses a refresh when
one is due, else a write when a whole record waits in the record FIFO, else
a read when a request waits and the read FIFO has room. The following table
gives the commands of each choice, counted in cycles on the pins from the
idle cycle that makes it.

===================================  ==========  ==========  ==========
Command                              Write       Read        Refresh
===================================  ==========  ==========  ==========
ACTIVE (bank and row of the slot)    2           1           none
WRITE or READ of column 32s + k      4 + k       4 + k       none
PRECHARGE of the bank                37          37          none
AUTO REFRESH                         none        none        1
Next idle cycle                      38          38          7
===================================  ==========  ==========  ==========

Read word k is in the DQ register in cycle 7 + k (three cycles after its
READ, the capture at clk_sdram edge 2 of section 11.6). The SDRAM stops
driving DQ for the last READ of a burst at least three cycles before the
next burst can drive it, so the bus never has two drivers.

The refresh timer restarts when a refresh is chosen and raises its due flag
at 700, so a refresh falls due 701 cycles after the last AUTO REFRESH. It
waits at most for one burst, so refreshes are 7.01 to 7.39 us apart against
7.8 us. A step of 100
cycles then holds one write burst (38 cycles), one read burst (38 cycles)
and on average 1.0 cycle of refresh, 77 cycles in all, which leaves 23
cycles. A burst moves 32 words in 38 cycles (84.2%), and refresh takes
1.0%, which leaves 166.7 MB/s against the 128 MB/s that capture and drain
need.

12.7.3 Drain
------------

The head word on cap_data is the output register of the records-read FIFO.
cap_count counts the whole records in the FIFO and the head, up to 16. A
rewind or a new capture first sets cap_count to 0 and waits until cap_frame
has been low for two cycles, so that a frame started on the last count is
served whole. The records already requested are then dropped as they
arrive, and N and the next request return to A. Pops follow cap_read even
when the window has gone, and the records of a frame that was open at a new
capture move neither N nor H of the new one. An acknowledgement is
applied three clk_host cycles after its pulse, and one that comes within
two cycles of the previous one is dropped (acknowledgement frames are at
least 84 clk_host cycles apart on the link). N, H and the next request
are kept modulo 2^26, the offset space, and A in full for ACKED.

12.7.4 Resources
----------------

The following table gives the unit out of context against the
requirements (runs/ooc/capture_unit.md).

=======================  ===========  ============
Resource                 Unit         Requirements
=======================  ===========  ============
LUT4 + 2 CCU2C           2,689        3,000
TRELLIS_COMB, packed     2,923        3,000
Flip-flops               2,367        none given
DP16KD                   4            6
MULT18X18D               0            0
=======================  ===========  ============

Two of the block RAMs are the FIFOs. The other two hold the table, which
yosys places in one block RAM per read port. Placed and routed alone on
four seeds, clk_solver reaches 128.4 to 131.6 MHz, clk_sdram 152.4 to
170.9 MHz and clk_host 146.5 to 171.1 MHz.
