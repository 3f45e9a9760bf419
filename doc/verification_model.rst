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
of their issue cycles. The terms of one cycle enter their accumulator
together, and every readout result is held in a write queue until the first
cycle whose terms see it. Products, pass terms, accumulators and readouts use
128-bit integer arithmetic, so no host floating-point operation enters a
result.

The model is built and tested by ``make test-model``, and its programs are
placed in ``build/model``. The capture record of section 12.1 is not
produced yet.

9.2 Command line
================

The model is run as follows.

::

    qemt_model IMAGE STIMULUS -n STEPS -t TILETRACE [-d DACTRACE] [-g GATETRACE]

The following table gives the arguments.

=============  ==============================================================
Argument       Meaning
=============  ==============================================================
IMAGE          image file of section 4.2
STIMULUS       gate stimulus of section 4.3
-n STEPS       number of steps, starting at step 0
-t TILETRACE   tile trace, one line per step and tile
-d DACTRACE    DAC trace, one line per step (optional)
-g GATETRACE   gate trace, one line per step (optional)
=============  ==============================================================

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
readout takes its bank part                 c (equal to c + 2 for a program
                                            without a hazard)
readout reads Ih, line history, remainder   c + 2
readout into v, J, Ih, i or line out        in force from c + 8
readout into the partner tile's line in     in force from c + 9
state(n+1), decided at cycle 86 of step n   in force from cycle 88 of step n
line history and src(n+1) for step n        in force from cycle 0 of step n
==========================================  ================================

The line history of a lane for step n is its line-in register as in force
for cycle 89 of step n-1, and zero in step 0. The switch decision reads the
v and i registers in force for cycle 86 and the gate levels sampled in step
n. The sampled levels are the stimulus levels in force at 700 ns after the
start of step n.

A tile trace line of step n carries state(n), the STATUS bits raised by the
terms, readouts and switch decision issued up to the end of step n, and the
values written by every readout issued in step n, including readouts whose
results are in force only in step n+1. The DAC codes of step n are formed
from the same values and from src(n+1). A probe index beyond its kind (v 12
and above, i 30 and above, source 4 and above, line 6 and above) reads +0.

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
value with bits set outside its field              file, line and field
switch entry with a node of 12 to 14, reference    file, line and entry
slot 30, partner 6 or a reserved bit set
slot entry with s code 2 or bits 31:4 set          file, line and entry
program word with an undefined kind, an index      tile, lane, cycle and image line
out of range, a bus index other than 0-29 and
32-35, p1_vector not equal to p1_index mod 12, or
reserved bits 2:0 set
term into an accumulator issued in the cycles      step, tile, lane, readout cycle, image
c-7 to c of a readout that reads it at c           line, port and term cycle
two readouts that keep the remainder of one        step, tile, lane, both cycles and image
accumulator fewer than 8 cycles apart              line
lanes of one tile using a bus (J, A or B) with     tile, lane, cycle, image line and the
different indices in one cycle                     first lane
lanes 2m and 2m+1 issuing readouts in one cycle    tile, lane, cycle and image line
two readouts writing one register in one cycle     step, tile, lane and cycle
stimulus line not ``step offset_ns levels``        file and line
first stimulus line not at step 0, offset 0        file and line
stimulus line out of time order                    file and line
offset of 1000 ns or more                          file and line
level change at an offset of 700 ns to 959 ns      file and line
=================================================  ===========================================

A hazard between a term at the end of a step and a readout at the start of
the next is reported for step 1, because step 0 has no earlier step. The
check for two writers cannot fire with the destinations of section 2.4,
because every destination register has exactly one lane. It is kept in the
write queue as a guard and is covered by a unit test.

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
Bank part of a readout          present only when the touched bit is set,
                                and a readout of kind plain, history or line
                                clears the touched bit
Remainder readouts              the check of section 9.4 keeps two readouts
                                of one remainder at least 8 cycles apart,
                                because section 2.4 gives no outcome for a
                                remainder read before the earlier readout
                                has stored it
Gate part of a partner          0 for a partner of kind 0 or 2
Unused switch (kind 0)          its state bit is 0
Unloaded new state              refused even when it equals state(n), so a
                                tile whose INIT_STATE is not loaded sets the
                                sticky bit in every step
CLEAR                           zeroes the broadcast, line-in and line
                                history registers, the touched bits, the
                                stored remainders, STATUS and UNLOADED_CNT,
                                and loads INIT_STATE
Unwritten memory                inverse, coefficient, program, switch and
                                slot words read as zero
Product overflow                raised in the step of its issue cycle, so a
                                product issued in cycles 0 to 3 of step n+1
                                is not in the STATUS of the trace of step n
Flush and saturation            decided on the exponent after rounding, in
                                products, the DAC product and the source
                                conversion, and a flushed result keeps its
                                sign
Exponent field 255              treated as an ordinary exponent, so a bus A
                                pass of such a value saturates in the
                                multiplier
Signed fields                   AMP_EXP and DAC_OFFS accept the plain field
                                or its 32-bit sign extension
Stimulus edges                  a line that does not change the levels is
                                not an edge, and of two lines at one time
                                the later one holds
==============================  =============================================

9.6 Accumulator tool
====================

