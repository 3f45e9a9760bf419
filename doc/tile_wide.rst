===========================
18 Wide-Lane Solver Tile
===========================

18.1 Lanes and ports
====================

The wide-lane tile solves the step equations of section 2.1 with two lanes
of six rows. It holds the same circuit as the tile of section 2: 12 nodes,
24 or 26 element slots, 64 stored switch states, 6 switches, 4 source
channels and 6 line ports, in 90 cycles of clk_solver whatever the switch
state. It forms the same terms in the same frames, so every readout equals
that of section 2 bit for bit. This chapter replaces section 2 when the RTL
changes over, and until then the host writes the tile of section 2 by
default.

Lane L (0 or 1) owns the rows of nodes 6L to 6L+5, and row r is node 6L+r.
A lane holds up to 13 element slots. Slot j of lane L (0 to 12) is the wide
slot 16L+j, the number that the pass terms, the switch table, the probes and
the trace use for it. Line port p (0 to 5) sits at node 2p, which is row
2(p mod 3) of lane p / 3, so line ports are on even rows only.

Each lane has three product ports, one add loop with a bank of 32
accumulators, and one readout that takes its sum from the loop. The
following table gives what each port of a lane owns.

===================  ============================================  ==========
Part                 Contents                                      Memory
===================  ============================================  ==========
inverse rows         Ginv[state][6L+r][4(p-1)+q], 24 per state     3 DP16KD
coefficient table    128 binary36 entries, the same in every port  1 DP16KD
value RAM            v, J(n+1), sources and Ih (section 18.4)      1 DP16KD
aligner, multiplier  one term per cycle                            4 MULT18X18D
===================  ============================================  ==========

Port p (1 to 3) reads the columns 4(p-1) to 4(p-1)+3 of the inverse rows,
so each Ginv x J cycle of a row takes one column from each port. The line
in (Ihl of section 2.1) reaches port 3 only. The add loop takes the terms of
all three ports of a word into one accumulator in one cycle, after the
word's accumulator operation (doc/arithmetic.rst section 1.3, with three
terms instead of two).

One registered tile bus writes every value RAM of the tile. It carries one
value per cycle: a v, J or read Ih result of either lane, or a source
channel. The host places the readouts so that no two values meet in one
bus cycle (section 18.6).

18.2 Accumulators and readouts
==============================

A program word may carry a readout of its own target accumulator. The
readout rounds the sum that includes the terms of that word and of every
earlier word into the accumulator (doc/arithmetic.rst section 1.4), and its
kind and target give the destination. The following table gives the
accumulator map of lane L.

==========  ====================================  ============================
Index       Quantity                              Destination of the readout
==========  ====================================  ============================
0-5         v of row r = index                    v of node 6L+r
6-11        J(n+1) of row r = index - 6           J of node 6L+r
12-24       Ih and i of slot j = index - 12       i or Ih of wide slot 16L+j
25-27       unused
28-30       line value of row 2(index - 28)       line out of port 3L+index-28
31          unused
==========  ====================================  ============================

The following table gives the readout kinds.

=======  =========  ===========  =========  =========  =========================
Code     Kind       Targets      Residual   Clears     Writes
=======  =========  ===========  =========  =========  =========================
0        none
1        plain      0-11         kept       yes        v or J, value RAMs
2        current    12-24        none       no         i
3        history    12-24        kept       no         Ih, value RAMs when read
4        line       28-30        kept       yes        line out, partner line in
5-7      reserved
=======  =========  ===========  =========  =========  =========================

A readout whose target is outside its kind's range is a program error,
which the host never writes and the bit-exact model reports. A history
readout writes the value RAMs only when the bit of its wide slot is set in
SLOT_READ (section 18.9), because the Ih of a slot that no pass term reads
(a capacitor under backward Euler) goes only to the trace and the probes.

18.3 Program word
=================

Each lane runs a program of 90 words of 62 bits, one per cycle of the step,
which the host writes with the tile image. The cycle at which a word is read
is its issue cycle. The following table gives the fields of a word. The
14-bit field of port p starts at bit 20 + 14(p-1).

=======  ==========  ===========================================================
Bits     Field       Meaning
=======  ==========  ===========================================================
61:60    p3_kind     port 3, as port 1
59:53    p3_index
52:49    p3_vector
48       p3_negate
47:46    p2_kind     port 2, as port 1
45:39    p2_index
38:35    p2_vector
34       p2_negate
33:32    p1_kind     0 idle, 1 Ginv x J, 2 coefficient x v, 3 pass
31:25    p1_index    kind 1: inverse entry 0-23, kind 2: table entry 0-127,
                     kind 3: value index (below)
