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
tiles, the source generators and the DAC mapper. The model then performs the
equivalent of CLEAR and runs the steps. Within a step it issues the 90 program
words of all 24 lanes cycle by cycle, in the order of their issue cycles.
Every term enters its accumulator bank in issue order, and every readout
result is held in a write queue until the first cycle whose terms see it.
Products, pass terms, accumulators and readouts use integer arithmetic with
128-bit integers, so no host floating-point operation enters a result.

The model is built and tested by ``make test-model``. The programs are placed
in ``build/model``.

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
broadcast registers in force for c. The following table gives the cycle from
which each result is in force.

==========================================  ================================
Event issued or decided at c                In force for issue cycles from
==========================================  ================================
readout into v, J, Ih, i or line out        c + 8
readout into the partner tile's line in     c + 9
state(n+1), decided at cycle 86 of step n   cycle 88 of step n
line history of lane l for step n           cycle 0 of step n
src(n+1) of every channel                   cycle 0 of step n
==========================================  ================================

The line history of a lane for step n is the content of its line-in register
at the end of step n-1, and is zero in step 0. The switch decision reads the
v and i registers in force for cycle 86 and the gate levels sampled in step
n. The sampled levels are the stimulus levels in force at 700 ns after the
start of step n.

A tile trace line of step n carries state(n), the STATUS bits set up to the
end of step n, and the values written by every readout issued in step n,
including readouts whose results are in force only in step n+1 (J row 1 at
cycle 83). The DAC codes of step n are formed from the same values and from
src(n+1). A probe index beyond its kind (v 12 and above, i 30 and above,
source 4 and above, line 6 and above) reads +0.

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
high half without its low half, or two low         file, line and tile offset
halves in a row, or a low half never committed
switch entry with a node of 12 to 14, reference    file, line and entry
slot 30, partner 6 or a reserved bit set
program word with an undefined kind, an index      tile, lane, cycle and image line
out of range, p1_vector not equal to p1_coef mod
12, a product copy without a port 1 product, or
reserved bit 5 set
term into an accumulator issued in the cycles      step, tile, lane, readout cycle, image
c-7 to c of its readout at c                       line, port and term cycle
two readouts writing one register in one cycle     step, tile, lane and cycle of both
stimulus line not ``step offset_ns levels``        file and line
first stimulus line not at step 0, offset 0        file and line
stimulus line out of time order                    file and line
offset of 1000 ns or more                          file and line
level change at an offset of 700 ns to 959 ns      file and line
=================================================  ===========================================

A hazard between a term at the end of a step and a readout at the start of
the next is reported for step 1, because step 0 has no earlier step. The
check for two writers cannot fire with the accumulator map of section 2.4,
because every destination register has exactly one lane. It is kept in the
write queue as a guard and is covered by a unit test.

9.5 Interpretations
===================

Where sections 1 to 4 leave a choice, the model makes the one given in the
following table. The RTL must make the same choices.

==============================  =============================================
Point                           Model behaviour
==============================  =============================================
36-bit word addresses           entry m of a 36-bit region takes the word
                                offsets 2m (bits 31:0) and 2m+1 (bits 35:32)
Holding register                one per tile; writes to other registers may
                                come between the two halves
Signed fields                   AMP_EXP and DAC_OFFS accept the plain field
                                or its 32-bit sign extension
Unwritten memory                inverse, coefficient and program words read
                                as zero
CLEAR                           zeroes the broadcast, line-in and line
                                history registers, the touched bits, the
                                remainders, STATUS and UNLOADED_CNT, and
                                loads INIT_STATE
Line in at cycle 68             reads the value of the previous step, since
                                L(n) read out at 60 reaches the partner at 69
Zero remainder                  rules 1 and 4 of section 1.5 store (0, 0),
                                rule 6 stores (Xm, M - R) even when M - R
                                is zero
Remainder presence              the remainder takes part in every readout of
                                accumulators 0 to 8 and 14, zero or not
Accumulator 15 readout          performed and discarded, and it can set the
                                overflow bit
Reference current rule          the diode part conducts when the forward
                                current (i_ref for ref_sign 0, -i_ref for
                                ref_sign 1) is nonzero and positive
Gate part of a partner          0 for a partner of kind 0 or 2
Unused switch (kind 0)          its state bit is 0
Unloaded new state              refused even when it equals state(n), so a
                                tile whose INIT_STATE is not loaded sets the
                                sticky bit in every step
Flush and saturation            decided on the exponent after rounding, in
                                products, the DAC product and the source
                                conversion, and a flushed result keeps its
                                sign
Exponent field 255              treated as an ordinary exponent
Stimulus edges                  a line that does not change the levels is
                                not an edge, and of two lines at one time
                                the later one holds
==============================  =============================================

