# Floorplan of the tile block RAMs and multipliers

The whole image stalled in router2 near 65,000 overused wires
(`04-routing-density.md`). The placement of that run (c719175, seed 1,
`--no-tmdriv`) was read back to see where the lanes sat. Their logic was
compact, but their hard blocks were not: the static placer legalises block
RAMs and multipliers after its analytical phase, and with 198 of 208 block
RAMs in use the nearest free site of a lane's block RAM was often far away.
Legalising the block RAMs and multipliers alone added 296,607 to the HPWL
(456,943 before, 753,550 after), and the logic legalisation then added
another 228,018.

The following table gives the distance of each lane's hard blocks from the
median position of its cells (Manhattan, in tiles), and the spread of the
cells (10th to 90th percentile of x), over the 24 lanes.

| Placement | Lane width (median) | Block RAM distance, median / max | Multiplier distance, median / max |
|---|---:|---:|---:|
| c719175 seed 1, no floorplan | 24 | 20.5 / 94 | 13.5 / 71 |
| same netlist, floorplan v1, seed 1 | 13 | 9 / 72 | 12 / 24 |

The floorplan (`doc/floorplan.rst`, `constraints/floorplan.py`) fixes the
block RAMs and multipliers of every lane, readout and source generator near
an anchor in the strip of its tile and the band of its lane pair before the
placer starts. The logic follows its hard blocks, and the lanes of a tile
no longer mix with those of another (`full-image-placement.png`, now the
placement of 74a8d62, seed 1, described in `07-aligner-multipliers.md`).

## Runs

All runs use `nextpnr-ecp5 --85k --package CABGA554 --speed 8 --placer
static --no-tmdriv --router router2 --timing-allow-fail` with the
committed constraints and a `--pre-place` script. `--timing-allow-fail`
lets these measurements report timing at all and is not in the release
flow. Floorplan v1 used strips of columns 0-31, 32-63, 69-96 and 97-125
with a round-robin nearest-site choice, v2 strips of 0-31, 32-62, 63-94
and 95-125 with a farthest-first choice and pairwise swaps, and v3 the
committed strips with the same choice. The committed floorplan ("exact")
has the strips of 13 block RAM columns each and an exact least-sum
assignment.

| Run | Netlist | HPWL after hard block legalisation | after logic legalisation | after refinement | Overused wires by router2 iteration | Result |
|---|---|---:|---:|---:|---|---|
| `04`, seed 1 | c719175 | 753,550 | 935,551 | 818,395 | 128,111, 89,153, 71,898, 65,959, 65,798, 68,742 | stopped, rising |
| v1, seed 1 | fcab1fe | 515,992 | 734,516 | 659,861 | 112,567, 71,495, 51,134, 40,717, 35,888, 33,443, 32,038, 32,131, 34,249, 36,708 | stopped, rising |
| v1, seed 2 | fcab1fe | 516,461 | 736,094 | 664,771 | 112,527, 71,306, 51,415, 41,660, 36,934, 34,304, 33,864, 34,051 | stopped |
| v2, seed 1 | fcab1fe | 509,121 | 707,502 | 631,826 | 110,306, 69,464, 49,016, 39,199, 33,838, 30,857, 29,588, 29,244, 30,143, 31,816 | stopped, rising |
| v3, seed 1 | A | 504,350 | 724,917 | 648,352 | 112,069, 70,700, 50,938, 41,030, 35,809, 33,416, 32,497, 32,839 | stopped |
| v3, seed 2 | A | 503,660 | 714,897 | 638,785 | 110,853, 70,436, 50,060, 39,434, 34,681, 31,946, 31,168, 31,141 | stopped |
| exact, seed 1 | B | 452,437 | 708,309 | 634,785 | 109,222, 67,299, 46,883, 36,240, 30,184, 26,868, 24,886, 24,382, 23,978, 25,319, 27,239, 30,209, 33,735 | stopped, rising |
| exact, seed 2 | B | 517,724 | 721,073 | 646,835 | 110,207, 68,011, 46,767, 36,232, 30,589, 27,612, 25,770, 25,029, 24,769, 25,785, 27,399, 30,023, 34,258 | stopped, rising |
| exact, seed 1 | C | 480,353 | 728,766 | 653,414 | 110,656, 68,582, 48,324, 37,852, 32,567, 29,577, 28,187, 28,254 | stopped |
| exact, seed 2 | C | 495,217 | 737,169 | 661,835 | 110,780, 68,764, 47,882, 37,293, 32,391, 29,628, 27,830 | stopped |
| exact, seed 1 | D | 378,817 | not reached | | | logic legaliser unfinished after 20 minutes |
| quadrants, seed 1 | C | 500,834 | 712,314 | 637,753 | 112,156, 70,948, 49,386, 38,576, 33,038, 30,511, 29,095, 29,057, 29,647, 31,298, 33,970 | stopped, rising |
| quadrants, seed 1 | B | 488,283 | 705,417 | 632,326 | 112,305, 69,788, 48,020, 37,053, 31,292, 28,326, 26,534, 26,418, 26,923, 28,025, 30,302 | stopped, rising |
| quadrants, seed 2 | B | 499,764 | 715,617 | 640,840 | 112,495, 69,508, 48,084, 37,326, 31,652, 28,708, 26,818 | stopped |
| exact, seed 1 | E (79%) | 466,902 | 611,925 | 559,347 | 97,254, 58,833, 38,414, 27,962, 22,523, 19,123, 16,617, 15,075, 14,151, 13,601, 13,283, 13,397, 13,967, 14,825, 16,208 | stopped, rising |