24:21    p1_vector   kind 1: J index, kind 2: v index, node 0-11
20       p1_negate   invert the sign of the term
19:10    frame       frame number Q of the target (doc/arithmetic.rst 1.3)
9:5      target      accumulator 0-31 of the terms, operation and readout
4:3      acc_op      0 none, 1 negate, 2 clear, applied to the target before
                     this word's terms are added, 3 reserved
2:0      ro_kind     readout of the target after this word (section 18.2)
=======  ==========  ===========================================================

Kind 1 multiplies Ginv[state(n)][6L+r][4(p-1)+q] by J[p_vector], where
p_index = 4r + q and p_vector must equal 4(p-1) + q. Kind 2 multiplies
coefficient table entry p_index by v[p_vector]. Kind 3 multiplies table
entry 127, which the host writes as 1.0, by the value that p_index selects,
so the term is a pass term. The following table gives the value index of a
pass term.

==========  ===========================================================
Index       Value
==========  ===========================================================
0-31        Ih(n) of wide slot index, from the half of step n
32-35       source channel index - 32, src(n+1)
48, 50, 52  line in of row index - 48 of the lane, port 3 only
others      reserved
==========  ===========================================================

The frame field carries Q of the target accumulator, because the tile has
no frame table. Every word that has a term, an operation or a readout must
carry the frame of its target. An idle word is written as zero. The
coefficient table of a lane holds the entries in the following table, and
the host writes the same table into each of its three ports.

=========  =====================================================
Entry      Coefficient
=========  =====================================================
0-71       K[6L+r][k] at 12r + k
72-84      G of slot j at 72 + j
88-90      2Y of the line port at row 2(entry - 88)
96-101     part-step coefficient of switch entry - 96 (18.7)
127        1.0
others     written 0
=========  =====================================================

18.4 Value RAMs and tile bus
============================

Every port has a value RAM of 128 words of 32 bits, from which its kind 1,
2 and 3 terms read their operand. All six value RAMs of a tile hold the same
data, written by the tile bus. The following table gives the addresses.

=========  =====================================================
Address    Value
=========  =====================================================
0-11       v of node address
16-27      J(n+1) of node address - 16
32-35      source channel address - 32
64-95      Ih of wide slot address - 64, half 0
96-127     Ih of wide slot address - 96, half 1
others     unused, zero after the fill
=========  =====================================================

Ih is kept in two halves, chosen by the parity of the step number n
(counted from 0 after CLEAR, as STEP of doc/interface.rst section 5.2
reads). Pass terms of step n read half
n mod 2. A history readout in step n writes Ih(n+1) into half (n+1) mod 2,
so the pass terms of step n never see the history of step n+1, and the
update of a slot may follow its current readout at once. A history readout
issued in cycle 0 or 1 belongs to the step before (section 18.6) and writes
the half of the step in which it issues.

The tile bus takes one value per cycle, as the following table gives. The
bus slot of a value is the issue cycle of its readout, or the fixed cycle
of a source channel.

=======================  =================  ==========================
Value                    Bus slot           Address
=======================  =================  ==========================
v of node k              its readout        k
J(n+1) of node k         its readout        16 + k
Ih(n+1) of wide slot s   its readout        64 + 32 x half + s, when
                                            SLOT_READ bit s is set
src(n+1) of channel c    7, 8, 11, 12       32 + c
=======================  =================  ==========================

The source generator holds src(n+1) in its output register during step n
(section 3.1), and the tile bus takes channel c in its fixed slot. Two
values in one bus slot are a program error, which the host never writes and
the bit-exact model reports.

The tile bus also writes a v register of 12 entries, at the edge that
writes the value RAMs, whenever it carries an address from 0 to 11. The
switch unit reads v of the anode and cathode of its entries from this
register, because terms take the read port of every value RAM in every
cycle. Entry k holds v(n) of node k = 6L + r from cycle 22 + L + 4r of step
n to cycle 21 + L + 4r of step n+1, and the fill sets it to zero.

The value RAMs have no reset. After a clk_solver reset and after every
CLEAR, the tile bus writes zero to every address 0-127 in the 128 cycles
that follow, which gives v, J, Ih and the sources of the start from rest.
Step 0 starts no earlier than the end of the fill, so a RUN set during the
fill takes effect when the fill ends. RUN without CLEAR keeps the value RAMs
and the step parity. Section 18.9 gives the order of a stop, the fill and
RUN, and the value of every other tile state.

18.5 Pipeline timing
====================

Readouts are taken from the add loop, so the bank has one read port for the
loop and a term never waits on a readout. The following table gives the
latencies that the RTL must hold exactly.

