=====================
9 Bit-Exact Model
=====================

9.1 Design
==========

The bit-exact model is the reference that the RTL is compared with on every
step. It is written in C++17 with the standard library only and implements
the arithmetic of section 1, the tile of section 2 and the source generator,
gate sampling and DAC mapper of section 3, and nothing beyond them. It reads
the same image file and gate stimulus as the top-level testbench and writes
the same traces (section 4.4).

The image is decoded write by write into the register state of the four
tiles, the source generators and the DAC mapper. The model then checks every
program, performs the equivalent of CLEAR and runs the steps. Within a step
it issues the 90 program words of all 24 lanes cycle by cycle, in the order
of their issue cycles. Every term is aligned to the frame of its target
accumulator as it is issued, the accumulator operation and the terms of one
cycle enter the accumulator together, and every readout result is held in a
write queue until the first cycle whose terms see it.

Each lane holds 16 accumulators of 70 bits and 16 residuals of 48 bits, and
takes the frame number of each accumulator from the frame table of the
image. Terms, accumulators and readouts use 128-bit integer arithmetic, so no
host floating-point operation enters a result. The following table gives the
functions of ``model/arith.h`` that the solver and ``qemt_acc`` share.

========================================  ===================================
Function                                  Result
========================================  ===================================
``make_term(c, x, Q, negate)``            d, F, signed T and the overflow
                                          flag of one term (section 1.2)
``pass_term(x, Q, negate)``               the same with c = 1.0
``accumulate(A, op, terms, count)``       A' wrapped to 70 bits, and true
                                          when the exact sum left the range
``read_out(A, R, Q)``                     binary32 result, V, R' and the
                                          overflow flag (section 1.4)
========================================  ===================================

``read_out`` neither stores the residual nor clears the bank. The caller does
both according to the readout kind of section 2.4.

The model is built by ``make model`` and tested by ``make test-model``, and
its programs are placed in ``build/model``. The capture record of section
12.1 is not produced yet.

9.2 Command line
================

The model is run as follows.

::

    qemt_model IMAGE STIMULUS -n STEPS -t TILETRACE [-d DACTRACE] [-g GATETRACE]
               [-s SOURCETRACE] [-a present|aligned] [-w]

The following table gives the arguments.

==============  =============================================================
Argument        Meaning
==============  =============================================================
IMAGE           image file of section 4.2
STIMULUS        gate stimulus of section 4.3
-n STEPS        number of steps, starting at step 0
-t TILETRACE    tile trace, one line per step and tile
-d DACTRACE     DAC trace, one line per step (optional)
-g GATETRACE    gate trace, one line per step (optional)
-s SOURCETRACE  source trace, one line per step and tile with the four
                source values of the probe port, src(n+1) on the line of
                step n (optional)
-a ARITHMETIC   coefficient and frame form of the section 2 tile (present)
-w              IMAGE is written for the wide-lane tile of chapter 18, which
                qemt.compile writes by default, and the trace gives v and j by
                wide node, i and h by wide slot and l by line port
==============  =============================================================

Every trace starts with two ``#`` comment lines. The following table gives
the exit status.

======  ======================================================================
Status  Meaning
======  ======================================================================
0       every step was run and every trace was written
1       an input was refused (section 9.4), or a trace could not be written
2       the command line is incomplete
======  ======================================================================

Messages go to standard error, one problem per line, each prefixed with
``qemt_model:``. A refused image or stimulus names the file and line.

9.3 Timing rules
================

The model applies the latencies of section 2.4 in terms of issue cycles. A
term issued at global cycle c (90n plus the cycle within step n) reads the
registers in force for c. The following table gives the cycle for which each
value is read or from which it is in force.

==========================================  ================================
Event at c                                  Cycle
==========================================  ================================
readout takes its bank and residual         c (equal to c + 2 for a program
                                            without a hazard)
readout into v, J, Ih, i or line out        in force from c + 8
readout into the partner tile's line in     in force from c + 9
state(n+1), decided at cycle 86 of step n   in force from cycle 88 of step n
src(n+1) on the bus for step n              in force from cycle 0 of step n
==========================================  ================================

