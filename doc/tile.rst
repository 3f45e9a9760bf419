=================
2 Solver Tile
=================

2.1 Step equations
==================

A tile holds up to 12 nodes (0 to 11; ground is not a node), 30 element slots
of which 24 are used in the shipping image and 26 in the later one, 6
switches, 4 source channels and up to 6 line ports. Element e runs from node
a(e) to node b(e), and its current i_e flows from a to b. Every reactive
element is a Norton pair: a conductance G_e and a history current Ih_e.

    i_e(n)    = G_e u_e(n) + Ih_e(n),        u_e = v_a - v_b
    Ih_e(n+1) = h_e u_e(n) + s_e Ih_e(n)
    v(n)      = Ginv[state(n)] J(n)
    J(n+1)    = -K v(n) - C (s .* Ih(n)) + src(n+1) - Ihl(n+1),  K = C diag(h) C'

C is the incidence matrix (+1 at a, -1 at b). Resistors and switches enter
the conductance matrix only. The following table gives the gains of each
integration rule, with dt = 1 us.

===================  ===========  ===========  =====  ======================
Element and rule     G_e          h_e          s_e    Copy factor h_e to G_e
===================  ===========  ===========  =====  ======================
L, trapezoidal       dt / 2L      2 G_e        +1     +1/2
L, backward Euler    dt / L       G_e          +1     +1
C, trapezoidal       2C / dt      -2 G_e       -1     -1/2
C, backward Euler    C / dt       -G_e         0      -1
===================  ===========  ===========  =====  ======================

A source channel drives its current into node t and out of node f. A line
port at node p of one tile joins node q of a partner tile through a lossless
line of admittance Y whose travel time is exactly one step. Y is added to
G[p][p], and the line history Ihl(n+1) is the partner's line value of step n:

    L(n) = -2 Y v_p(n) - Ihl(n)          (sent to the partner)
    Ihl(n+1) = L_partner(n)

The solver starts from rest. At the first step after CLEAR, J(0), Ih(0),
Ihl(0), every remainder and every line value are zero, and src(0) is not
applied.

2.2 Lanes
=========

A tile has six lanes. Lane l owns the rows of nodes 2l and 2l+1, up to five
element slots (slot j of lane l is tile slot 5l + j) and at most one line
port. The host assigns nodes and elements to lanes so that each lane's pass
terms fit its port 2 slots, and refuses a circuit that does not fit.

Each lane has one multiplier, two accumulate ports and one readout pipeline.
Port 1 takes products. Port 2 takes pass terms and copies of the port 1
product of the same cycle. Each port writes its own accumulator bank
(section 1.5).

2.3 Lane program
================

The step is 90 cycles of clk_solver, numbered 0 to 89. Each lane runs a
program of 90 words of 36 bits, one per cycle, which the host writes with the
tile image. The cycle at which a word is read is its issue cycle. The program
is a fixed template whose slots the host fills from the circuit (section
2.5), so every step takes exactly 90 cycles whatever the switch state.

The following table gives the fields of a program word.

=======  ====================  =============================================
Bits     Field                 Meaning
=======  ====================  =============================================
35:34    p1_kind               0 idle, 1 Ginv x J, 2 coefficient x v
33:29    p1_coef               kind 1: slot 0-23 of the state's inverse rows
                               kind 2: coefficient table index 0-31
28:25    p1_vector             J index (kind 1) or v index (kind 2), 0-11
24:21    p1_target             accumulator 0-15
20       p1_negate             invert the product sign
19:17    p2_kind               0 idle, 1 Ih(n) slot, 2 source channel,
                               3 line in, 4 product copy, 5 line history
16:12    p2_index              tile slot 0-29, channel 0-3 or line port 0-5
11       p2_negate             invert the sign
10       p2_halve              subtract one from the exponent
9:6      p2_target             accumulator 0-15
5        reserved              written 0
4        ro_valid              read out an accumulator
3:0      ro_target             accumulator 0-15
=======  ====================  =============================================