================================================================  ==========
Rule                                                              Cycles
================================================================  ==========
A readout on the word issued at c includes the terms of           that word
                                                                  and every
                                                                  earlier one
A clearing readout at c lets a term into its target issue from    c + 1
v, J, Ih and sources are seen by terms issued from                slot + 17
The old value stays for terms issued up to                        slot + 16
i(n) and the line out are in their registers from                 c + 16
A line value is seen by the partner's line-in terms from          c + 17
Two readouts of one accumulator that keep the residual, apart     8 or more
================================================================  ==========

Slot is the bus slot of section 18.4. A readout on the word issued at c
writes the tile bus register at the edge that ends cycle c+15 and the value
RAMs at the edge that ends cycle c+16. The part-step multipliers are set at
cycle 72 (section 18.7). The switch decision of section 2.6 has one window.
The switch unit reads v(n) from the v register (section 18.4) and i(n) from
the current registers in cycles 72 to 85, takes the gate levels sampled at
cycle 80 and decides state(n+1) at cycle 86, which Ginv x J words see from
cycle 88. Both registers must hold their values of step n from cycle 72 to
cycle 86. The overflow of a term or of an add sets the sticky bit of STATUS at
the edge that ends cycle c+10 of its issue cycle c, and the overflow of a
readout at the edge that ends cycle c+15.

A value read by a term is the value in force for that term's issue cycle
under these rules. A term may read the old value on purpose, as the update
words of cycles 0 and 1 read v(n). The bit-exact model evaluates the
programs in issue order with these rules, and section 18.11 lists the
violations that it reports.

18.6 Program template
=====================

The host fills a fixed template for every lane. Ginv x J and the line words
have fixed cycles, and every other word is placed in the pool of cycles that
is left, each before its deadline. The following table gives the template of
lane L.

============================  ================================================
Cycles                        Words
============================  ================================================
2+L+4r to 5+L+4r, r = 0-5     Ginv x J of row r, port p column
                              4(p-1) + (c-2) mod 4, plain readout of v of row
                              r on the last word
42+r, r = 0, 2, 4             line word of the port at row r: port 1 2Y v_p
                              negated, port 3 line in negated, line readout
pool                          J rows, current words, update words
============================  ================================================

The pool of lane 0 is cycles 26-89, and that of lane 1 is cycles 27-89, less
the line words. Update words may also take cycles 0 and 1, where they still
belong to the step before. The pool also takes every Ginv x J cycle that
carries no term. These are the four cycles of a row whose node is not used,
and each cycle of a used row, other than the last, whose three columns are
all unused nodes. A word there keeps every rule of sections 18.4 to 18.6
like any other pool word. No operand of a pool word is seen before cycle 18,
a current word waits for v, which is seen from cycle 22, and a J readout
waits for cycle 26. A word in these cycles therefore carries history, source
or K terms, a current or update readout, or in cycle 26 of lane 1 a J
readout. The bus slot of the v readout of an unused row is free.

Lane 1 runs its Ginv x J one cycle later than lane
0, so that the v readouts of the two lanes fall into different bus slots (5
to 25 and 6 to 26 in steps of 4), and it takes column offset 0 of each row
last, so that no J column is read earlier than in lane 0.

The pool holds three kinds of words, each of which may take up to three
terms. The following table gives them.

=================  ============================================  ================
Word               Terms and readout                             Window
=================  ============================================  ================
J row of node k    -K[k][m] v_m of every nonzero entry, history  26 to 75 + (k
                   and source pass terms of the node, the line   mod 4) for the
                   in Ihl(n+1) of a line node (port 3), plain    readout
                   readout on the word with the last terms
current of slot j  G v_a and -G v_b, current readout             up to 53
update of slot j   acc_op and terms of the second update of      after the
                   section 2.2, history readout                  current word,
                                                                 up to cycle 1
                                                                 of the next step
=================  ============================================  ================

A J readout, and an update word whose Ih goes to the value RAMs, takes a
bus slot that no fixed value takes. The fixed slots are those of the v
readouts (5 + L + 4r) and of the source channels (7, 8, 11 and 12). Slot 26,
the first of the J window of lane 0, is therefore taken when node 11 is
used, and a J row ready at cycle 26 is read out later.

Every term must be issued no earlier than its value is seen. The following
table gives the first issue cycle of each operand.

====================================  ===================================
Operand                               Seen from
====================================  ===================================
v of row r of lane L                  22 + L + 4r
Ih(n) of a slot (history pass term)   18
src(n+1) of channel 0, 1, 2, 3        24, 25, 28, 29
line in Ihl(n+1)                      64
J(n) for Ginv x J                     from the step before
====================================  ===================================