A line-in term reads the line-in register in force for its issue cycle, so a
term at cycle 42 carries Ihl(n) and a term at cycle 60 or later carries
Ihl(n+1). The switch decision reads the v and i registers in force for cycle
86 and the gate levels sampled in step n. The sampled levels are the stimulus
levels in force at 700 ns after the start of step n.

The history readouts of slots 2 to 4 are issued in cycles 0 to 5 of the next
step, so the model takes the tile trace of step n after the issue of cycle 5
of step n+1. A trace line of step n carries state(n), the values written by
every readout issued from cycle 6 of step n to cycle 5 of step n+1, and the
STATUS bits raised by the terms, readouts and switch decisions issued up to
cycle 5 of step n+1. A readout whose result is in force only later counts as
written. The DAC codes of step n are formed from the same values and from
src(n+1). A probe index beyond its kind (v 12 and above, i 30 and above,
source 4 and above, line 6 and above) reads +0. Cycles 0 to 5 of step 0 are
run right after CLEAR and belong to no trace.

9.4 Refused inputs
==================

The following table gives the inputs that the model refuses. Every check is
made before step 0, except the check for two writers of one register.

=================================================  ===========================================
Condition                                          Message names
=================================================  ===========================================
image line other than 6 and 8 hex digits           file and line
address decoded by no register                     file, line and address
write to STATE, UNLOADED_CNT or LEVELS             file, line and register
write to the system, SDRAM or flash registers      file, line and address
value with bits set outside its field, including   file, line and field
a frame entry above 1023
switch entry with a node of 12 to 14, reference    file, line and entry
slot 30, partner 6 or a reserved bit set
program word with an undefined kind, acc_op 3,     tile, lane, cycle and image line
an index out of range, a bus index other than
0-29 and 32-35, p1_vector not equal to p1_index
mod 12, or reserved bit 2 set
term or acc_op into an accumulator issued in the   step, tile, lane, readout cycle, image
cycles c-7 to c of a readout that reads it at c    line, port or acc_op and term cycle
term or acc_op into an accumulator issued in the   step, tile, lane, readout cycle, image
cycles c+1 to c+7 of a plain or line readout at c  line, port or acc_op and term cycle
two readouts that keep the residual of one         step, tile, lane, both cycles and image
accumulator fewer than 8 cycles apart              line
lanes of one tile using a bus (J, A or B) with     tile, lane, cycle, image line and the
different indices in one cycle                     first lane
lanes 2m and 2m+1 issuing readouts in one cycle    tile, lane, cycle and image line
v or i readout issued after cycle 64               tile, lane, cycle and image line
two readouts writing one register in one cycle     step, tile, lane and cycle
stimulus line not ``step offset_ns levels``        file and line
first stimulus line not at step 0, offset 0        file and line
stimulus line out of time order                    file and line
offset of 1000 ns or more                          file and line
level change at an offset of 700 ns to 959 ns      file and line
=================================================  ===========================================

Both hazard windows wrap across the step boundary. A hazard is reported for
the step of its readout, which is step 1 when the term lies in the step
before and step 0 when it lies in the step after. The check for two writers
cannot fire with the destinations of section 2.4, because every destination
register has exactly one lane. It is kept in the write queue as a guard.

9.5 Interpretations
===================

Where sections 1 to 4 leave a choice, the model makes the one given in the
following table. The RTL must make the same choices.

==============================  =============================================
Point                           Model behaviour
==============================  =============================================
Held word of 36-bit writes      one per tile, shared by its inverse,
                                coefficient and program regions, and kept
                                across writes to other registers
Accumulator range               the exact value of op(A) + T1 + T2 is
                                checked, so negating A = -2^69 wraps to
                                -2^69 and sets the overflow bit
Zero term                       T = 0 without an overflow check, also when
                                d is negative
Residual readouts               the check of section 9.4 keeps two readouts
                                of one residual at least 8 cycles apart,
                                because section 2.4 gives no outcome for a
                                residual read before the earlier readout
                                has stored it