Note that a remainder keeps the block exponent of its readout. When a value
falls by three blocks or more from one readout to the next, the next merge
aligns to the old block and truncates the new value. For example, a readout
of 2.0 followed by a single term of 0x2B812345 gives 0x2B800000, while an
accumulator without a remainder gives 0x2B812345.

9.6 Accumulator tool
====================

``qemt_acc`` drives one accumulator (both banks and its remainder) from a
list of terms and prints its state after every line, so that RTL unit tests
can compare against the model. It reads the file named as its argument, or
standard input. The following table gives the input lines. Fields are
separated by spaces, hexadecimal digits may be in either case, and lines
starting with ``#`` are ignored.

==============================  =============================================
Line                            Action
==============================  =============================================
``acc N``                       selects accumulator index N (0 to 15) and
                                clears both banks, the remainder and the
                                overflow bit (index 0 at start)
``p1 COEF X [neg]``             product of the binary36 coefficient COEF (up
                                to 9 digits) and the binary32 operand X into
                                the port 1 bank
``p2 X [neg] [halve]``          pass term X into the port 2 bank
``copy [neg] [halve]``          copy of the last signed ``p1`` product into
                                the port 2 bank
``readout``                     readout with the remainder rule of index N
==============================  =============================================

The flags act in the order negate, then halve, as in section 1.2. The
following table gives the output lines. Signed values (T, A, M and Ar) are
printed as 68-bit two's complement in 17 hex digits.

==========  ==================================================================
Line        Fields
==========  ==================================================================
term        ``p1``, ``p2`` or ``copy``, then ``s`` sign, ``e`` biased
            exponent (2 digits), ``m`` 28-bit significand (7 digits), ``k``
            block, ``T`` aligned term, ``X`` and ``A`` of the bank written,
            ``ovf`` sticky overflow
readout     ``value`` binary32 result, ``Xm`` and ``M`` of the merge, ``Xr``
            and ``Ar`` of the stored remainder (``-`` for accumulators 9 to
            13 and 15), ``ovf`` sticky overflow
==========  ==================================================================

The first worked example of section 1.6 gives the following.

::

    $ printf 'p2 3f800000\np2 33800000\np2 33800000\nreadout\n' | qemt_acc
    p2 s=0 e=7f m=8000000 k=7 T=00000040000000000 X=7 A=00400000000000000 ovf=0
    p2 s=0 e=67 m=8000000 k=6 T=00000000400000000 X=7 A=00400000400000000 ovf=0
    p2 s=0 e=67 m=8000000 k=6 T=00000000400000000 X=7 A=00400000800000000 ovf=0
    readout value=3f800001 Xm=7 M=00400000800000000 Xr=7 Ar=00000000000000000 ovf=0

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
Worked examples              the four examples of section 1.6, final (X, A),
                             readout and remainder
Block boundaries             adjacent blocks, two, three and four blocks
                             apart in both orders, truncation of negative
                             terms, 64 terms of the largest significand
                             (bit 64 reached, rounding carry at readout)
                             and the wrap of a 65th term
Products                     ties to even below and above 2.0, rounding
                             carry, 200,000 random products against an
                             independent double-precision rounding, flush,
                             carry into the normal range, saturation
Readout                      saturation, flush with the remainder, merge of
                             both banks and the remainder, parts four
                             blocks below dropped
Remainder rule               1,000 readouts of 3,276,800 - 1,638,400 - 0.06:
                             the injection moves, readouts plus the last
                             remainder equal the sums exactly, the average
                             is within 10^-4 of the exact sum, and without
                             a remainder the value never moves
Source generator             ATAN table against its definition, CORDIC
                             against sin() within 2^-18 of the amplitude
                             over 100,036 phases, quadrants, modes, phase
                             wrap, conversion ties, flush and saturation
Image and stimulus           register decoding of every unit, refused
                             writes with their line, the commit rule, the
                             sample point and the 700 to 960 ns window
Lane program                 readout seen from c+8, line in seen by the
                             partner from c+9, line history, hazards inside
                             a step and across the step boundary, malformed
                             words
Switches and DAC             every switch rule over eight steps, unloaded
                             state and its counter, new state in force from
                             cycle 88, DAC rounding, offsets and saturation
Command cases                RC node (exact values of steps 0 to 3 in the
                             tile, DAC and gate traces), gated switches with
                             edges at 699 and 960 ns and an unloaded state,
                             ``qemt_acc`` on the worked examples, refused
                             images and stimulus
===========================  ================================================

The CORDIC bound of 2^-18 holds when AMP is 4,194,304 or more. The worst
relative errors measured over 10^6 phases are 2^-18.59 for AMP = 10,188,003,
2^-18.34 for AMP = 4,194,304 and 2^-17.16 for AMP = 1,048,576, so the host
must scale the amplitude with AMP_EXP and keep AMP at 2^22 or above.
