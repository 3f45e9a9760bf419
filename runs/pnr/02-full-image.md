# Whole image, first placement attempts

The netlist of commit a663b17 (`runs/synth/02-framed-image.md`) packs at
76,938 of 83,640 TRELLIS_COMB (92%), 55,943 flip-flops (66%), 186 of 208
DP16KD and 100 MULT18X18D. `make -j4 full-top` placed it with
`nextpnr-ecp5 --85k --package CABGA554 --speed 8 --placer static` on seeds
1 to 4 side by side, and further runs tried the heap placer. None of them
finished placement within the session, so no seed has been routed, no clock
has a routed Fmax and no bitstream exists.

## Static placer

On every seed the static placer's spreading stopped with about a tenth of
the LUT sites still overlapping, and its strict legaliser then ran without
output for the rest of the session:

    Info: overlap: COMB=11.0%, FF=2.1%, RAM=0.0%, MUL=0.0%
    Info: Strict legalising 85360 cells...

| Run | Placer | Overlap before legalising | Legaliser time when stopped |
|---|---|---|---|
| seed 1 | static | COMB 11.0%, FF 2.1% | over 60 min, not finished |
| seed 2 | static | COMB 10.5%, FF 2.0% | stopped after 50 min |
| seed 3 | static | about 10% | stopped after 50 min |
| seed 4 | static | about 10% | stopped after 50 min |
| seed 1 with the placement written | static | same as seed 1 | over 60 min, not finished |

## Heap placer

The heap placer spreads to a maximum density of 0.9 by default
(`--placer-heap-beta`), which is below the 92% that the image needs, and its
first analytical iteration did not finish in 30 minutes on seeds 1 and 2.
Runs with the density raised to 0.97 on seeds 1 to 3, and to 0.98 with the
control-set awareness off on seed 1, were started after that. Their
outcome is given below.

| Run | Placer settings | State when the session ended |
|---|---|---|
| seeds 1 and 2 | heap, default density 0.9 | first iteration not finished after 30 min, stopped |
| seeds 1 to 3 | heap, `--placer-heap-beta 0.97` | first iteration not finished after 25 min |
| seed 1 | heap, `--placer-heap-beta 0.98 --placer-heap-no-ctrl-set` | first iteration not finished after 25 min |

    Info: Running main analytical placer, max placement attempts per cell = 127335052.

## Cause and next step

The image is too dense for either placer. Every distributed RAM of 16 x 4
takes three slices of a PFU, so the 1,478 DPR16X4 hold about 8,900 LUT
sites, and the remaining logic fills the rest to 92%. The tiles account for
59,205 of the 71,884 weighted LUTs. The next step is to bring the image
near 85% before the next attempt. The cuts measured but not yet made are
the lanes' 12-to-1 v selects (about 1,600 LUT4 per tile), the readout
residual stores in block RAM (about 190 per readout, limited by the 22
DP16KD left) and a shared pass-term aligner per tile, which needs a change
of the frame rule (all accumulators that take port 2 terms in one frame).