A history term carries Ih(n) of a wide slot, negated for s = +1 at node a
and for s = -1 at node b, as in section 2.5. A J row of a used node is read
out even when it has no term. Every used node has its v readout, and every
slot its current and update word. The update word of an inductor under
backward Euler has no term and carries only the history readout.

The margin of a value is the number of cycles between the first issue cycle
that sees it and its first use. The following table gives the values that
cross from one step to the next or between tiles.

======================  =============  ================  =====================  ======
Value                   Readout        Seen from         First use              Margin
======================  =============  ================  =====================  ======
v row r, lane L         5+L+4r         22+L+4r           line word 42+r         20-L-3r
L(n)                    42+r           59+r in partner   line in, 64            1 (r=4)
i(n) of a slot          53 at latest   69                probe read, 69         0
J(n+1) of node k        75+(k mod 4)   92+(k mod 4)      Ginv x J, next step    0
                        at latest                        2+(k mod 4)
Ih(n+1) of a slot       cycle 1 of     18 of the next    history pass terms     0
                        step n+1       step              from 18
state(n+1)              decided 86     88                Ginv x J, next step 2  4
======================  =============  ================  =====================  ======

The J readout of cycle 26 or later is seen from cycle 43, after the last
Ginv x J word of the step has read J(n). The current readouts by cycle 53
are in their registers and in the probe copy by cycle 69, where the DAC
mapper starts its probe reads (section 6.7), and before the part-step
multipliers are set at cycle 72 and the window of the switch decision opens
(section 18.5). The v and line readouts of the template are in place by
cycles 43 and 62. Every probe value of step n then stays until cycle 86,
because no readout of step n+1 writes a register before cycle 5 + 16, and no
current readout before cycle 22 + 16. A
history readout in cycle 0 or 1 of step n+1 is seen from cycle 17 or 18, so
history pass terms start at 18. When RUN is cleared the solver stops at
the end of a step, and these update words of the last step run when RUN is
set again. Section 18.9 gives the drain of the readouts after a stop.

18.7 Part-step correction
=========================

The correction of section 2.9 takes its terms on port 3, in the update word
of the inductor and in at most one correction word into the same
accumulator. It follows the pairs of section 2.9, each named by the switch
entry k of its diode side, and the host enables pair k with bit k of
PARTSTEP (section 18.9).

With the sampled levels of the sample point that decides state(n), the gate
unit gives the tile the high count h (0 to 150) of every gate input over the
150 ticks that end at that sample point, in place of the tick of the last
edge of section 3.2, which no tile reads. At cycle 72 of step n the tile sets
a multiplier M_k for every switch entry k, from the registers in force then::

    m_k = h_p - 150 g_p   when bit k of PARTSTEP is set, i_ref(n) != 0
                          and (i_ref(n) < 0) = ref_sign of entry k
    m_k = 0               otherwise

    M_k = m_k             when m_k != 0
    M_k = -m_p            otherwise (m_p = 0 when entry k has no partner)

where p is the partner of entry k, g_p the sampled level of its gate and h_p
the high count of that gate. M_k is a signed integer from -150 to 150. It
holds until cycle 72 of the next step and is 0 after CLEAR.

An inductor takes the correction of one pair or of the two pairs of an
inverter leg. In a leg each device is the diode side of one pair, both
pairs reference the same inductor, and the far terminal of one device is
the far terminal of the other's partner, so the two pairs take the same
voltage difference with opposite signs. Their ref_signs differ, so at most
one of them is active in a step, and their sum is M_k (v_far_p - v_far_k)
for the lower entry k of the leg. The host sets the PARTSTEP bits of both
entries and writes the terms of the lower entry only. A boost stage has one
pair, whose partner has no PARTSTEP bit, so M_k = m_k. The host writes no
correction for an inductor that is the reference of other pairs.

A correction term is a kind 2 term on port 3 with table entry 96 + k, which
the host writes as s dt / (150 L_r) (section 2.9). Its operand is y = M_k x
v[p3_vector], formed exactly: y has the sign sx xor (M_k < 0), the exponent
ex + 8 and the 32-bit significand \|M_k\| mx scaled by 2^-8. The term then
follows doc/arithmetic.rst section 1.2 with::

    d = Q - ec - (ex + 8)
    F = round(|M_k| mx x 2^(4 - d))

