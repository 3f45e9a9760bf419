# One bank read port per lane

## Cause

After the floorplan of `05-floorplan.md`, router2's overuse sat along the
full block RAM rows, and the largest single user of their data pins was the
readout copy of each lane's accumulator bank: two DP16KD per lane, 70 write
and 70 read data pins, 48 blocks in the image. The copy existed only to give
the readout a second read port beside the add loop's LUT RAM bank.

## Fix

The bank keeps one LUT RAM copy, and its read port is shared (doc/tile.rst
section 2.4). The even lane of a pair is read in the readout's R2 cycle, the
odd lane in R1 with the existing bypass from the add loop's register, so a
readout pair takes both ports in one cycle. With the fixed readout slots,
the loop then needs no bank read in that cycle whenever the word before it
went into the same accumulator. The compiler keeps that true for every
template slot (first word of each G u and second-update group, K column 0
always issued, cycle 27 only after cycle 26 into the same row), and the
bit-exact model and the host's program check refuse any program that breaks
it.

| Figure | Before (744ef63) | After |
|---|---:|---:|
| DP16KD | 198 | 150 |
| TRELLIS_COMB | 72,726 | 71,993 |
| LUT4 (synthesis) | 47,649 | 46,877 |
| Block RAMs fixed by the floorplan | 196 | 148 |

## Routing

Placement with the release settings (`--placer static --no-tmdriv
--pre-place constraints/floorplan.py`), routed with router2 and
`--timing-allow-fail` for measurement only:

| Run | Least overused wires | Iteration | Then |
|---|---:|---:|---|
| seed 1, default weights, before | 23,978 | 9 | rose |
| seed 1, default weights | 13,570 | 11 | rose to 40,737 at iteration 21, stopped |
| seed 2, default weights | 14,397 | 10 | rose, stopped |
| seed 1, alternative weights, before | 15,322 | 58 | plateau near 15,500 |
| seed 1, alternative weights | 6,997 | 151 | 7,525 at iteration 157, still running at the time of this record |

    Info:     iter=151 wires=1556412 overused=6997 overuse=7011 archfail=NA

The image is still not routed. Router2's heat map at iteration 11 of seed 1
no longer shows the block RAM rows. The overuse now grows towards the bottom
of the device (rows 67 to 93 hold 54% of it), where lane pair 2, the source
generators at block RAM row 82 and the periphery meet, while rows 0 to 10
carry under 1%. By net, the tile level takes 17% (table write data,
readout results, switch entries), lane logic 15%, source generators 13%,
add loops 10% and readouts 9%.

## Not checked

The shared read port passed `make test-tb` (29 of 29, with the accumulator
testbench's generator following the new rule) on this tree. The full-length
runs, coverage, the four-state run, the netlist smoke case and the tile out
of context were not rerun on it.
