# Lane on the one-bank datapath

The present lane adds the port 1 product and the port 2 pass term into one
accumulator per cycle. Its first run missed 120 MHz in stage X2, where the
distance of each term below the block of the sum went onto two short carry
chains and then into a 66-bit adder that summed the two shifted terms.

    Info:   clk-to-q  0.40  0.40 Source u_loop.x2_touched_TRELLIS_FF_Q.Q
    Info:      logic  0.35  2.65 Source u_loop.x2_present_LUT4_C_D_CCU2C_S0_...$CCU2_COMB0.FCO
    ERROR: Max frequency for clock 'clk': 111.84 MHz (FAIL at 120.00 MHz)

The fix forms the distance from its low two bits and a carry, because only a
distance of 3 blocks or less keeps a term, and moves the sum of the two terms
into the loop as a carry-save stage ahead of the 66-bit adder. The loop gains
one LUT level, and X2 keeps only selects. The results were checked against the
bit-exact model on the three test circuits and on random images before the run.

| Run | Lane heap | Lane static | LUT4 | CCU2C | DPR16X4 | FF | DP16KD | MULT18X18D |
|-----|-----------|-------------|------|-------|---------|----|--------|------------|
| 5, sum in X2 | 111.84 MHz | not finished | 1,673 | 146 | 34 | 1,211 | 5 | 4 |
| 6, sum in the loop | 125.28 MHz | 130.26 MHz | 1,811 | 109 | 34 | 1,266 | 5 | 4 |
| 11, one-hot bus requests | 135.45 MHz | 126.31 MHz | 1,963 | 109 | 34 | 1,266 | 5 | 4 |
| final, `make ooc-solver` | 129.79 MHz | 133.05 MHz | 1,957 | 109 | 34 | 1,282 | 5 | 4 |

Run 6 placed at 2,279 TRELLIS_COMB. The lane is timed alone, so its inputs
from the tile buses and the readout pipeline are unconstrained ports here and
are timed in the tile runs. The one-hot bus requests of run 11 were added for
the tile and cost 152 LUT4 in the lane.

## Not checked

The static placer run of run 5 was stopped once run 6 replaced it. Only seed 1
was run for the lane.