so F is exact for d <= 4, fits the 36-bit field for every d >= 0, and sets
the overflow bit for d < 0. A zero M_k or v gives a zero term. The host
includes 150 \|s dt / (150 L_r)\| times twice the voltage full scale in the
bounds of the inductor's accumulator, so the term always fits. The product
\|M_k\| mx (8 by 24 bits) is formed on two MULT18X18D per lane ahead of the
port 3 aligner, and port 2 aligns in LUTs in exchange, so a tile keeps 32
MULT18X18D (doc/budgets.rst section 11.5).

The corrected inductor takes the term of v_far_p and the negated term of
v_far_k of entry k, and a far terminal at ground has no term. Both are
issued on port 3 from cycle 73 to cycle 1 of the next step, one in the
update word of the inductor and the other in a correction word before it,
which carries no readout. The update word of a corrected inductor is
therefore issued at cycle 73 or later. Port 3 of every update word is
otherwise idle, so a corrected inductor needs a correction word only when
both far terminals are nodes. A boost stage and a leg on a grounded DC rail
need none, a leg on a split DC link needs one, and a three-phase inverter on
a split DC link needs three. Section 18.10 counts them. Entries 96 to 101
are used on port 3 only.

18.8 Tile image
===============

The tile image is written as in section 2.7, with the held low word and the
committing high write. A 36-bit entry m takes word offsets 2m (bits 31:0)
and 2m+1 (bits 35:32). A program entry takes word offsets 2m (bits 31:0)
and 2m+1 (bits 61:32 in bits 29:0 of the write, bits 31:30 written 0). The
following table gives the tile regions, as word offsets from the tile base.
Port group g = 3L + p - 1 names port p of lane L.

==========  ==============================  ======================================
Offset      Region                          Entry m
==========  ==============================  ======================================
0x00000     control and status              section 18.9
0x10000     inverse rows (36-bit)           g x 1536 + state x 24 + 4r + q
0x20000     coefficient tables (36-bit)     g x 128 + entry
0x30000     programs (62-bit)               L x 128 + cycle
0x40000     switch table (32-bit)           switch 0-5, as section 2.6
==========  ==============================  ======================================

Inverse entry (g, state, 4r + q) holds Ginv[state][6L+r][4(p-1)+q]. The host
writes the inverse rows of the loaded states, all 128 coefficient entries
of every port group and all 90 words of both programs. The reference field
of a switch entry names a wide slot (0-28, 31 for none). The frame table of
section 2.7 is gone, and a write to offset 0x50000 or above has no effect.
Reads of the inverse, coefficient and program regions return 0.

18.9 Tile control and status
============================

The following table gives the tile control and status words. INIT_STATE to
UNLOADED_CNT are those of section 2.8.

=======  ============  =====  ===================================================
Offset   Name          R/W    Meaning
=======  ============  =====  ===================================================
0x0      INIT_STATE    R/W    state(0) after CLEAR, 6 bits
0x1      LOADED_LO     R/W    bit k: inverse of state k loaded (states 0-31)
0x2      LOADED_HI     R/W    states 32-63
0x3      STATUS        R/W1C  bit 0 overflow, bit 1 unloaded state, sticky
0x4      STATE         R      state(n) in force
0x5      UNLOADED_CNT  R      unloaded-state events since CLEAR
0x6      SLOT_READ     R/W    bit s: history of wide slot s goes to the value
                              RAMs (bits 12:0 lane 0, 28:16 lane 1), bits
                              15:13 and 31:29 read back as written and select
                              no slot
0x7      PARTSTEP      R/W    bit k: part-step pair of switch entry k enabled
0x8-0xD  LINE_CFG      R/W    port 0-5: bit 0 enable, bits 2:1 partner tile
=======  ============  =====  ===================================================

Line port p sends its line value to line port p of the partner tile. A port
whose LINE_CFG names its own tile takes no line value, and its line in stays
zero. SLOT_READ, PARTSTEP and LINE_CFG may only be written while the tile
is quiet (below). A write at another time is answered with hb_err and has
no effect, as a load write while running (doc/interface.rst section 5.1).

A probe of kind i (doc/interface.rst section 5.2) names a wide slot, and a
probe of kind line names a line port. The probe port keeps the timing of
section 6.7: the DAC mapper reads one probe per cycle in cycles 69 to 84
and takes each value two cycles later. A probe copy that needs a third cycle
adds 11.1 ns to the gate-to-DAC chain of section 11.2, whose margin at the
DAC output is 86.2 ns. Each lane keeps v, i and the line out in a probe
copy, and a readout on the word issued at c is returned to probe selects
from cycle c + 15. The v readouts of rows 0 and 1 are held back instead and
enter the copy at cycles 30 and 31 in readout order, so a row used alone
enters at 31. No other readout enters the copy in those two cycles. Every
v, i and line probe therefore returns the value of step n to selects from
cycle 68 of step n to cycle 117 (27 of step n+1), which covers the reads of
the DAC mapper (69 to 84) and of the capture (85 to 116, section 12.1).
After a stop the copy keeps the values of the last step until the next step
or a CLEAR replaces them. The following table gives the selects that return
the value of step n, with c the issue cycle of the readout in step n.

