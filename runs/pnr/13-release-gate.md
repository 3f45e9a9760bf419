# Release gate on the image with the drain, v(n) probe copy and crossing fixes

## Runs

The netlist of 855d45f (`make synth-top`, 40,475 LUT4, 39,146 TRELLIS_FF,
179 DP16KD, 140 MULT18X18D) holds the solver drain and pending CLEAR, the
refusals of SLOT_READ, PARTSTEP and LINE_CFG while running, the held v rows
of the probe copy, the cleared COMMIT window and the synchronized watchdog
expiry and domain resets. `make -j4 full-top` placed and routed it on seeds
1 to 4 with the committed settings (`--placer static --no-tmdriv --router
router2 --router2-alt-weights`, floorplan of `floorplan-top`, no allow-fail
option) and judged every seed with `syn/flow/judge_seeds.py`. Each seed
routed in 388 to 603 router2 iterations (565 to 660 s of router2), and
nextpnr exited with status 1 on each, after its timing errors.

    full-top: 0 of 4 seeds met, committed seed 1 not met

## Timing

Achieved clock rates in MHz from the judge's table:

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---:|---:|---:|---:|---:|
| clk_solver | 90.0 | 50.7 | 48.0 | 51.9 | 52.3 |
| clk_gate | 150.0 | 74.7 | 71.7 | 68.3 | 67.3 |
| clk_host | 125.0 | 83.2 | 88.5 | 83.1 | 86.9 |
| clk_rx | 125.0 | 109.5 | 108.7 | 116.0 | 108.5 |
| clk_sdram | 100.0 | 90.9 | 91.5 | 83.0 | 94.1 |
| clk_dac | 50.0 | 71.7 | 65.6 | 58.0 | 68.8 |
| clk_watchdog | 2.8 | 194.6 | 197.8 | 174.3 | 202.2 |
| Hold violations | 0 | 0 | 0 | 0 | 0 |

No log holds a hold violation line. nextpnr writes those lines only when it
finds a violation, and the judge fails the log of a real run with hold
violations (`tests/cases/checks/seeds/hold.pnr.log`, `tests/ci`).

Crossing bounds missed (nextpnr's worst path of each pair against the
smallest bound of doc/clocks.rst):

| Seed | Crossing | Delay (ns) | Bound (ns) |
|---:|---|---:|---:|
| 1 | clk_gate to clk_solver | 6.06 | 5.0 |
| 2 | clk_gate to clk_solver | 5.89 | 5.0 |
| 2 | clk_host to clk_sdram | 8.33 | 8.0 |
| 2 | clk_solver to clk_dac | 5.10 | 5.0 |
| 2 | clk_solver to clk_gate | 5.45 | 5.0 |
| 3 | clk_gate to clk_solver | 6.91 | 5.0 |
| 4 | clk_gate to clk_solver | 8.26 | 5.0 |
| 4 | clk_solver to clk_dac | 5.52 | 5.0 |
| 4 | clk_solver to clk_gate | 6.04 | 5.0 |

## Worst paths of seed 1

    clk_solver  19.74 ns  g_timebase[3].cycle_copy -> probe_copy_value   probe_sel[7] 5.11 ns, cycle[0] 5.02 ns
    clk_gate    13.39 ns  u_gate.scan -> u_events.memory                 u_events.push 5.75 ns
    clk_host    12.01 ns  u_parse.position -> u_parse.word_index         u_parse.lane CE 5.51 ns
    clk_sdram   11.00 ns  sdram_ba CE logic -> u_record_fifo.memory      u_record_fifo.pop 4.57 ns
    clk_rx       9.13 ns  u_rx_fifo push logic -> u_rx_fifo.memory       u_rx_fifo.push 4.50 ns

The causes are those of `12-wide-tile-routes.md`: the unregistered probe
select of solver_core crosses the die, and the enables of the gate event
FIFO, the host parser lanes, the record FIFO and the receive FIFO drive
cells far from their source. Without timing weights the placer does not
pull the crossing paths together either, which the timing-weighted routes
of `12-wide-tile-routes.md` did (every crossing bound held there).

## Before and after

| Run | Netlist | Placement | clk_solver | clk_gate | clk_host | Hold | Crossings |
|---|---|---|---:|---:|---:|---|---|
| g_s4 (`12-wide-tile-routes.md`) | c92bdf5 | timing weights, seed 4 | 61.4 | 77.4 | 87.3 | not checked | held |
| measurement, seed 1 | a16e087 | no timing weights | 46.9 | 62.9 | 79.9 | 0 | clk_solver to clk_dac 5.13 ns |
| full-top seed 1 | 855d45f | no timing weights | 50.7 | 74.7 | 83.2 | 0 | clk_gate to clk_solver 6.06 ns |

## Failed and unfinished runs

A timing-weighted seed 4 of the a16e087 netlist stood at 289 overused wires
after 655 router2 iterations and was stopped. Timing-weighted seeds 1 to 4
of the 855d45f netlist were started beside full-top as measurements; they
need about 2,000 iterations, as in `12-wide-tile-routes.md`.

## Not checked

No routed image was simulated with delays. The bitstream of seed 1 packs
(1.66 MB with `ecppack --compress`, by hand, because full-top stops at the
judge). `full-image-placement.png` shows the placement of full-top seed 1.