Kind 1 reads coefficient Ginv[state(n)][2l + p1_coef / 12][p1_coef mod 12]
from the lane's inverse rows, and p1_vector must equal p1_coef mod 12. Kind 2
reads the lane's coefficient table, which holds K row 2l at indices 0-11, K
row 2l+1 at 12-23, the history gains h of slots 0-4 at 24-28 and 2Y of the
lane's line port at 29. A product copy takes the signed product of the same
cycle's port 1 issue. Line in is the partner's line value of the present step
(valid for issue cycles 68 and later), and line history is the value received
in the previous step.

2.4 Accumulators and pipeline timing
====================================

The accumulator index fixes where a readout goes. The following table gives
the map.

=======  ============================  ==========  =========
Index    Quantity                      Remainder   Readout to
=======  ============================  ==========  =========
0, 1     v of nodes 2l, 2l+1           yes         v broadcast
2, 3     J(n+1) of nodes 2l, 2l+1      yes         J broadcast
4-8      Ih(n+1) of slots 0-4          yes         Ih broadcast
9-13     i(n) of slots 0-4             no          i broadcast
14       line value L(n)               yes         line out
15       unused                        no          none
=======  ============================  ==========  =========

Three latencies define the pipeline, and the RTL must hold them exactly. The
following table gives them.

=======================================================  ==========
Rule                                                     Cycles
=======================================================  ==========
A term issued at c is in its bank from cycle             c + 10
A readout issued at c includes terms issued up to        c - 8
A readout issued at c is seen by terms issued from       c + 8
A readout issued at c leaves the old value for terms     up to c + 7
=======================================================  ==========

A term into an accumulator must not be issued in the cycles c-7 to c of a
readout of that accumulator at c. A broadcast value read by a term is the
value in force for that term's issue cycle under the rules above. The
bit-exact model evaluates the program in issue order with these rules, so the
order of terms into every accumulator is the same in both.

2.5 Program template
====================

The following table gives the template that the host fills for every lane.
Slots of elements, sources or line ports that a lane does not have stay idle.

=========  =============================================  =====================================
Cycles     Port 1                                         Port 2
=========  =============================================  =====================================
0-4        idle                                           Ih(n) of slot j = c into acc 9+j
5-9        idle                                           s_j Ih(n) of slot j = c-5 into acc 4+j
2-25       Ginv x J, slot c-2, into acc (c-2)/12          (port 2 as its own rows give)
10-39      idle from 26                                   history and source terms into acc 2-3
40         idle                                           -Ihl(n) into acc 14
41-50      h_j v_a(j) at 41+2j, -h_j v_b(j) at 42+2j,     copy of the same cycle's product into
           into acc 4+j                                   acc 9+j, scaled by the copy factor
51         -2Y v_p into acc 14                            history and source terms into acc 2-3
52-75      -K x v, coefficient c-52, into acc             52-58 history and source terms, 59-68
           2+(c-52)/12                                    source terms, 69 -line in into acc 2-3
76-89      idle                                           idle
=========  =============================================  =====================================

History terms are the old-history scatter, Ih(n) of any tile slot, negated
for s = +1 at node a and for s = -1 at node b. They use issue cycles 10 to 39
and 51 to 58, because the first Ih(n+1) readout at 51 replaces Ih(n) for
terms issued from 59. Source terms may use any free port 2 cycle from 10 to
68. A lane therefore has 38 history slots and 48 slots in all for its two
rows, and the host refuses a circuit whose node assignment needs more.

The following table gives the readout slots and the margin of each value,
which is the number of cycles between the first issue cycle that sees the
value and its first use.

========================  ===========  ===========  ====================  ======
Value                     Readout      Seen from    First use             Margin
========================  ===========  ===========  ====================  ======
v row 0 (acc 0)           21           29           41                    12
v row 1 (acc 1)           33           41           41                    0
i(n) slot j (acc 9+j)     50+2j        58+2j        switch decision, 86   20
Ih(n+1) slot j (acc 4+j)  51+2j        59+2j        next step 0 (90)      23
L(n) (acc 14)             60           68, partner  partner line in, 69   0
                                       69