Current readout                 reads the bank alone and leaves the stored
                                residual and the bank unchanged
Gate part of a partner          0 for a partner of kind 0 or 2
Unused switch (kind 0)          its state bit is 0
Unloaded new state              refused even when it equals state(n), so a
                                tile whose INIT_STATE is not loaded sets the
                                sticky bit in every step
CLEAR                           zeroes the broadcast and line-in registers,
                                the accumulators, the residuals, STATUS and
                                UNLOADED_CNT, loads INIT_STATE and keeps the
                                frame table
Unwritten memory                inverse, coefficient, program, switch and
                                frame words read as zero, so every nonzero
                                term into an accumulator of frame 0 sets
                                the overflow bit
Flush and saturation            decided on the exponent after rounding, in
                                readouts, the DAC product and the source
                                conversion, and a flushed result keeps its
                                sign
Exponent field 255              treated as an ordinary exponent in terms and
                                conversions
Signed fields                   AMP_EXP and DAC_OFFS accept the plain field
                                or its 32-bit sign extension
Stimulus edges                  a line that does not change the levels is
                                not an edge, and of two lines at one time
                                the later one holds
==============================  =============================================

9.6 Accumulator tool
====================

``qemt_acc`` drives one accumulator and its stored residual from a list of
cycles and readouts and prints their state after every line, so that RTL unit
tests can be compared with the model. It reads the file named as its
argument, or standard input. Fields are separated by spaces, hexadecimal
digits may be in either case, and text from ``#`` to the end of a line is
ignored. The frame number is 256 until a ``frame`` line changes it. The
following table gives the input lines.

====================================================  ============================
Line                                                  Action
====================================================  ============================
``frame Q``                                           frame number (decimal,
                                                      0-1023) of the lines that
                                                      follow
``p1 COEF X [neg] [p2 Y [neg]] [op negate|clear]``    one cycle with the product
                                                      of the binary36 COEF (up to
                                                      9 digits) and the binary32
                                                      X, an optional pass term Y
                                                      and an optional acc_op
``p2 Y [neg] [op negate|clear]``                      one cycle with the pass
                                                      term Y alone
``op negate`` or ``op clear``                         one cycle with the acc_op
                                                      alone
``readout``, ``readout plain``, ``readout line``      V = A + R, residual kept,
                                                      bank cleared
``readout current``                                   V = A, residual untouched,
                                                      bank kept
``readout history``                                   V = A + R, residual kept,
                                                      bank kept
``clear``                                             clears the bank, the
                                                      residual and the overflow
                                                      bit
====================================================  ============================

Every line except comments and ``frame`` prints one output line. Signed
values are printed in two's complement, T, A and V in 72 bits (18 digits,
A sign-extended from 70 bits) and R in 48 bits (12 digits). The following
table gives the output lines.

==========  ==================================================================
Line        Fields
==========  ==================================================================
cycle       for each term ``p1`` or ``p2``, then ``d`` in decimal, ``F`` in 9
            digits and ``T``, followed by ``A`` and the sticky ``ovf``. A cycle
            with the acc_op alone prints ``op`` and then ``A`` and ``ovf``.
readout     ``value`` binary32 result, ``V`` the rounded sum, ``R`` the stored
            residual after the readout and the sticky ``ovf``
clear       ``clear``
==========  ==================================================================

The d of a zero term is formed from the raw exponent fields, and its F and T
are 0. The second worked example of section 1.7 gives the following.

::

    $ printf 'p2 40000000\np2 34e00000\nreadout\n' | qemt_acc
    p2 d=1 F=400000000 T=002000000000000000 A=002000000000000000 ovf=0
    p2 d=24 F=000000e00 T=000000007000000000 A=002000007000000000 ovf=0
    readout value=40000002 V=002000007000000000 R=fff000000000 ovf=0

An unknown or malformed line stops the tool with exit status 1 and a message
naming the line.

9.7 Tests
=========

