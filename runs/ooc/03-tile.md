# Tile out of context

The tile is six lanes, three readout pipelines, the tile buses, the broadcast
registers, the switch unit and the register map. Timed alone it spreads over a
third of the device, so most of its worst paths are routing between the lanes
and the shared registers rather than logic. The tile reaches 99 to 104 MHz,
which is 10% to 15% above the 90 MHz clock but short of the 120 MHz target.

## Runs

All runs use `--freq 120` after `synth_ecp5 -nowidelut`, seed 1 unless given.
A heap or static result marked stopped was ended once the other placer had
shown the limit.

| Run | Change | Heap | Static | Worst path |
|-----|--------|------|--------|------------|
| 5 | first tile on the one-bank datapath | 86.39 MHz | 74.25 MHz | serial switch compare, 10 LUT levels |
| 7 | switch decided from watch registers in one cycle | stopped | 77.10 MHz | readout R7 rounding into the switch watches |
| 8 | watches fed from registered results, lighter R7 | stopped | 83.97 MHz | switch hit decode before the compare |
| 9 | hit flags registered, R6 prepares the rounded significand, lane takes its own bank entry | stopped | 102.03 MHz | binary index into the 34-way B bus select |
| 10 | one-hot bus requests and selects | 100.67 MHz | 95.39 MHz | readout R2 common block and distances; switch bypass select |
| 11 | R1 prepares the term and early blocks, watches keep their own key | 90.10 MHz | 88.27 MHz | lane bank take decode; R1 binary Ih select |
| 12 | one-hot take and Ih selects prepared a cycle early | 103.39 MHz | 101.88 MHz | R8 remainder; R7 into a switch watch |
| 13 | remainder existence from R7 flags, order key from the readout, sticky ORs in R5, bank copy shifted in X2 | 100.06 MHz | 102.53 MHz | R1 remainder flag into the early block; R3 align and 68-bit sum |

Run 12 was also placed with the static placer on seeds 2 and 3, giving
102.04 MHz and 103.77 MHz. The worst paths of the four run 12 results lie in
four different places: the R8 remainder store, R7 into a switch watch, the R6
round decision and the one-cycle add loop of a lane.

    Info:   clk-to-q  0.40  0.40 Source g_lane[4].u_lane.u_loop.loop_value_TRELLIS_FF_Q.Q
    Info:      setup  0.00  9.64 Source g_lane[4].u_lane.u_loop.acc_mem.1.16$DPRAM_COMB1.WD
    Info: Max frequency for clock 'clk': 103.77 MHz (FAIL at 120.00 MHz)

Run 13 removed those four paths and gave 104.08 MHz on static seed 3. Its
worst paths moved to readout stages R1 and R3, where 5.6 ns of 9.6 ns is
routing. Each round since run 9 has moved the limit to another path of about
the same length, so the next step is a floorplan or a deeper readout rather
than more single fixes.

After run 13 the switch unit was replaced by the one-comparator scan of the
area study (runs/area/record.md), which reads v and i in cycles 73 to 84.
`make ooc-solver` on that tree gave 103.64 MHz (heap) and 99.16 MHz
(static) and placed at 28,572 TRELLIS_COMB. The watch registers of runs 7 to 13 also had a
fault: a ground terminal, or one never written, kept the value of the node it
watched before the switch table was rewritten, when RUN was set again without
CLEAR.

Run 9 showed how much of a path is routing here, 8.7 ns of 9.8 ns on the B bus:

    Info:   clk-to-q  0.40  0.40 Source b_select_TRELLIS_FF_Q.Q
    Info:    routing  2.29  6.61 Net b_select... (48,44) -> (33,33)
    Info:      setup  0.00  9.80 Source b_bus_TRELLIS_FF_Q.DI

Run 11 was slower than run 10 although its changes only shortened paths. The
spread between placers and seeds is about 15%, so a single run does not rank
two versions closer than that.

## Size

Run 13 placed at 30,174 TRELLIS_COMB (36% of the device), 13,892 TRELLIS_FF,
30 DP16KD and 24 MULT18X18D. The following table gives the units of the
present tree synthesized alone, with the scan switch unit, and LUT
equivalents counted as LUT4 + 2 CCU2C + 6 DPR16X4.

| Unit | LUT4 | CCU2C | DPR16X4 | FF | DP16KD | MULT18X18D | LUT equivalents |
|------|------|-------|---------|----|--------|------------|-----------------|
| fp_mul | 187 | 67 | 0 | 285 | 0 | 4 | 321 |
| term_align | 295 | 0 | 0 | 123 | 0 | 0 | 295 |
| acc_loop | 874 | 36 | 34 | 460 | 0 | 0 | 1,150 |
| lane, with the three above | 1,980 | 109 | 34 | 1,281 | 5 | 4 | 2,402 |
| readout, one per lane pair | 2,420 | 115 | 20 | 771 | 0 | 0 | 2,770 |
| switch_unit, scan | 698 | 16 | 24 | 409 | 0 | 0 | 874 |
| tile | 23,988 | 1,067 | 336 | 13,279 | 30 | 24 | 28,138 |

Six lanes take about 14,400, three readouts 8,300, the switch unit 900 and
the buses, probe copies, broadcast registers and register map the remaining
4,500. The watch switch unit of run 13 took 2,483. The plan's bottom-up figure
was about 11,000 per tile. Four tiles (about 113,000) do not fit the
LFE5U-85F beside the 15,000 of the other units.

## Not met

The tile misses 120 MHz by about 15%. Only runs 12 and 13 were placed on more
than one seed. The tile inputs from the core (cycle, run state, gate levels, sources,
line values, register access and probe selects) are ports here and are not
timed, and the core with its four tiles was not placed.
