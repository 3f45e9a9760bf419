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
options, and plants the faults of `tests/faults/table.tsv`. A check that is
known to fail stays in the run as a listed miss (`CI_KNOWN_MISSES` in
`mk/ci.mk`, each one in the known issues below). It is printed as FAIL and
counted in the closing line, and the run fails if any other check fails or if
a listed miss starts to pass. At present `fit-top` is the one listed miss.

Full-size runs are outside CI:

    make full

This runs the Murphi models (Debian package `rumur`), the 100 ms reference
comparisons, the full-length testbench runs, the latency sweep, the
four-state run, coverage and place and route on four seeds. `make
pnr-periphery` places and routes the image with the solver stand-in of
`syn/standin`.

## Status

Each figure names the run that made it and the commit of its sources.

| Target | Figure | Run and commit | Met |
|---|---|---|---|
| Model within 0.1% of full scale of the double-precision solution over 100 ms, lockstep, the main image of the three test circuits and three directed circuits | worst 6.62 x 10^-4 (boost switch node of the main image) | `make full-host`, `runs/reference/results.md`, 0fdd85a | yes |
| Same, free-running | 40 of 52 signals of the main image miss | same run | no, reported |
| Slow capacitor of the rounding-loss case | falls 5.8475 V in the model, 5.8476 V in the reference | same run | yes |
| RTL matches the bit-exact model on every step | every trace line of 100,000 steps of each of four circuits | `make full-tb`, `runs/tb/full.md`, sources of 30ea999 | yes |
| Every step in 90 cycles with all switches toggling and a chattering diode | exactly 90 cycles at 24 and 26 elements | `make test-tb` (top-fill24, top-fill26), 04477d2 | yes |
| Gate edge to DAC pins within 2.5 us, filter at 16 ticks | worst 2,307.6 ns at the pins, 2,333 ns with the assumed 25 ns DAC delay | `make latency-tb`, `runs/tb/latency.txt`, sources of 30ea999 | yes |
| Line coverage of `rtl/` | 92.9%, bar 90% | `make coverage-tb`, `runs/tb/coverage.md`, b1a21f1 | yes |
| No unknown control output after reset (Icarus) | none | `make fourstate-tb`, sources of 30ea999 | yes |
| Host link protocol model-checked | 2 models pass, 8 planted faults rejected | `make model`, `runs/model_check/record.md`, dae84b1 | yes |
| Host port alone at 125 MHz plus a third | 175.0 to 182.1 MHz on 4 seeds | `runs/ooc/host_port.md`, dae84b1 | yes |
| Solver tile alone at 120 MHz | 104.1 MHz at best (run 13, seed 3), 99.2 to 103.6 MHz on the committed tile | `runs/ooc/03-tile.md`, 04477d2 | no |
| Periphery, crossings and pins routed with every clock met (solver stand-in) | solver 98.3, gate 182.0, host 135.5, receive 167.8, DAC 180.2 MHz, no hold violation | `make pnr-periphery`, `runs/pnr/01-periphery.md`, b1a21f1 | yes, stand-in |
| Whole image fits the LFE5U-85F | 138,654 of 83,640 TRELLIS_COMB (165%) | `make fit-top`, `runs/synth/01-full-image.md`, 30ea999 | no |
| Whole image routed on the committed seed and three others | not run | | no |
| Bitstream packs | not run, no routed image | | no |

## Known issues

1. The image does not fit the device. The packed image needs 165% of the
   LUT sites of the LFE5U-85F, and one tile alone places at about 30,000.
   The three readout pipelines of a tile (about 2,700 each), the six lanes
   (about 2,300 each) and the tile buses dominate, and an area study found
   no implementation change that brings a tile near the 12,000 it would
   need. The 66-bit accumulator of section 1 has to change, which is review
   row D1. `fit-top` is a listed miss of CI for this reason.
2. Because of 1, the full image has not been placed and routed, no seed
   meets or misses the clocks with the real tiles, and no bitstream has been
   packed.
3. The solver tile reaches 99 to 104 MHz alone against the 120 MHz target that
   leaves a third for the full device.
4. The requirements' resource figures (47,200 LUTs, 112 RAMs and 100
   multipliers for the shipping image, 55,200 LUTs with the upgrade) are not
   met, and the 8,000-LUT upgrade has no room.
5. SDRAM capture and trigger, the capture and edge-event streams of the host
   link, and the flash update with its watchdog are specified (sections 12,
   7 and 13) but not built, so the update engine proofs against a flash
   model have not been run. Their outputs are held at safe idle levels. The
   encoder outputs are reserved for the machine models.
6. The part-step correction that would use the gate edge ticks is not
   defined (review row S3), so switching is placed only to the step.
7. A diode bridge whose DC side is grounded only through blocking diodes
   diverges in binary32 (review row D8). The test circuit has common-mode
   capacitors, and the compiler does not refuse such a circuit yet.
8. Free-running, the main image misses 0.1% of full scale on 40 of 52
   signals, because a diode switches one step later than in the iterated
   double-precision reference. Lockstep meets the bar.
9. The host port runs at 1000 Mb/s only.
10. The Murphi models leave out clk_rx, the receive FIFO, header checks,
    resets and ARP (section 7.11), which the RTL cases cover instead.
11. Five RTL files have no coverage points in the merged coverage data and
    are not counted in the 92.9% (`runs/tb/coverage.md`).
12. The MAC and IP addresses of the host port are parameter defaults
    (02:00:00:00:00:01, 192.168.0.50) until the board fixes them.
13. Only seed 3 of the stand-in periphery run routed. Seed 1 did not finish
    routing within 3,100 s of router1.
