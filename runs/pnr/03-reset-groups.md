# Whole image, small reset groups and congestion

The image of `02-full-image.md` did not place: at 92% of the LUT sites the
static placer's strict legaliser and the heap placer's first iteration ran
without a result. Two changes brought the packed image to 74,761
TRELLIS_COMB (89%) and 198 DP16KD: the low 36 bits of every readout residual
moved into one DP16KD per readout, and each line-in bit became an AND-OR of
the three other tiles (commit 197c075). That netlist still did not place,
and the runs below found why.

All runs use `nextpnr-ecp5 --85k --package CABGA554 --speed 8` with the
committed constraints.

## Legaliser

With the heap placer and a placement timeout per cell, the legaliser gives
up and names the cell it could not place. On both netlists it was a
flip-flop, not a LUT:

    ERROR: Unable to find legal placement for cell 'u_solver_core.g_tile[1].u_tile.g_lane[1].u_lane.s2_a_TRELLIS_FF_Q_17' of type 'TRELLIS_FF' after 10187 attempts
    ERROR: Unable to find legal placement for cell 'u_solver_core.g_tile[1].u_tile.g_lane[0].u_lane.u_align_pass.a_sticky_from_TRELLIS_FF_Q_5' of type 'TRELLIS_FF' after 10001 attempts

The image had 1,778 control sets. 21,870 flip-flops used a sync reset (LSR),
most of them masks that yosys folds into the reset input, and 528 of the
LSR nets drove fewer than eight flip-flops. To test the cause, copies of the
89% netlist were placed with the LSR input tied to 0 for some flip-flops.
These copies are not the design and were not routed. They only show which
flip-flops block the legaliser.

| Run | Netlist | LSR nets cut | Flip-flops cut | Placement |
|---|---|---:|---:|---|
| static, seeds 1 to 3 | 197c075, 89% | none | none | strict legaliser over 25 min without result, stopped |
| heap, beta 0.93, timeout 10,000 | 197c075, 89% | none | none | error on a flip-flop (above) |
| static, seed 1 | copy, every LSR tied off | 864 | 21,870 | legalised in about 7 min |
| static, seed 1 | copy, nets below 128 users | 858 | 11,462 | legalised |
| static, seed 1 | copy, nets below 32 users | 662 | 3,619 | legalised |
| static, seed 1 | copy, nets below 8 users | 528 | 1,407 | legalised in about 5 min |

The fix is in synthesis. `syn/flow/synth_top.tcl` runs `dfflegalize
-minsrst 8` before the flip-flops are mapped, so a sync reset that drives
fewer than eight flip-flops becomes logic. Measured on one tile out of
context, packed:

| Sync resets kept from | Tile TRELLIS_COMB |
|---|---:|
| 1 user (before) | 15,608 |
| 8 users | 15,741 |
| 16 users | 15,819 |
| 32 users | 16,172 |
| 128 users | 18,366 |
| never | 18,527 |

Larger groups are masks of 32 to 70 bits whose reset input costs nothing,
and turning them into logic would cost up to 2,900 sites per tile.

## Congestion

To see whether a placed image routes, the same flow placed a copy with
three tiles (59,972 TRELLIS_COMB, 71%). It legalised, but neither router
finished:

| Router | State when stopped |
|---|---|
| router1 | 102,000 iterations in 2,082 s, 214,350 of 278,804 arcs left |
| router2 | overused wires fell from 92,175 to 11,903 in 12 iterations, then rose to 14,017 by iteration 18 |

The placer's estimate for clk_solver in that copy was 57.9 MHz against 90
MHz. The three-tile copy is a measurement only. Its result says that the
tiles' wiring, and not only their LUT count, stands between this netlist
and a routed image.

## Placed image

With small reset groups turned into logic (commit ff10525) the image packs
at 75,259 TRELLIS_COMB (90%), 55,954 flip-flops, 198 DP16KD and 100
MULT18X18D, and the static placer legalised it on seeds 1, 3 and 4 in
about 20 minutes each. Seed 2 spent over an hour in its strict legaliser
and then legalised as well. The placement picture of seed 1 was replaced by that of
`04-routing-density.md`, drawn the same way, with the four tiles in
shades of red, the source generators in purple, the host port in blue, gate
capture in green and the DAC path in orange.

The placer's own estimate after placement, before any routing, is far from
every fast clock:

| Clock | Target MHz | Seed 1 | Seed 3 | Seed 4 |
|---|---:|---:|---:|---:|
| clk_solver | 90 | 48.8 | 40.7 | 43.9 |
| clk_gate | 150 | 54.5 | 76.8 | 49.5 |
| clk_host | 125 | 59.7 | 77.5 | 84.1 |
| clk_rx | 125 | 103.4 | 89.9 | 133.6 |
| clk_dac | 50 | 131.1 | 91.1 | 100.8 |

    Info: Max frequency for clock              '$glbnet$clk_solver': 48.79 MHz (FAIL at 90.00 MHz)
    Info: SA placement time 1182.01s

## Routing

Router2 ran on seeds 2 to 4 from placement and on the placement of seed 1
in two routing-only runs, one with the default weights and a congestion
heat map and one with `--router2-alt-weights`. None of them came near a
legal routing. The overused wires of the first iterations were:

| Run | 1 | 2 | 3 | 4 | 5 | 6 | 7 | 9 |
|---|---:|---:|---:|---:|---:|---:|---:|---:|
| seed 3 | 141,856 | 110,150 | 96,200 | 94,614 | 98,520 | 104,300 | 111,688 | |
| seed 1, default weights | 147,326 | 114,196 | 101,688 | 100,198 | 105,083 | 112,154 | | |
| seed 1, alternative weights | 99,213 | 102,207 | 101,265 | 101,132 | 100,217 | 99,587 | 99,338 | 99,164 |

Seeds 2 and 4 followed the same course, with 101,927 overused wires at
iteration 3 and 110,079 at iteration 6. The three-tile copy fell to about
12,000 before it turned, so four tiles
leave about eight times as many wires overused. The heat map of iteration
2 charges the overuse to nets as follows: lane logic 47%, other tile logic
9%, readouts 8%, source generators 7%, line exchange 4%, tile-wide v
registers 3%, and the host port, register bus, probe and DAC paths a few
percent each. Within the lanes and readouts the one-hot select of the v operand is the
largest single share (9%), ahead of the inverse block RAM outputs (6%) and
the add loop sum (4%). By position the overuse is spread over the middle
third of the die.

A copy synthesized with wide LUTs (no `-nowidelut`) packs at 74,799
TRELLIS_COMB (89%) with 3,702 PFUMX and legalised on seed 1. Its overuse
fell to 88,172 wires at iteration 4 and rose to 95,452 by iteration 6. It
was not kept, because it changes the mapping of every unit and did not
remove the congestion.

## Not run or not finished

No run routed, so there is no routed Fmax, no hold check, no crossing check
on the routed delays and no bitstream for the real tiles. The routing runs
were stopped after the iterations in the table. Only the static placer was used for
the placed image, and the heap placer was not tried with the reset-group
change.