``qemt_acc`` drives one accumulator bank and its stored remainder from a list
of terms and prints their state after every line, so that RTL unit tests can
compare against the model. It reads the file named as its argument, or
standard input. Each input line is one cycle or one readout. Fields are
separated by spaces, hexadecimal digits may be in either case, and lines
starting with ``#`` are ignored. The following table gives the input lines.

=========================================  ==================================
Line                                       Action
=========================================  ==================================
``p1 COEF X [neg] [p2 Y [neg]]``           one cycle with the product of the
                                           binary36 COEF (up to 9 digits) and
                                           the binary32 X, and optionally the
                                           pass term Y
``p2 Y [neg]``                             one cycle with the pass term Y
``readout`` or ``readout plain``           bank and remainder
``readout current C IH``                   C x bank and IH, with C one of
                                           ``1``, ``-1``, ``1/2``, ``-1/2``
``readout history S IH``                   bank, S x IH and remainder, with S
                                           one of ``0``, ``1``, ``-1``
``readout line IHL``                       bank, -IHL and remainder
``clear``                                  clears the bank, the remainder and
                                           the overflow bit
=========================================  ==================================

The readouts follow the table of section 2.4. Every readout except
``current`` clears the bank and replaces the stored remainder. The following
table gives the output lines. Signed values (T, A and M) are printed as
68-bit two's complement in 17 hex digits.

==========  ==================================================================
Line        Fields
==========  ==================================================================
cycle       for each term ``p1`` or ``p2``, then ``s`` sign, ``e`` biased
            exponent (2 digits), ``m`` 28-bit significand (7 digits), ``k``
            block and ``T`` aligned term, followed by ``X`` and ``A`` of the
            bank and ``ovf`` sticky overflow
readout     ``value`` binary32 result, ``Xm`` and ``M`` of the merge, ``rem``
            the stored remainder term as sign, exponent (2 digits) and
            significand (7 digits), ``none``, or ``-`` for a current readout,
            and ``ovf`` sticky overflow
==========  ==================================================================

The second worked example of section 1.6 gives the following.

::

    $ printf 'p2 40000000\np2 34e00000\nreadout\n' | qemt_acc
    p2 s=0 e=80 m=8000000 k=8 T=00000000008000000 X=8 A=00000080000000000 ovf=0
    p2 s=0 e=69 m=e000000 k=6 T=00000001c00000000 X=8 A=000000800001c0000 ovf=0
    readout value=40000002 Xm=8 M=000000800001c0000 rem=1,68,4000000 ovf=0

An unknown or malformed line stops the tool with exit status 1 and a message
naming the line.

9.7 Tests
=========

``make test-model`` builds the model and runs ``tests/model/run_tests.sh``,
which runs the unit tests and then the model on the hand-written cases in
``tests/cases/model``. The target fails when any test fails or cannot run.
The following table gives the groups of tests.

===========================  ================================================
Group                        Content
===========================  ================================================
Worked examples              the four examples of section 1.6, with the
                             final (X, A), the readout and the remainder term
Block boundaries             adjacent blocks, two, three and four blocks
                             apart in both orders, truncation of negative
                             terms, two terms in one cycle against two
                             cycles, 64 terms of the largest significand and
                             the wrap of a 65th term
Products                     ties to even below and above 2.0, rounding
                             carry, 200,000 random products against an
                             independent double-precision rounding, flush,
                             carry into the normal range, saturation, the
                             bus A pass through the multiplier
Readout                      saturation, flush without a remainder, copy
                             factors, term parts, parts four blocks below,
                             remainder truncation, the e_r limit and an
                             exact readout that leaves no block behind
Remainder rule               1,000 readouts of 3,276,800 - 1,638,400 - 0.06,
                             in which the injection moves, the readouts and
                             the last remainder add up to the sums exactly,
                             the average is within 10^-4 of the exact sum,
                             and without a remainder the value never moves
Source generator             ATAN table against its definition, CORDIC
                             against sin() within 2^-18 of the amplitude
                             over 100,036 phases, quadrants, modes, phase
                             wrap, conversion ties, flush and saturation
Image and stimulus           register decoding of every unit, refused
                             writes with their line, the held word, the
                             sample point and the 700 to 960 ns window
Lane program                 readout seen from c+8, parts read at c+2, the
                             element readouts, line in seen by the partner
                             from c+9 and the line history, hazards inside a
                             step and across its boundary, bus and readout
                             conflicts, malformed words
Switches and DAC             every switch rule over eight steps, unloaded
                             state and its counter, new state in force from
                             cycle 88, DAC rounding, offsets and saturation
Command cases                RC node with exact values of steps 0 to 3 in
                             the tile, DAC and gate traces, gated switches
                             with edges at 699 and 960 ns and an unloaded
                             state, ``qemt_acc`` on the worked examples and
                             every readout kind, refused images and stimulus
===========================  ================================================

The CORDIC bound of 2^-18 holds when AMP is 4,194,304 or more. The worst
relative errors measured over 10^6 phases are 2^-18.59 for AMP = 10,188,003,
2^-18.34 for AMP = 4,194,304 and 2^-17.16 for AMP = 1,048,576, so the host
must scale the amplitude with AMP_EXP and keep AMP at 2^22 or above.
