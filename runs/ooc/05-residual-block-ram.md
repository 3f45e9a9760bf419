# Lane and tile out of context after the residual and reset-group changes

`make ooc-solver` ran on commit 96bd0e9, after the low residual bits of each
readout moved into one DP16KD and after small sync-reset groups became logic
(`syn/flow/synth_ecp5_minsrst.tcl`). The settings are those of
`04-framed-tile.md`: `--out-of-context --freq 120`, seed 1, both placers.

| Unit | LUT4 | CCU2C | DPR16X4 | DP16KD | FF | TRELLIS_COMB | Static | Heap |
|---|---:|---:|---:|---:|---:|---:|---:|---:|
| lane, a663b17 | 1,144 | 171 | 24 | 7 | 1,370 | 1,676 | 163.9 MHz | not run |
| lane, 96bd0e9 | 1,166 | 171 | 24 | 7 | 1,370 | 1,698 | 161.5 MHz | 147.0 MHz |
| tile, a663b17 | 11,173 | 1,266 | 336 | 42 | 11,831 | 16,091 | 124.6 MHz | not finished |
| tile, 96bd0e9 | 11,147 | 1,266 | 282 | 45 | 11,823 | 15,741 | 113.8 MHz | 109.5 MHz |

The tile lost 350 LUT sites, but it no longer reaches 120 MHz on either
placer. On both runs the worst path is the one that already limited the tile
before, the leading-one search of a readout from the 71-bit sum to the lead
register, with 14 LUT levels:

    Info:   clk-to-q  0.40  0.40 Source g_pair[2].u_readout.r4_sum_TRELLIS_FF_Q_59.Q
    Info:      setup  0.00  8.79 Source g_pair[2].u_readout.r5_lead_TRELLIS_FF_Q_1.DI
    ERROR: Max frequency for clock 'clk': 113.80 MHz (FAIL at 120.00 MHz)

The readout logic on that path did not change between the two commits.
Static seeds 2 to 4 of the same netlist (commit a580808, same RTL) give the
spread of the placer:

| Static seed | 1 | 2 | 3 | 4 |
|---|---:|---:|---:|---:|
| tile, routed MHz | 113.8 | 121.7 | 116.8 | 118.8 |

Only seed 2 reaches 120 MHz, so the drop from 124.6 MHz is the spread of
one seed against another on a path that is close to the limit.

## Tried and not kept

The search was rewritten to pick the highest non-zero byte as a one-hot
select and to form the group number and the bit position as AND-OR trees.
It passed `make test-tb`, 26 of 26, with 4,000 random readouts against the
model, but synthesis still built 14 LUT levels, and the tile reached 104.6
MHz (static) and 107.3 MHz (heap), so the change was dropped. A leading-one anticipator beside the 71-bit add
of R3, which would take part of the search out of R4, was not tried.

## Not run

The heap placer ran only seed 1.