``make test-model`` builds the model and runs ``tests/model/run_tests.sh``,
which runs the unit tests in ``test_model``, the accumulator tests in
``tests/model/test_accumulator.py`` and the model on the hand-written cases
in ``tests/cases/model``. The target fails when any test fails or cannot
run, and a missing program or Python interpreter counts as a failure.

Every expected value comes from sections 1 and 2 of the specification and
never from the model. Hand-written cases carry values worked out by hand.
Random cases are compared with an exact reference that is kept with the
tests, in integer arithmetic in ``tests/model/reference.h`` and with Python
fractions in ``tests/model/accumulator_reference.py``. The Python reference
is itself checked against both hand-written ``qemt_acc`` cases. The
following table gives the groups of tests.

===========================  ================================================
Group                        Content
===========================  ================================================
Worked examples              the seven rows of section 1.7 through
                             ``qemt_acc``, every output line exact
Terms                        d of -1, 0, 12, 13, 14, 36 (with the tie at
                             mx = 2^23), 37, 38 and far outside, ties to even
                             on the operand field with their carry, signs
                             and the negate flag, zero coefficients and
                             operands that never overflow, the largest
                             mc x F, the pass term against the product with
                             1.0, and 200,000 random terms against each
                             reference
Accumulator                  negate and clear with and without terms, two
                             terms in one cycle against two cycles in both
                             orders, the wrap at 2^69 in both directions
                             with the sticky bit, the negation of -2^69, and
                             the wrap of the largest terms on both ports
Readout                      V = 0, p = 23 and 24, ties to even, the carry to
                             2^24 into E = 1, 254 and 255, saturation and
                             flush with either sign, the residual as V less
                             the result with its sign and the 2^45 bound, the
                             residual carried into the next readout, current
                             readouts that leave R alone, history readouts
                             that keep the bank, and 200,000 random readouts
Remainder rule               1,000 readouts of 3,276,800 - 1,638,400 - 0.06 in
                             frame 278, in which the results and the last
                             residual add up to the inputs exactly and the
                             result moves, while without the residual it
                             stays at 1,638,400
Element rules                the four rules of section 2.2 over eight steps
                             in frame 270, i(n) and Ih(n+1) against their
                             exact recurrence
Frames and image             the frame table entry lane x 16 + accumulator in
                             frames 250, 256 and 272, the coefficient at
                             index 31 in a bus A pass, entries 48 to 95 and
                             values above 15, a value above 10 bits refused
                             with its line, register decoding of every unit,
                             the held word, the sample point and the 700 to
                             960 ns window
Lane program                 readouts seen from c+8 and taking terms up to
                             c-8, the line terms 2Y v_p and Ihl(n) at cycle
                             42, line in from the partner at c+9, terms and
                             acc_op in c-7 to c, terms in c+1 to c+7 after
                             plain and line readouts and not after current
                             or history readouts, both windows across the
                             step boundary, the element template with
                             history readouts in the next step, v and i
                             readouts by cycle 64, bus and readout
                             conflicts, and malformed words with acc_op 3
Source generator             ATAN table against its definition, CORDIC
                             against sin() within 2^-18 of the amplitude
                             over 100,036 phases, quadrants, modes, phase
                             wrap, conversion ties, flush and saturation
Switches and DAC             every switch rule over eight steps, unloaded
                             state and its counter, new state in force from
                             cycle 88, DAC rounding, offsets and saturation
Command cases                an RC node with G = 3 S and exact values of
                             steps 0 to 3 in the tile, DAC and gate traces,
                             gated switches with edges at 699 and 960 ns and
                             an unloaded state, refused images for both
                             hazard rules, a frame above 10 bits, an unknown
                             address and a gate edge in the window
===========================  ================================================

The CORDIC bound of 2^-18 holds when AMP is 4,194,304 or more. The worst
relative errors measured over 10^6 phases are 2^-18.59 for AMP = 10,188,003,
2^-18.34 for AMP = 4,194,304 and 2^-17.16 for AMP = 1,048,576, so the host
must scale the amplitude with AMP_EXP and keep AMP at 2^22 or above.
