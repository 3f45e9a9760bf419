# Tile out of context after framed accumulation

The floating block accumulator placed a tile at 30,011 TRELLIS_COMB, so four
tiles could not sit on the LFE5U-85F (`runs/area/record.md`). The arithmetic
was changed to framed fixed-point accumulation (doc/arithmetic.rst): each
port aligns its 24-bit operand into the 36-bit field of the target frame
before the multiplier, the add loop is a 70-bit integer add, and a readout
rounds one accumulator plus its residual. The lane lost its two term
pre-aligners, the block exponents and the block select of the loop, and the
readout lost the three-part merge, the copy factors and the remainder
shifter.

## Runs

All runs use `synth_ecp5 -nowidelut` and `nextpnr-ecp5 --85k --package
CABGA554 --speed 8 --out-of-context --freq 120 --placer static --seed 1`.
The source generator is timed the same way.

| Unit | Sources | LUT4 | CCU2C | DPR16X4 | DP16KD | FF | TRELLIS_COMB | Fmax |
|---|---|---:|---:|---:|---:|---:|---:|---:|
| lane, block accumulator | 286a655 | 1,980 | 109 | 34 | 5 | 1,281 | 2,448 | 133.4 MHz |
| lane, framed | ebc2d81 | 1,223 | 171 | 42 | 5 | 1,365 | 1,863 | 159.5 MHz |
| lane, readout copy in block RAM | a663b17 | 1,144 | 171 | 24 | 7 | 1,370 | 1,676 | 163.9 MHz |
| readout, block accumulator | area study | 2,368 | 115 | 20 | 0 | 768 | 2,756 | 116.5 MHz |
| readout, framed | ebc2d81 | 813 | 57 | 24 | 0 | 639 | 1,085 | 152.8 MHz |
| readout, sign after the shift | a663b17 | 745 | 57 | 24 | 0 | 639 | 1,017 | 145.7 MHz |
| tile, block accumulator | area study | 25,391 | 1,147 | 312 | 30 | 13,779 | 30,011 | 88.3 MHz |
| tile, framed | ebc2d81 | 11,721 | 1,254 | 444 | 30 | 11,676 | 17,239 | 118.0 MHz |
| tile, block RAM copy, buses by index | a663b17 | 11,173 | 1,266 | 336 | 42 | 11,831 | 16,091 | 124.6 MHz |
| source generator, before | 286a655 | 2,342 | 225 | 16 | 4 | 1,807 | 2,978 | 118.4 MHz |
| source generator, same behaviour | da39562 | 1,855 | 163 | 24 | 4 | 1,671 | 2,395 | 125.2 MHz |
| source generator, step-boundary writes | b83dedc | 1,010 | 87 | 23 | 4 | 719 | 1,364 | 131.2 MHz |

Every TRELLIS_DPR16X4 costs about six TRELLIS_COMB after packing, so the
readout copy of each lane bank went into a DP16KD pair. It is addressed one
cycle early, and a bank write at that edge reaches the readout through a
bypass bit. The first attempt read the block RAM a cycle later and routed at
112.35 MHz, because the 4.10 ns block RAM output fed the lane select and the
71-bit add directly. Requesting the A and B buses by binary index first
routed at 72.79 MHz with a table decode and at 100.24 MHz with an
unregistered select, and registering the buses per pair fixed it.

The worst path of the last tile run is in a readout, from the 71-bit sum
to the leading-one position, with 5.83 ns of 8.03 ns in routing:

    Info: Max frequency for clock 'clk': 124.58 MHz (PASS at 120.00 MHz)

The source generator reached 1,364 only after a write to its registers was
defined to take effect at a step boundary (doc/units.rst section 3.1). Under
the earlier, undefined instants every sampling cycle of the old design had
to be kept, which held it at 2,395.

## Equivalence

Each step was checked by the committed testbenches (`make test-tb`, 25 of
25 at every commit of the table) and by scratch harnesses outside the tree.
The lane ran about 100,000 adds and 25,000 readouts of random legal programs
against `qemt_acc`, and the readout about 9.3 million random readouts
against an independent reference of doc/arithmetic.rst section 1.4. The
source generator of da39562 matched the one before it on every cycle of
160 million cycles, and the one of b83dedc matched it for writes made while
stopped and from the step that the rule gives for writes made while
running, over 240 million cycles. Planted faults in copies were caught by
each harness.

## Not run or not caught

Only seed 1 was run. The heap placer result of the last tile is missing,
because the run did not finish. Dropping bus A indices 9, 19 or 29 in the
tile was not caught by any CI testbench case, because no case puts a pass
term from slot 4 of an odd lane on bus A.