=================================  ===============  ===============
Probe                              First select     Last select
=================================  ===============  ===============
v of row 0 or 1 of lane L          30 or 31         119 or 120
v of row r = 2-5 of lane L         20 + L + 4r      109 + L + 4r
i of a slot, readout at c = 22-53  c + 15           126 or later
line out, readout at c = 42-47     c + 15           c + 104
=================================  ===============  ===============

The window begins at 68 because of the current deadline of cycle 53
(section 18.6), and it ends at 117 because v of row 2 of lane 0 of step n+1
is returned from cycle 118.

When RUN is cleared, the tile ends the step in progress and issues no
further program word. The words already issued complete. Their terms reach
the banks by cycle c + 10, and their readouts write the tile bus, the value
RAMs, the v register and the i and line registers by the edge that ends
cycle c + 16, so the tile is quiet 16 cycles after the last step ends. The
running bit of the system STATUS (doc/interface.rst section 5.2) stays set
during this drain. The update words of cycles 0 and 1 after the last step
are not issued, and they run first when RUN is set again without CLEAR.

RUN and CLEAR act on a quiet tile only. CLEAR is accepted with RUN clear
(doc/interface.rst section 5.2), and a CLEAR that arrives while the last
step or the drain runs waits for the end of the drain. It then starts the
fill. A RUN that arrives before the last step ends does not continue the
run once such a CLEAR waits, so a stop, CLEAR and RUN always start from
rest. In fill cycle k (0 to 127) the tile
bus writes zero to value RAM address k, and in fill cycles 0 to 31 the
tile also writes zero to the bank entry and the residual of accumulator k
of both lanes. A CLEAR written during the fill starts it again. A RUN
written during the drain or the fill takes effect at the first cycle after
it, so a RUN written in the first or in the last cycle of the fill starts
the run at the same cycle, and no term of the run meets a fill write. A
clk_solver reset drops the words in flight at once, clears RUN (doc/resets.rst
section 10.2) and runs the same fill after its release, so the tile starts
from rest after a reset as after CLEAR. Register and image writes are served
during the fill, which uses only the tile bus, the banks and the residuals,
and are answered with hb_err while clk_solver is held (doc/resets.rst
section 10.1).

The following table gives the value of every tile state after a clk_solver
reset and after CLEAR. RUN without CLEAR keeps every state, including the
step parity.

==============================  ========================  ======================
State                           clk_solver reset          CLEAR
==============================  ========================  ======================
value RAMs, v register          zero after the fill       zero after the fill
accumulator banks, residuals    zero after the fill       zero after the fill
terms and readouts in flight    dropped                   none, drained before
i, line out, line in registers  0                         0
part-step multipliers           0                         0
step number n                   0 in the first step       0 in the first step
STATE                           0                         INIT_STATE
STATUS, UNLOADED_CNT            0                         0
INIT_STATE, LOADED, SLOT_READ,  0                         kept
PARTSTEP, LINE_CFG, switch
table, held 36-bit low word
inverse rows, coefficient       kept                      kept
tables, programs
==============================  ========================  ======================

The update words of cycles 0 and 1 of step 0 run on the cleared banks and
value RAMs, so they write zero Ih into half 0, which step 0 reads.

18.10 Host compiler
===================

The host compiler writes the wide-lane tile with ``--tile wide``. It lays
out the circuit as for section 2, so line ports, coefficients and frames are
those of the section 2 tile, and every circuit that the compiler refuses for
section 2 is refused here too. Element slots alternate between the two lanes
in the order of their section 2 slots, so a lane holds at most 13. The pool
of both lanes is filled cycle by cycle. In each cycle the lane whose next
deadline is earlier is served first, and each lane takes the word with the
earliest deadline whose terms are all seen. Update words whose Ih goes to
the value RAMs are placed in a second pass into the bus slots that are left.
When that leaves an update word without a bus slot, the planner starts again
and places an update word in the first pass wherever the bus slot is free
and the lane keeps at least 2 (then 4, 6 and 9) spare cycles for the J rows
and current words still due, so that update words take the bus slots that
the J rows leave free early in the pool. The first order that fills the
tile is kept, and every study case keeps the first.

