# Whole image with framed accumulation

`make synth-top pack-top` ran on commit a663b17, after the solver arithmetic
was changed to framed fixed-point accumulation and the source generator was
rebuilt around step-boundary register writes. The image now fits the
LFE5U-85F:

    Info:           TRELLIS_IO:     235/    365    64%
    Info:               DP16KD:     186/    208    89%
    Info:           MULT18X18D:     100/    156    64%
    Info:              EHXPLLL:       2/      4    50%
    Info:           TRELLIS_FF:   55943/  83640    66%
    Info:         TRELLIS_COMB:   76938/  83640    91%
    Info:         TRELLIS_RAMW:    1478/  10455    14%

The synthesized netlist holds 53,938 LUT4, 6,017 CCU2C, 1,478 DPR16X4,
55,943 flip-flops, 186 DP16KD and 100 MULT18X18D.

## Where it goes

The following table charges every LUT4, CCU2C and DPR16X4 of the netlist to
the instance that holds it, counted as LUT4 + 2 x CCU2C + 4 x DPR16X4. Packing
adds route-through and RAM control sites, which is why the sum is below the
packed TRELLIS_COMB.

| Part | Weighted LUT4 | Flip-flops | Requirements (LUTs) |
|---|---:|---:|---:|
| Four tiles | 59,205 | 47,399 | 30,000 |
| Line exchange, probe and timebase in solver_core | 2,918 | 970 | (in the tiles) |
| Four source generators | 5,214 | 2,654 | 5,200 |
| Host port | 2,114 | 2,382 | 3,500 with the register bus |
| DAC mapper and bus | 1,484 | 1,396 | 2,000 |
| Gate capture | 702 | 475 | 2,000 |
| Image, with bridges, resets and pins | 71,884 (76,938 packed) | 55,943 | 47,200 |

| Image | Packed TRELLIS_COMB | Share of the device |
|---|---:|---:|
| Block accumulator, 30ea999 (`01-full-image.md`) | 138,654 | 165% |
| Framed accumulation, a663b17 | 76,938 | 92% |

## What is left

The tiles are still twice the requirements' 30,000, and the image is 92%
full with SDRAM capture and the flash update (about 4,500 LUTs by the
requirements' figures) not yet built, so those units will not fit as things
stand. The 186 DP16KD leave 22, against the 8 that the two unbuilt units
need. Place and route of this netlist is recorded in
`runs/pnr/02-full-image.md`.
