# Port 2 aligner on multipliers

The whole image does not route at 86% of the LUT sites, and the image has
eight spare multipliers per band row and 58 spare block RAMs. The port 2
aligner of each lane now forms its 37-bit shift as the significand times a
one-hot 2^(15 - r) on two MULT18X18D (the 6 and the 18 significand bits),
and selects the 16h step after the product register. The port 1 aligner
keeps the LUT shift, because the device has only eight multipliers left.
The settings are those of `06-v-copies-and-readout.md`: `--out-of-context
--freq 120`, seed 1, both placers, on the RTL of 74a8d62.

## Resources

| Unit | LUT4 | CCU2C | MULT18X18D | FF | TRELLIS_COMB |
|---|---:|---:|---:|---:|---:|
| operand_align, LUT shift | 242 | 28 | 0 | 114 | not packed |
| operand_align, multiplier shift | 150 | 28 | 2 | 132 | not packed |
| lane, 12e94ff | 884 | 171 | 4 | 1,401 | 1,416 |
| lane, 74a8d62 | 805 | 171 | 6 | 1,421 | 1,337 |
| tile, 12e94ff | 9,500 | 1,250 | 24 | 12,265 | 14,906 |
| tile, 74a8d62 | 8,965 | 1,249 | 36 | 12,377 | 14,261 |

The tile of 74a8d62 also keeps the top 12 residual bits of each readout in
a second block RAM (36 DP16KD, 408 DPR16X4, against 33 and 426).

## Timing

| Run | 12e94ff | first form | 74a8d62 |
|---|---:|---:|---:|
| lane, heap | 157.8 MHz | 133.6 MHz | 160.4 MHz |
| lane, static | 147.3 MHz | 137.5 MHz | 162.7 MHz |
| tile, heap | 136.1 MHz | 109.7 MHz | 128.4 MHz |
| tile, static | 137.5 MHz | not run | 127.8 MHz |

The first form selected the 16h step and decided the rounding in the same
stage as the product. The tile missed 120 MHz on the heap placer, with the
multiplier 13 to 25 columns from its logic and four LUT levels behind it:

    u_align_pass.g_mult_shift.a_onehot[5] -> low_part MULT18X18D (3.07 ns) -> increment, 4 LUT4 -> b_increment   9.12 ns

In 74a8d62 the product leaves its stage through one OR into a register,
and the select, the sign and the round decision sit in front of the final
add for both forms. The worst paths of both tile runs now end in the port 1
aligner's shift-distance stage (`s2_a -> u_align_product.a_sticky_from`,
7.8 ns), as before the change.

## Checks

`make test-formal` proves the two forms equal (`doc/verification_ci.rst`
section 16.5), and `make test-tb` passed 29 of 29 on 74a8d62.

Static seeds 2 to 4 of the tile give 130.1, 135.5 and 126.7 MHz, so
every seed meets 120 MHz.

## Not run

Seeds 2 to 4 of the heap placer and of the lane were not run.
