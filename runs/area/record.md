# Solver tile area study

The tile placed at 30,011 TRELLIS_COMB out of context, so four tiles cannot
sit next to the rest of the image on the LFE5U-85F. This study rebuilt the
switch unit and the readout pipeline as drop-in replacements with the same
ports and cycle timing, proved them equal to the present modules, and
measured where the rest of the tile goes.

## Switch unit

The present unit keeps a 32-bit watch register for every anode and cathode,
each loaded through a three-way select from the pair results, and compares
all six switches at once in cycle 86. The lean unit keeps one copy of the 12
node voltages, in one LUT RAM per lane pair because each pair writes only
its own four nodes, and a sign and a nonzero bit per element slot. From
cycle 72 it scans the switches one terminal per cycle through a single
comparator, and the last compare ends in cycle 85. The gate part and the
decision logic are unchanged, so `on_bits` changes at the same edge as
before.

The scan reads in cycles 73 to 84, so a node voltage or element current
result that leaves a readout in cycles 73 to 85 is not seen by that step's
decision. The host fills the fixed template of doc/tile.rst section 2.5,
which writes the last node voltage in cycle 41 and the last element current
in cycle 68, and tests/tb/check_schedule.py checks the testbench images
against it.

The present unit has a fault that the lean one does not copy. A watch is
loaded only when its node or slot is written, and a ground terminal, node
12 to 14 or reference 31 is never written. After the switch table is
rewritten while halted and RUN is set again without CLEAR, such a terminal
keeps the value of the node it watched before, although doc/tile.rst section
2.6 reads ground as +0 and reference 31 as no current. In the failing case
switch 1 is a diode from node 6 to ground, v6 is +0, and the present unit
turns it on against a stale negative ground value (run `--resume --seed 23`
of the harness below).

## Readout

The readout is already close to what its arithmetic needs, so the savings
are small. The 67-bit magnitude adder after the merge is removed. The
two's-complement sum is normalized as it stands and complemented after the
shift, and the +1 of the negation is folded into the significand and
remainder increments that exist anyway. A sum of -1 is the one case that
needs a correction. The normalizer now carries only the window bits that
reach the result and the remainder, with zero tests for the rest. The
remainder keep test is formed from the field before its negation, which
takes the 28-bit incrementer out of the path into `rem_present`, the worst
path of the present unit. The three-part merge is written as two additions,
which yosys maps to one carry chain behind a LUT compressor. The names that
tb/acc_top.sv reads inside the readout (`r4_valid`, `r4_block`, `r4_sum`,
`rem_we`, `rem_keep`, `rem_wdata`) are kept.

## Results

All runs use `synth_ecp5 -nowidelut` and `nextpnr-ecp5 --85k --package
CABGA554 --speed 8 --out-of-context --freq 120 --seed 1 --placer static`.
The following table gives the results before and after.

| Unit | LUT4 | CCU2C | DPR16X4 | FF | TRELLIS_COMB | Fmax |
|---|---|---|---|---|---|---|
| switch_unit, present | 2,291 | 96 | 0 | 1,038 | 2,509 | 148.04 MHz |
| switch_unit, lean | 698 | 16 | 24 | 409 | 880 | 149.50 MHz |
| readout, present | 2,368 | 115 | 20 | 768 | 2,756 | 116.54 MHz |
| readout, lean | 2,268 | 76 | 20 | 762 | 2,570 | 120.93 MHz |
| tile, present | 25,391 | 1,147 | 312 | 13,779 | 30,011 | 88.27 MHz |
| tile, lean switch_unit and readout | 23,360 | 950 | 336 | 13,120 | 27,686 | 85.65 MHz |
| tile, with the measured cuts below | 19,636 | 941 | 420 | 11,841 | 24,448 | 105.29 MHz |

The first two tiles fail on the same path, the R1 select of the Ih term
into the term block register, which the lean readout keeps as it was.
Three quarters of it is routing:

    Info:   clk-to-q  0.40  0.40 Source g_pair[0].u_readout.r1_index_TRELLIS_FF_Q.Q
    Info:      setup  0.29 11.33 Source g_pair[0].u_readout.r2_term_block_TRELLIS_FF_Q_3.LSR
    Info: 2.66 ns logic, 8.67 ns routing

The last row moves the worst path into the readout normalizer:

    Info:   clk-to-q  0.40  0.40 Source g_pair[1].u_readout.r6_lead_bit_TRELLIS_FF_Q.Q
    Info:      setup  0.00  9.50 Source g_pair[1].u_readout.r7_saturate_TRELLIS_FF_Q.DI

The readout figures are for the copy on which the prototype was built. The
present readout has since gained a registered Ih select in R0 and R1. Its
R4 to R8 and R3 sum were replaced by the lean ones in the same way, and the
result was proved equal to it over 6,000,000 cycles. That merge places at
2,573 TRELLIS_COMB and 113.55 MHz against 2,761 and 110.98 MHz.

## Equivalence

A Verilator harness drives the original copy and the prototype with the
same stimulus and compares their outputs after every clock edge. For the
readout, `res_valid`, `res_overflow` and `read_addr` are compared in every
cycle and the other result fields whenever `res_valid` is set, because both
units drive don't-care values in between and the tile ignores them. The
remainder write is compared as well. For the switch unit `on_bits` is
compared in every cycle.

