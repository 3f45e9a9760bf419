# Tile out of context

The tile is six lanes, three readout pipelines, the tile buses, the broadcast
registers, the switch unit and the register map. Timed alone, it spreads over
about a third of the device, so most of its worst paths are routing between
the lanes and the shared registers rather than logic.

## Runs

All runs use `--freq 120 --seed 1` after `synth_ecp5 -nowidelut`. Where the
heap run is missing it was stopped once the static run had found the limit.

| Run | Change | Heap | Static | Worst path |
|-----|--------|------|--------|------------|
| 5 | first tile on the one-bank datapath | 86.39 MHz | 74.25 MHz | serial switch compare, 10 LUT levels |
| 7 | switch decided from watch registers in one cycle | stopped | 77.10 MHz | readout R7 rounding into the switch watches, 13 ns |
| 8 | watches fed from a registered copy of the results, R7 lighter | stopped | 83.97 MHz | switch hit decode and bypass into the compare at cycle 86 |
| 9 | hit flags registered, R6 prepares the rounded significand, lane takes its own bank entry | stopped | 102.03 MHz | binary bus index into the 34-way B bus select |

Run 7 showed why the last readout stage had to be light:

    Info:   clk-to-q  0.40  0.40 Source g_pair[1].u_readout.r7_low_TRELLIS_FF_Q.Q
    Info:      setup  0.00 12.97 Source u_switch.anode_key[4]_TRELLIS_FF_Q.DI
    Info: Max frequency for clock 'clk': 77.10 MHz (FAIL at 120.00 MHz)

Run 9 had its worst path in the B bus select, with 8.7 ns of the 9.8 ns in
routing, and about 1,800 endpoints with negative slack, most of them within
1.3 ns:

    Info:   clk-to-q  0.40  0.40 Source b_select_TRELLIS_FF_Q.Q
    Info:    routing  2.29  6.61 Net b_select... (48,44) -> (33,33)
    Info:      setup  0.00  9.80 Source b_bus_TRELLIS_FF_Q.DI

## Not met

The tile does not yet reach 120 MHz. Only seed 1 was run. The tile inputs
from the core (cycle, run state, gate levels, sources, line values, register
access and probe selects) are ports here and are not timed.