A tile first keeps the node indices of section 2. If the planner cannot fill
it, the nodes without a line port are placed again. They are taken in order
of the element slots that end on them, most first, then of their J-row
terms, then of their index. Each goes into the lane with fewer J-row words
so far, and within the lane into the free row whose v is seen first
(22 + L + 4r, so no two rows tie). Line nodes keep node 2p. The node indices
of the switch table, the probes and the map file then follow the new
placement. The map gives every terminal, slot and switch reference in the
wide numbering, and the section 2 index of each node and slot beside it
(present_index, present_slot). The rows are chosen by the cycle that sees
v and not by the J deadline, because every current word waits for v of both its terminals and
must be read out by cycle 53. The J deadlines of the rows differ by three
cycles at most, and the cycles that see v by up to 21.

The compiler refuses a tile, with a message that names the lane and the
word, when a J row is not read out by its deadline, a current word is not
placed by cycle 53, an update word finds no cycle or bus slot by cycle 1 of
the next step, or terms are left unplaced, under every order and both
placements.

The work of a lane is bounded by count. The pool of lane L has 64 - L
cycles (26 + L to 89) less its n_L line words, and its update words may also
take cycles 0 and 1. The count leaves out the Ginv x J cycles without a term
(section 18.6), because a tile with all 12 nodes in use has none. A lane
needs one word per J row for every three terms,
and one current and one update word per slot. An element whose terminals
are two rows of the lane adds at most four J terms to the lane (two K
entries when it is the first element between those nodes, and two history
terms), and any other element at most two. Six rows have 15 node pairs, so
they take at most 6 + 4 x 15 + 2 x 11 = 88 K and history terms at 26
elements (84 at 24), and with 8 source and 3 line-in terms 99 (95). A row
leaves at most two ports of its words idle, so the J rows of a lane need at
most (99 + 12) / 3 = 37 words at 26 elements and 35 at 24, whatever the
placement. The following table gives the bound against the pool with three
line ports in the lane.

===========  ==============  ==========  ===========  ===========  ===========
Elements     J-row words     Slot words  Need         Pool lane 0  Pool lane 1
===========  ==============  ==========  ===========  ===========  ===========
24           35              24          59           63           62
26           37              26          63           63           62
===========  ==============  ==========  ===========  ===========  ===========

At 24 elements every tile fits both lanes by count in any placement. At 26
elements it fits lane 0, and lane 1 can be one word short, which takes all
26 elements between the six nodes of lane 1 and three line ports on them.
The unit tests hold such a tile, which the planner refuses at the J deadline
of node 11 (cycle 79 against 78). The section 2 layout does not produce it
from a circuit with the same nodes, because it spreads the history and
source terms over the six section 2 lanes. The split covers a placement that
concentrates the K entries instead, which the section 2 layout does not
count, and it also rescues tiles whose lane 0 misses a window by a cycle.
Two random tiles of section 18.11 need it, one at 24 elements, whose
current words with the section 2 indices end at cycle 54. Whether the split
fills every tile that the count allows is not shown.

The table leaves out the part-step correction (section 18.7). A corrected
inductor whose two far terminals are both nodes adds one correction word to
its lane, at most one per switch entry and three in a tile with a
three-phase inverter on a split DC link, and its update word must then be
issued from cycle 73. A lane at the
bound of the table has no spare word for them, so such a tile at 26
elements can be refused. The compiler does not write the correction yet.

The current words set a second limit, which the count above does not hold.
The current word of a slot is issued no earlier than the cycle that sees v
of both its terminals and no later than cycle 53, in a pool cycle of the
slot's lane that no line word takes. A lane fits its current words only
when, for every cycle t, the current words whose terminals are seen from t
on are no more than its free cycles from t to 53. A tile of 26 capacitors
between two hubs that section 2 numbers 10 and 11, with line ports 0 to 2,
misses this window with the section 2 indices. Lane 0 has 13 current words
that wait for v of node 11, seen from 43, and 9 cycles from 43 to 53
besides its line words. The split puts the hubs at nodes 6 and 7, seen from
23 and 27, where the same words have 24 cycles. After the split, a node
without a line port that ends the most slots is seen by cycle 27 and the
second by cycle 35, which leaves at least 53 - 35 + 1 - 3 = 16 cycles for
the 13 current words of a lane.

A line node keeps its row, and v of node 10 (line port 5) is seen only
from cycle 39. A lane with three line words has 53 - 39 + 1 - 3 = 12 cycles
for the current words that wait for it. A tile at 26 elements in which 13
slots of such a lane end on the node of line port 5 is therefore refused,
although section 2 accepts it (tests/cases/wide/line_hub26.net, 26
capacitors from that node to ground with all six line ports used). At 24
elements the 12 current words of a lane fit. For elements spread over more
nodes the window is met by the planner on every case and not derived.

