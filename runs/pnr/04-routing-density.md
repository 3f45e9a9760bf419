# Routing density of the whole image

The whole image placed in `03-reset-groups.md` left about 100,000 wires
overused in router2. The runs below measure how far the image is from a
routable density, with the v copies of the lanes (commit 2572d90, about 600
LUT sites less per tile and no v select in the lanes) and with placement
that ignores timing. All runs use `nextpnr-ecp5 --85k --package CABGA554
--speed 8` with the committed constraints, router2 and
`--timing-allow-fail`, which these measurements need and the release flow
does not use.

## Copies with fewer tiles

To find the density at which this netlist routes, copies of the image of
2572d90 were synthesized with two and with three tiles (the other tiles
left out, their outputs tied to zero). They are measurements only.

| Copy | TRELLIS_COMB | Placement | Overused wires by router2 iteration | Result |
|---|---:|---|---|---|
| 2 tiles | 41,424 (49%) | static, timing-driven | 55,014, 30,648, 16,951, 9,779, ... | routed in 53 iterations, 258 s |
| 3 tiles | 56,906 (68%) | static, timing-driven | 81,499, 49,760, 31,695, ..., 6,427 at 14, 8,158 at 20 | stopped, rising |
| 3 tiles | 56,906 (68%) | static, `--no-tmdriv` | 80,243, 43,785, 24,603, 14,537, ..., 0 at 35 | routed in 392 s |
| 3 tiles | 56,906 (68%) | heap, `--no-tmdriv` | 98,578, 68,073, 55,097 | stopped |

Placement that ignores timing lowers the wirelength after legalisation
(HPWL 561,581 against 612,831 for the three-tile copy) and made the
difference between a stall and a route. The routed copies are far from
timing:

| Copy | clk_solver | clk_gate | clk_host | clk_rx | clk_dac |
|---|---:|---:|---:|---:|---:|
| 2 tiles, timing-driven | 60.94 | 147.58 | 122.00 | n/a | 137.29 |
| 3 tiles, `--no-tmdriv` | 40.92 | 142.63 | 91.34 | 124.52 | 67.92 |

On the two-tile copy the worst clk_solver path ran from the access address
of solver_core through the inverse write decode, a division by three built
of carry chains and shared by yosys among the tiles, to an inverse block
RAM of another tile, 16.4 ns:

    Info:   clk-to-q  0.40  0.40 Source u_solver_core.access_addr_TRELLIS_FF_Q_10.Q
    Info:      setup  0.20 16.41 Source u_solver_core.g_tile[0].g_on.u_tile.g_lane[4].u_lane.g_inverse[2].inv_mem.0.0.ADA1

The decode is a table since c719175. On the three-tile copy the worst path
still starts at the access address and ends at a lane's write enable. The
register writes are not timed as multicycle paths, so this path needs a
pipeline before the image can close at 90 MHz.

## Whole image

| Netlist | TRELLIS_COMB | Placement | Overused wires by iteration | Result |
|---|---:|---|---|---|
| ff10525, placed by `03` | 75,259 (90%) | static, timing-driven, routed without timing weights | 147,904, 111,035, 99,461 | stopped, as with timing weights |
| 2572d90, seed 3 | 72,882 (87%) | static, timing-driven | 131,137, 98,445, 84,361, 80,716 | stopped |
| 2572d90, seed 1 | 72,882 (87%) | static, `--no-tmdriv` | 121,696, 82,641, 63,877, 55,587, 53,327, 53,965, 57,224, 61,983 | stopped, rising |
| c719175, seed 1 | 72,764 (86%) | static, `--no-tmdriv` | 128,111, 89,153, 71,898, 65,959, 65,798, 68,742 | stopped, rising |
| c719175, seed 2 | 72,764 (86%) | static, `--no-tmdriv` | 128,838, 91,491, 74,858, 70,073 | stopped |
| c719175 with wide LUTs, seed 1 | 73,046 (87%) | static, `--no-tmdriv` | 130,984, 90,316, 72,399, 66,081, 65,018, 68,062 | stopped, rising |
| c719175 without the source generators, seed 1 | 66,374 (79%) | static, `--no-tmdriv` | 108,397, 68,518, 49,173, 39,558, 35,426, 34,062, 33,797, 35,023 | stopped, rising |
| ff10525, heap, beta 0.91 and 0.93 | 75,259 (90%) | heap | no iteration of the analytical placer in 45 minutes | stopped |

Every run of four tiles turned after four to five iterations, near 53,000
overused wires on 2572d90 and near 65,000 on c719175, which adds the kept
timebase copies, the readout registers and the table decode. Whether that
difference comes from the netlist or from the placement was not checked.
The wide-LUT
copy followed the narrow one within 2%. A copy without the four source
generators (their outputs driven from the register write data, so that
the tiles keep their source logic) is at 79% and levelled off near 34,000,
so even that density does not route. The heap placer does not get
through its first analytical iteration at this density, and with 68% it
left more wires overused than the static placer.

The router's heat map of the 2572d90 run without timing weights (iteration
6) charges the overuse to nets as follows: lane add loops 8%, solver_core
8% (line exchange 4%, access address and data 2%), readouts 7%, lane
inverse reads 6%, lane multipliers 5%, readout results broadcast in the
tile 5%, lane operand registers 5%, lane coefficient reads 4%, source
generators 4%, the two operand aligners 7% and the held write word and lane
write data 4%. At iteration 8 the general wires were 58% to 83% used (V02 83%, H02 82%,
H06 77%, H01 58%), and the overuse by position is spread over the whole die
rather than held in a few places.

## What follows

Four tiles at 86% to 87% do not route with either placement, nor at 79%
without the source generators, while three tiles at 68% route when the
placement ignores timing. The release flow now places with `--no-tmdriv`
(mk/top.mk), which is the setting that routed the three-tile copy. The
whole image has to carry less logic and wiring, by about a fifth of its
sites (from 86% to near 70%), before it can route. The largest remaining items
per tile are the six lanes (1,416 sites each without their v copy), the
three readouts (855 each) and 426 DPR16X4 of LUT RAM at six sites each
(2,556 sites). The placement picture of c719175, seed 1 without timing,
was later replaced by the floorplanned placement of `05-floorplan.md`,
which also found that the hard blocks, not only the density, spread the
lanes.

## Not run or not finished

No run of four tiles routed, so there is no routed Fmax, no hold check and
no bitstream of the real image. The two- and three-tile copies were routed
once each and are not part of the flow. Seeds 3 and 4 of c719175 were not
run. The wide-LUT copy was not kept.
