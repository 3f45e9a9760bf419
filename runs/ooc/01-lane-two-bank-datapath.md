# Lane and tile on the two-bank datapath

These runs timed the lane of the first tile definition, in which each lane had
two accumulator banks, a readout pipeline of its own and general operand
indices. The definition has since been replaced by the one-bank lane with a
shared readout, so the RTL of these runs is gone. Three timing fixes found here
were carried into the present lane.

## Runs

All runs are out of context with `nextpnr-ecp5 --85k --package CABGA554
--speed 8 --out-of-context --freq 120 --seed 1`, after `synth_ecp5 -nowidelut`.

| Run | Change | Lane heap | Lane static | Worst path |
|-----|--------|-----------|-------------|------------|
| 1 | first full lane | 114.67 MHz | 107.54 MHz | multiplier, normalize to exponent class |
| 2 | exponent classes precomputed for the three increments | 124.24 MHz | 116.74 MHz | block exponent select to shift code, 10 LUT levels |
| 3 | block exponent updated per entry, one signed difference | 126.33 MHz | 132.59 MHz | add loop |
| 4 | operand copies in distributed RAM | 124.33 MHz | 117.30 MHz | readout sticky bit, 43-bit masked OR chained by ABC |

Run 1 reported the multiplier as the limit:

    Info:   clk-to-q  0.40  0.40 Source u_mul.product_TRELLIS_FF_Q_42.Q
    Info:      setup  0.29  9.30 Source u_mul.rnd_exp_TRELLIS_FF_Q_7.LSR
    ERROR: Max frequency for clock 'clk': 107.54 MHz (FAIL at 120.00 MHz)

The fix forms the biased exponent for all three possible increments (product
of 2.0 or more, rounding carry) beside the normalization and picks one in the
next stage. The sticky bit of run 4 was split into an OR of the bits below the
coarse window, taken by blocks, and a masked OR of 15 bits after it.

## Size

The tile of run 4 synthesized to 25,066 LUT4, 1,618 CCU2C and 1,110
TRELLIS_DPR16X4, about 35,000 LUT equivalents (a DPR16X4 takes six), against
the plan's 11,000. The tile of run 2, before the operand copies, placed at
40,599 TRELLIS_COMB. A lane took
about 5,500, of which 1,650 were the two operand selects (24 and 46 sources of
32 bits per lane), 1,530 the readout and 1,700 the two banks with their loops.
Four such tiles do not fit the LFE5U-85F.

## Tile timing

The tile of run 2 routed at 56.26 MHz (static), and the tile of run 4 at
73.57 MHz (heap) and 62.64 MHz (static). The worst path of run 4 was the serial
switch compare, which later gave way to the watch registers of the present
switch unit.

## Not checked

The first lane run's log was overwritten by the next run, so only its figures
and its worst path are kept here.