The new limits of the wide tile are therefore that the compiler refuses a
tile that the planner cannot fill under either placement, by the J-row
count at 26 elements with nearly all of them between the rows of one lane,
or by the current-word window. The first follows from the cycle that lane 1
gives up so that the v readouts of the two lanes use different bus slots,
and the second from the cycle at which v of a row is seen and from the
current deadline of cycle 53 that the probe reads set (section 18.6). The
second refuses the line-node tile above, which section 2 accepts. ``make
full-wide`` compiles every netlist of tests/cases and 3,000 random circuits
for both tiles (section 18.11).

The count does not show that every word keeps its window. The J rows and
current words must leave cycles 79 to 89 and 0 to 1 to the update words,
which leaves 53 - L - n_L cycles for at most 37 + 13 words at 26 elements.
This is shown by the planner on every case and not derived.

18.11 Verification
==================

``make test-wide`` compiles each study case for both tiles, runs 2,000 steps
of each in the bit-exact model (``qemt_model -w`` for the wide image) and
compares every trace field of every step, with the slots and nodes of the
wide tile mapped back through the map file, and the DAC codes of every step,
which need no mapping. ``make full-wide`` runs 100,000
steps of each case, compiles every netlist of tests/cases and 3,000 random
circuits of 24 or 26 elements (``qemt.wide_check --search``) for both tiles,
and fails when the wide tile refuses a circuit that the section 2 tile
accepts. The unit tests of ``tests/host/test_wide.py`` check the word fields
at their bits, every rule of sections 18.4 to 18.6 on the programs of each
case and of the split, the J deadline on a tile built by hand, the split of
the two-hub tile with every current readout by cycle 53, a J row ready at
cycle 26 with node 11 used, and that the model refuses a line in on port 2
and two values in one bus slot. The line-hub tile of section 18.10 is a
listed miss, a strict expected failure of the unit tests, and ``make
full-wide`` reports it as refused.

The cases are the ten circuits of the area study, a circuit with all 26
elements between six nodes and three line ports on three of them
(tests/cases/wide/concentrated26.net, whose busiest lane takes 78 words),
a circuit of 26 capacitors between two hubs that needs the split
(tests/cases/wide/two_hub26.net, section 18.10), the same tile with a
switch leg on two nodes that the split moves and four probes
(tests/cases/wide/split_switch26.net), and six random circuits
that needed a later planner order or the node split. The random circuits come from ``qemt.wide_check --search``, which
draws tiles of 24 or 26 elements with up to six lines, half of them with
every element between two to six hub nodes. Of 12,000 draws over four
seeds, 8,387 were accepted by the section 2 compiler, and the wide tile
accepted every one of them (runs/area/wide_tile.md).

The model evaluates the programs of both lanes in issue order with the
value RAMs, the tile bus and the Ih halves. It checks the programs when it
loads the image and the operands while it runs, and it stops at the end of
the first step with a violation. The following table gives every rule
violation that it reports.

=============  ================================================================
When           Violation
=============  ================================================================
load           reserved field: acc_op 3, ro_kind 5 to 7, a pass index that
               names no value, a v index above 11, an idle word not zero
load           readout outside the target range of its kind
load           kind 1 term off its column, line in on port 1 or 2
load           line readout of a port that LINE_CFG leaves off
load           current or v readout after cycle 53
load           two readouts that keep the residual less than 8 cycles apart
load           history readout of a slot at or before its current readout,
               in step order (cycles 2 to 89, then 0 and 1)
load, run      two values in one bus slot
run            a term that reads J, v, a source, Ih or a line in before the
               value of its step is seen, or after the value of the next
               step is seen
run            two results for one register in one cycle
=============  ================================================================

The step of a value is the step of the readout that writes it, with cycles
0 and 1 counted in the step before. A Ginv x J term of step n and a history
pass term take the value of step n-1, a v, source or line-in term of a J row
that of step n, and the line-in term of a line word that of step n-1. An
address that no readout of the programs writes (J of an unused node, the Ih
of a slot without its SLOT_READ bit) keeps the zero of the fill and is not
checked. The operand rule is exact, so a history pass term before cycle 18
is accepted when the readout of its slot is seen earlier. The model does
not report a word outside the template of section 18.6, a missing or extra
word, or a wrong term, which change the results but break no timing rule.
It does not carry the part-step correction, and it refuses an image
with PARTSTEP set or a term of table entry 96 to 101, which the compiler
does not write yet.