J(n+1) row 0 (acc 2)      77           85           next step 2 (92)      7
J(n+1) row 1 (acc 3)      83           91           next step 3 (93)      2
state(n+1)                86 decided   88           next step 0 (90)      2
========================  ===========  ===========  ====================  ======

A line value reaches the partner tile's line-in register one cycle after it
is seen in its own tile. A line port joins lanes of the same index in both
tiles, so the line-in register of lane l selects only the partner tile.

2.6 Switches
============

A switch is a conductance with an on and an off value and no history. The six
switch bits of a tile form state(n), which selects one of 64 stored inverses.
The following table gives a switch table entry.

=======  ==========  ======================================================
Bits     Field       Meaning
=======  ==========  ======================================================
1:0      kind        0 unused, 1 gated, 2 diode, 3 gated with antiparallel
                     diode
6:2      gate        gate input 0-31
10:7     anode       node 0-11, 15 for ground
14:11    cathode     node 0-11, 15 for ground
19:15    reference   tile slot 0-29 of the reference element, 31 for none
20       ref_sign    1 when the diode's forward current is a negative i_ref
23:21    partner     switch 0-5 that commutates with this one, 7 for none
31:24    reserved    written 0
=======  ==========  ======================================================

The next state is decided after i(n) is read out, from the gate levels
sampled at cycle 80 of step n (section 3.2) and from v(n) and i(n). Gate parts are decided
first. For a switch of kind 1 or 3, g_k is the sampled level of its gate
input. The diode part of a switch of kind 2 or 3 then conducts when

    v_anode(n) > v_cathode(n)
    or (ref_sign xor (i_ref(n) < 0)) and i_ref(n) != 0
       and the partner is defined and g_partner = 0

where a ground terminal reads +0 and the comparisons are binary32
comparisons. A switch of kind 1 is on when g_k is 1, kind 2 when its diode
part conducts, and kind 3 when either does. The second term moves an
inductor current into a freewheeling diode in the step in which the switch
that carried it opens, when the diode still blocks the voltage of step n.
Because an on diode has v_anode - v_cathode = i / G_on, the first term keeps
it on while its current is forward.

If the inverse of the new state was not loaded (bit of LOADED clear), the tile
keeps state(n), sets its sticky unloaded-state bit and counts the event.

2.7 Tile image
==============

The tile image is a sequence of 32-bit register writes (doc/interface.rst).
Every 36-bit word takes two writes: the low 32 bits at an even address, then
bits 35:32 at the next odd address, which commits the word. Inverses,
coefficients and programs may only be written while RUN is clear.

The following table gives the tile regions, as word offsets from the tile
base.

==========  ==============================  ===============================
Offset      Region                          Entry m
==========  ==============================  ===============================
0x00000     control and status              section 2.8
0x10000     inverse rows (36-bit, pairs)    lane x 1536 + state x 24 + slot
0x20000     coefficient table (36-bit)      lane x 32 + index
0x30000     programs (36-bit)               lane x 128 + cycle
0x40000     switch table (32-bit)           switch 0-5
==========  ==============================  ===============================

2.8 Tile control and status
===========================

The following table gives the tile control and status words.

======  ============  ====  ===================================================
Offset  Name          R/W   Meaning
======  ============  ====  ===================================================
0x0     INIT_STATE    R/W   state(0) after CLEAR, 6 bits
0x1     LOADED_LO     R/W   bit k: inverse of state k loaded (states 0-31)
0x2     LOADED_HI     R/W   states 32-63
0x3     STATUS        R/W1C bit 0 overflow, bit 1 unloaded state, sticky
0x4     STATE         R     state(n) in force
0x5     UNLOADED_CNT  R     unloaded-state events since CLEAR
0x8-0xD LINE_CFG      R/W   lane 0-5: bit 0 enable, bits 2:1 partner tile
======  ============  ====  ===================================================
