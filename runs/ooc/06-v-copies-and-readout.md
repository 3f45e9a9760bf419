# Lane v copies, readout byte search and the tile at 120 MHz

Three changes of this tree act on the tile alone. Each lane reads its v
operand from LUT RAM copies written by the three readouts instead of a
12:1 select over the tile's v registers (commit 2572d90). The readout
forms the byte flags of its leading-one search behind the 71-bit add of
R3, shifts by whole bytes in R4 and by bits in R5, and decides its
rounding in R5 (db5ce0a to 7677394). The inverse write decode became a
table instead of a divider of carry chains (5d3d29e, c719175). The
settings are those of `05-residual-block-ram.md`: `--out-of-context
--freq 120`, both placers.

## Resources

| Unit | LUT4 | CCU2C | DPR16X4 | DP16KD | FF | TRELLIS_COMB |
|---|---:|---:|---:|---:|---:|---:|
| lane, 96bd0e9 | 1,166 | 171 | 24 | 7 | 1,370 | 1,698 |
| lane, 2572d90 | 884 | 171 | 24 | 7 | 1,331 | 1,416 |
| readout, 96bd0e9 | 714 | 57 | 6 | 1 | 639 | not packed |
| readout, 7677394 | 691 | 57 | 6 | 1 | 690 | 855 |
| tile, 96bd0e9 | 11,147 | 1,266 | 282 | 45 | 11,823 | 15,741 |
| tile, 2572d90 | 9,773 | 1,264 | 426 | 45 | 11,864 | 15,227 |
| tile, c719175 | 9,727 | 1,251 | 426 | 45 | 12,008 | 15,135 |

The v copies take 24 DPR16X4 per lane, which pack at six sites each, so
the tile saves about 600 sites and not the 1,374 LUT4 that synthesis
drops. The larger gain is in the wiring: the 384 v nets of a tile no longer
reach every lane, and a lane takes three 35-bit write ports instead.

## Timing

| Run | 2572d90 | 2572d90 and the readout change | c719175 |
|---|---:|---:|---:|
| static, seed 1 | 111.9 MHz | 124.7 MHz | 121.3 MHz |
| static, seed 2 | 113.8 MHz | 126.0 MHz | 131.9 MHz |
| static, seed 3 | 121.5 MHz | 127.8 MHz | 131.9 MHz |
| static, seed 4 | 113.1 MHz | 122.1 MHz | 127.0 MHz |
| heap, seed 1 | 115.1 MHz | 123.8 MHz | 131.4 MHz |

Before the readout change, the worst path of every static run was the
search from `r4_sum` to `r5_lead`, 10 to 11 LUT levels in the tile netlist.
It now holds 8 to 9, and the worst path moved into the lane operand
aligners, for example on static seed 4 of 2572d90 with the readout change:

    g_lane[4].u_lane.s2_b -> u_align_pass.a_sticky_from   8.19 ns (2.38 ns logic, 5.81 ns routing)

The tile meets 120 MHz on every run of c719175, with 1.3 MHz to spare on
static seed 1. The lane alone reaches 161.9 MHz (static) and 155.1 MHz
(heap) on 2572d90.

With the readout rewrite, `make test-tb` passed 27 of 27 on c719175. Its
accumulator case compares the readout with the bit-exact model on random
readouts (97,189 model lines matched). A cycle-by-cycle comparison of the new readout against the old
one, over 3 million cycles of random values and frames, found no
difference. That comparison testbench is not in the repository, because it
needs the old readout beside the new one.

## Tried and not kept

The lane table writes were registered once more in each tile (5d3d29e) to
take the address decode off the path to the block RAMs. With those
registers, and also with one register set per lane, the static placer did
not spread the tile's block RAMs: the RAM overlap stayed at 26.7% past
iteration 14,000 on the tile and near 24% past iteration 8,900 on the whole
image, where it is near 0 after about 500 iterations otherwise.

    Info: overlap: COMB=0.6%, FF=0.1%, RAM=26.7%, MUL=0.0%

The writes are combinational again in c719175, with the decode kept as a
table. Why registers in front of the write ports stop the placer was not
found.

## Rerun with the floorplan measures

The tile of 744ef63 keeps inverse words 0-1023 in two block RAMs of
1024 x 18 and registers the table writes once per lane pair
(`runs/pnr/05-floorplan.md`). It packs at 15,137 TRELLIS_COMB, 12,068
flip-flops, 45 DP16KD and 24 MULT18X18D, and the static placer spread its
block RAMs normally (RAM overlap 0.0% after about 500 iterations), unlike
the per-tile and per-lane registers above. Static seeds 1 to 4 give
130.96, 129.13, 124.02 and 125.72 MHz against 120, so every seed meets it.
The heap placer was not run on this tile.

## Not run

The heap placer ran seed 1 only. The lane was not placed again after the
readout and write-decode changes, which do not touch it.