The netlists of c719175 and fcab1fe differ only in files that synthesis
does not read. Netlist A adds table writes registered per lane pair,
netlist B also keeps inverse words 0-1023 in two block RAMs of 1024 x 18
(section 17.3). The exact assignment and netlist B were run together, so
their shares of the gain were not measured apart. Netlist C registers the
writes once per lane instead of per pair and keeps the bypass, loop and
negate selects of the add loop as one register per 18 bits. It left about
3,000 more wires overused than B on both seeds, so both changes were taken
back and the committed RTL is that of B. Netlist D is B with the readout
copy of each lane's bank in LUT RAM instead of two block RAMs, which frees
48 block RAMs but takes the image to 75,442 TRELLIS_COMB (90%). The static
placer's logic legalisation did not finish in 20 minutes, as at 92% in
`02-full-image.md`.

The quadrant floorplan gave each tile a quarter of the device (columns
0-62 or 63-125, rows 0-47 or 48-95) with its six lanes in two rows of
three, instead of a strip of the full height. Its wirelength was about 2%
lower, but on both netlists it left 1,000 to 2,000 more wires overused
than the strips, so the strips were kept. Netlist E is the copy of
c719175 without the source generators of `04-routing-density.md` (79% of
the LUT sites): with the floorplan it fell to 13,283 overused wires, where
it had stopped near 34,000 without one, but it did not route either. The floorplan halves the overused wires at every iteration
and lowers the final wirelength by a fifth, but the image still does not
route.

## Where the overuse is now

With the floorplan, router2's congestion map by position peaks in the two
rows of tiles just above each block RAM row (y = 20-21, 44-45, 68-69 and
81-84 of the v1 run, iteration 7), across the whole width of the device.
In the runs of netlist C, the rows from y = 30 to 78, which hold the block
RAM rows of the second and third bands, carry 55% of the overuse and the
top 12 rows about 4%.
Every block RAM row is full, and the data pins of its blocks meet there:
each lane has 7 block RAMs with about 250 data pins between them. By net,
the lane add loops lead (13%: the loop sum into the bank copy, the copy's
output and its bypass select), then the multipliers (4.6%), the inverse
outputs (4.3%), the loop sum (3.5%), the pass aligner (3.3%), the held
write word (2.8%) and the readout results (2.6%).

## Common pass frame, tried and rejected

Before the floorplan, a cut of one pass-term aligner per lane was measured
on the model: if all J rows of a tile shared one frame, bus B could be
aligned once per tile instead of in each lane, which saves about 850 LUT
sites per tile. The host compiler of fcab1fe was changed in a scratch copy
to give every used J row of a tile the largest J frame of that tile, and
the four circuits were run for 100,000 steps against the double-precision
reference. main.net then missed the lockstep bar (3 of 52 signals, worst
3:v:x at 1.19 x 10^-3 against 5.84 x 10^-4 with per-row frames), while the
other circuits stayed within it. The J frames of one tile differ by up to
10, so the smaller rows lose up to 10 bits. The change was not made.

## Alternative router weights

With `--router2-alt-weights` the first router2 iteration on the same
placement already left fewer wires overused (63,952 against 109,222), and
on the committed floorplan and netlist B the count kept falling slowly
instead of turning after nine iterations. Seed 1 levelled off near 15,500
by iteration 60, and the 79% copy was still falling slowly when it was
stopped. The following table gives the runs.

| Run | Netlist | Overused wires at iterations 1, 5, 10, 15, 20 and last | Least | Result |
|---|---|---|---:|---|
| exact, seed 1 | B | 63,952, 31,950, 25,050, 22,123, 20,653, ..., 15,568 at 62 | 15,322 (iteration 58) | stopped |
| exact, seed 2 | B | 64,205, 32,295, 24,704, 22,107, 20,641, ..., 18,607 at 31 | 18,607 (iteration 31) | stopped |
| exact, seed 1 | E (79%) | 56,387, 25,158, 17,890, 14,894, 13,451, ..., 12,763 at 22 | 12,763 (iteration 22) | stopped, still falling |

These runs are measurements, and the release flow keeps the default
weights.

## What follows

The floorplan and the two RTL measures took the overuse from about 65,000
to 24,000 wires, and the same floorplan took a copy at 79% of the LUT
sites to 13,000. Neither routes, so the image still has to carry less
logic and fewer block RAM data pins. Every block RAM row is full, and the
readout copy of each lane's bank (two block RAMs, 140 data pins) is the
largest single user. Moving it to LUT RAM frees the rows but needs about
2,600 LUT sites found elsewhere first, since at 90% the placer does not
finish.

## Not run or not finished

No run has routed. The HPWL figures are nextpnr's estimates. The lane
spread figures come from the placement only runs of the same settings.