The readout stimulus alternates the lanes in bursts as the template does,
issues at random in between (sometimes from both lanes), and draws bank
values, blocks and terms so that every alignment distance, rounding tie,
power of two, sum of -1, saturation and underflow occurs. The switch
stimulus runs the solver timebase with prologue, stops, resets and CLEAR,
writes the switch table only while halted, and draws node values from a
small pool so that equal, zero, subnormal and opposite values meet in one
compare. Voltage and current results are kept out of cycles 73 to 85 of a
step, and every other result may come at any time.

The following table gives the runs.

| Check | Extent | Result |
|---|---|---|
| readout, lean against present | 5 seeds of 2,000,000 cycles, 4,286,145 results | pass |
| switch_unit, lean against present | 5 seeds of 2,000,000 cycles, 108,889 decisions | pass |
| lane and lean readout against qemt_acc (tb/acc_tb.cpp) | 3 seeds, 132,368 readouts | pass |
| qemt_top with both prototypes against qemt_model | main 400 steps, fill24 and fill26 200 steps with chatter, small 400 steps | pass |
| the same, main circuit | 100,001 steps, 600,000 trace lines | pass |

Each check was seen to fail on a bad input. Planted faults in copies of the
prototypes were each caught, the readout ones on the ports alone:

| Fault | First mismatch |
|---|---|
| readout sticky bit without the low carry | cycle 1,381 |
| readout without the sum -1 correction | cycle 20 |
| readout remainder increment always 1 | cycle 539 |
| switch compare `>=` for `>` | cycle 20,018 |
| switch scan one cycle late | cycle 20,018 |
| switch forward test without the nonzero bit | cycle 20,018 |

The lane harness failed against qemt_acc with the sum -1 fault, and the
qemt_top comparison failed at step 2 of fill26 with a fault planted in the
A bus mapping of the cuts below. With voltage results in cycles 73 to 85
(`--late`) and with a table rewrite resumed without CLEAR (`--resume`) the
switch harness fails, as it must.

## Where the rest of the tile goes

The following table charges every LUT4 and CCU2C of the tile with both lean
units to the registers whose input cones hold it, summed per tile. It counts
LUT4 plus twice CCU2C. The rows sum to 24,925, another 338 drive outputs
only, and the LUT RAMs add about 1,350 TRELLIS_COMB at placement.

| Consumer | LUT4 + 2 x CCU2C |
|---|---|
| three readouts | 7,070 |
| lane add loop and bank write | 2,893 |
| lane multiplier sum, normalization and rounding | 1,918 |
| lane term alignment ahead of the loop | 1,785 |
| lane v operand select (12 to 1 in every lane) | 1,658 |
| lane pre-aligner field shifts | 1,631 |
| lane block exponents and touched bits | 1,137 |
| lane coefficient and operand selects | 1,038 |
| A and B bus selects | 2,062 |
| Ih broadcast register writes | 1,136 |
| switch unit | 754 |
| register read | 429 |
| J bus | 376 |
| other tile and lane logic | 1,038 |

## Proposed cuts

The first four cuts were built and measured together as the last row of the
results table, and the tile with them passes the four qemt_top cases above.
A planted fault in the new A bus address mapping fails fill26 at step 2.

| Cut | Saving per tile | What it changes |
|---|---|---|
| Give each `ih_bcast` slot its own writer. The computed index of the present writes lets any pair reach any slot, and yosys puts a LUT in front of every bit | 1,002 LUT4 | History readouts with index 5 to 15 no longer write other slots, which no legal image does |
| Keep a copy of the pair's own Ih values in a LUT RAM in each readout | 173 TRELLIS_COMB per readout, and it removes the tile's worst path | `ih_value` is no longer read, so tb/acc_top.sv must set Ih through history readouts. Proved with the harness mirroring Ih from the results |
| Feed the A and B buses from LUT RAM copies of Ih, one per pair and bus | about 690, the rest of the combined saving | 48 LUT RAMs, and `ih_bcast` becomes a trace tap only |
| Keep the lane block exponents in two LUT RAM copies | 182 TRELLIS_COMB per lane (2,431 to 2,249) | acc_loop takes the binary accumulator number of the take port. Passed tb/acc_tb.cpp against qemt_acc, and a planted fault failed it |
| Store 1.0 at coefficient index 31 and read it for bus A pass terms | about 430, estimated from the cone | Host compiler and doc/tile.rst section 2.3 |
| Request the A and B buses by binary index | about 400, estimated | Lane and tile only |
| Form one exponent option in the multiplier rounding instead of three | about 200, estimated | fp_mul only |
| Read v through per-pair LUT RAM copies in each lane | 400 to 650, estimated | 144 more LUT RAMs, so the net gain is small |

With all of them the tile comes to about 23,000 TRELLIS_COMB. Four such
tiles and 17,000 of other logic need about 109,000 against 83,640, so no
cut of this kind reaches the 12,000 that would fit. The six lanes alone
remain near 11,000, because the add loop, the two pre-aligners and the
product path are what the arithmetic of doc/arithmetic.rst asks for at 66
and 68 bits. A tile of 12,000 needs a change of that arithmetic, such as
one term per accumulate cycle (about 420 per lane, with a new template) or
a window without the guard block (about a quarter of the loop, aligners and
merge, with a new accuracy check). Either change goes to design review.

## Not done or unchecked

Only seed 1 with the static placer was run, and the heap placer was not.
The tile misses 90 MHz until the readout keeps its own Ih copy. Out of
context the gate levels enter as ports, so the path from `gate_levels` to
`on_bits` is not timed in any of these runs. The four measured cuts were
checked on the short qemt_top cases and the unit harnesses but not on a
100,000-step run. No coverage figures were taken for the harnesses, and
the harnesses are not part of the tree yet. The estimated cuts were not
built.
