# Whole image against the device

`make synth-top pack-top fit-top` ran on a clean clone of commit 30ea999 as
part of a CI trial (`bash .ci/run` with an empty HOME). Synthesis took 985 s
on 15 cores. Packing finished normally, and the cell counts against the
LFE5U-85F are these:

    Info:           TRELLIS_IO:     235/    365    64%
    Info:               DP16KD:     138/    208    66%
    Info:           MULT18X18D:     100/    156    64%
    Info:              EHXPLLL:       2/      4    50%
    Info:           TRELLIS_FF:   67189/  83640    80%
    Info:         TRELLIS_COMB:  138654/  83640   165%
    Info:         TRELLIS_RAMW:    1354/  10455    12%

The synthesized netlist holds 115,826 LUT4, 6,051 CCU2C, 1,354 DPR16X4,
67,189 flip-flops, 138 DP16KD and 100 MULT18X18D.

## Cause

The four tiles take almost all of it. Out of context one tile places at
about 30,000 TRELLIS_COMB (`runs/ooc/03-tile.md`), and the periphery with the
host port at about 17,600 with the solver stand-in (`runs/pnr/`). Within a
tile, each of the three shared readout pipelines synthesizes to about 2,400
LUT4 and 115 CCU2C, the switch unit to about 2,300 LUT4, and each of the six
lanes to about 1,800 to 2,000 LUT4 with 34 DPR16X4. The per-unit figures come
from `make ooc-solver` (build/solver) and the area study of the readout and
switch unit, whose drop-in variants saved about 4% on the readout and 12% on
the tile.

| Part | TRELLIS_COMB | Share of the device |
|---|---:|---:|
| Four tiles, out of context | about 120,000 | 143% |
| Periphery and host port (stand-in solver, routed) | 17,640 | 21% |
| Image, packed | 138,654 | 165% |

## Not run

No place and route of the whole image was attempted, because nextpnr cannot
place more cells than the device has. The fit check `fit-top` fails for this
reason and is a listed miss of CI.
