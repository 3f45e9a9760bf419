# qarshi-emt

FPGA image of a four-tile real-time power-electronics network simulator on a
Lattice LFE5U-85F, speed grade 8, CABGA554. Each tile solves a subsystem of up
to 12 nodes, 24 companion elements (26 in the later release) and 64 stored
switch states in every 1 us step, 90 cycles of a 90 MHz clock, with values in
binary32. Around the tiles sit the source generators, gate capture with
6.7 ns timestamps, the DAC mapper for 16 analog outputs, the gigabit host
port, SDRAM capture and the flash update with its watchdog.

The specification is in `doc/` as a numbered datasheet, starting at
`doc/index.rst`. The host compiler and the double-precision reference are in
`host/qemt`, the bit-exact model in `model/`, the RTL in `rtl/`, the
testbenches in `tb/` and `tests/`, and the records of the runs that decided
something in `runs/`.

## Test command

    make test

`.ci/run` installs what the tests need (Debian packages, pytest and docutils
in a virtual environment under `build/`) and runs this command. It lints the
RTL, runs the unit tests of every area, the self-checking top-level
testbench against the bit-exact model, the host port testbench, synthesizes
the whole image, packs it for the device, checks the constraints and flow
options, and plants the faults of `tests/faults/table.tsv`.

Full-size runs are outside CI:

    make full

This runs the Murphi models (Debian package `rumur`), the 100 ms reference
comparisons, the full-length testbench runs, the latency sweep, the
four-state run, coverage and place and route on four seeds. `make
pnr-periphery` places and routes the image with the solver stand-in of
`syn/standin`.

## Status

The figures below come from commit f71780f and the runs named with them.

| Target | Figure | Run | Met |
|---|---|---|---|
| Model within 0.1% of full scale of the double-precision solution, 100 ms, lockstep | worst 6.62 x 10^-4 (main image, boost switch node) | `make full-host`, `runs/reference/` | yes |
| Same, free-running | 40 of 52 signals of the main image miss | `runs/reference/results.md` | no, reported |
| RTL matches the bit-exact model on every step | 600,000 trace lines of each of four circuits over 100,000 steps | `make full-tb`, `runs/tb/full.md` | yes |
| Every step in 90 cycles, switches toggling every step, chattering diode | exactly 90 cycles, 24 and 26 elements | `make test-tb` (top-fill24, top-fill26) | yes |
| Gate edge to DAC pins within 2.5 us, filter at 16 ticks | worst 2,307.6 ns pin to pin, 2,333 ns with the assumed 25 ns DAC delay | `make latency-tb`, `runs/tb/latency.txt` | yes |
| Line coverage of `rtl/` by the testbench | 92.7% | `make coverage-tb` | yes |
| No unknown control output after reset (Icarus) | none seen | `make fourstate-tb` | yes |
| Host link protocol model-checked | 2 models pass, 8 planted faults rejected | `make model`, `runs/model_check/` | yes |
| Host port out of context at 125 MHz plus a third | 175.0 to 182.1 MHz, 4 seeds | `runs/ooc/host_port.md` | yes |
| Solver tile out of context at 120 MHz | 102.0 MHz best (run 9) | `runs/ooc/03-tile.md` | no |
| Whole image fits the LFE5U-85F | 164% of TRELLIS_COMB after packing | `make fit-top` | no |
| Periphery and pins placed and routed with every clock met (solver stand-in) | solver 104.7, gate 181.0, host 158.6, rx 175.3, DAC 172.4 MHz | `make pnr-periphery`, `runs/pnr/` | yes, stand-in |
| Full image placed and routed on four seeds | not run, the image does not fit | | no |

## Known issues

1. The image does not fit the device. One tile places at about 30,000
   TRELLIS_COMB out of context, and the packed image uses 164% of the
   83,640 of the LFE5U-85F. The readout pipelines (about 2,800 each, three
   per tile), the switch unit (about 2,500) and the lanes (about 2,300 each)
   dominate (review row D1). `fit-top` is a listed miss in CI for this
   reason, and no place and route of the full image has been run.
2. The solver tile reaches 102 MHz out of context against the 120 MHz target
   that leaves a third for the full device. The solver domain is met only
   with the stand-in.
3. The requirements' resource figures (47,200 LUTs, 112 RAMs, 100
   multipliers for the shipping image) are not met, and the 8,000-LUT field
   upgrade cannot be placed until the tiles shrink.
4. SDRAM capture and trigger, the capture and edge-event streams of the host
   link, and the flash update with its watchdog are specified
   (sections 12, 7 and 13) but not built. Their outputs are held at safe
   idle levels. The encoder outputs are reserved for the machine models.
5. The part-step correction that would use the gate edge ticks is not
   defined (review row S3). The ticks cross to the solver with the levels.
6. A diode bridge whose DC side is grounded only through blocking diodes
   diverges in binary32 (review row D8). The test circuit has common-mode
   capacitors, and such a circuit is not refused by the compiler yet.
7. Free-running, the main image misses 0.1% on 40 of 52 signals, because a
   diode switches one step later than in the iterated double-precision
   reference. Lockstep meets the bar.
8. The host port runs at 1000 Mb/s only.
9. The Murphi models leave out clk_rx, the receive FIFO, header checks,
   resets and ARP (section 7.11), which the RTL cases cover instead.
