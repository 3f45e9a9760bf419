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
a listed miss starts to pass. At present the list is empty.

Full-size runs are outside CI:

    make full

This runs the Murphi models (Debian package `rumur`), the 100 ms reference
comparisons, the full-length testbench runs, the latency sweep, the
four-state run, coverage, the smoke case on the synthesized netlist and
place and route on four seeds, which run side by side under `make -j4
full`. `make pnr-periphery` places and routes the image with the solver
stand-in of `syn/standin`.

## Status

Each figure names the run that made it and the commit of its sources. The
shared bank read port of ddbfbe3 changed the lane and readout RTL. The
full-length, latency and coverage runs were repeated on a685afb, and the
four-state run on 7ef0cfd, which only changes the readout's address port from
an unpacked to a packed array so that Icarus elaborates it. The netlist
smoke case and the tile out of context were not rerun after 744ef63.

| Target | Figure | Run and commit | Met |
|---|---|---|---|
| Model within 0.1% of full scale of the double-precision solution over 100 ms, lockstep, the main image of the three test circuits and three directed circuits | worst 5.84 x 10^-4 (boost output capacitor current of the main image) | `make full-host`, `runs/reference/results.md`, 908dee8 | yes |
| Same, free-running | 40 of 52 signals of the main image miss | same run | no, reported |
| Slow capacitor of the rounding-loss case | falls 5.7106 V in the model, 5.8476 V in the reference (1.7 x 10^-4 of full scale) | same run | yes, with a bias listed under known issues |
| RTL matches the bit-exact model on every step | every trace line of 100,000 steps of each of four circuits | `make full-tb`, `runs/tb/full.md`, a685afb | yes |
| Every step in 90 cycles with all switches toggling and a chattering diode | exactly 90 cycles at 24 and 26 elements | `make test-tb` (top-fill24, top-fill26), de25403 | yes |
| Gate edge to DAC pins within 2.5 us, filter at 16 ticks | worst 2,313.0 ns at the pins, 2,338 ns with the assumed 25 ns DAC delay | `make latency-tb`, `runs/tb/latency.txt`, a685afb | yes |
| Line coverage of `rtl/` | 93.0%, bar 90% | `make coverage-tb`, `runs/tb/coverage.md`, a685afb | yes |
| No unknown control output after reset (Icarus) | none | `make fourstate-tb`, 7ef0cfd | yes |
| Testbench smoke case passes on the synthesized netlist | 400 steps of the small case through the pins alone, every DAC line equal to the model; a flipped trace bit and an inverted LUT both caught | `make netlist-tb`, `runs/tb/netlist.md`, 744ef63 | yes, before place and route |
| Host link protocol model-checked | 2 models pass, 8 planted faults rejected | `make model`, `runs/model_check/record.md`, dae84b1 | yes |
| Host port alone at 125 MHz plus a third | 175.0 to 182.1 MHz on 4 seeds | `runs/ooc/host_port.md`, dae84b1 | yes |
| Solver tile alone at 120 MHz | static placer 121.3, 131.9, 131.9 and 127.0 MHz on seeds 1 to 4, heap placer 131.4 MHz on seed 1, 15,135 TRELLIS_COMB | `make ooc-solver` and seeds 2 to 4, `runs/ooc/06-v-copies-and-readout.md`, c719175 | yes |
| Whole image fits the LFE5U-85F | 71,993 of 83,640 TRELLIS_COMB (86%), 150 of 208 DP16KD | nextpnr packing, `runs/pnr/06-bank-read-port.md`, ddbfbe3 | yes, without SDRAM capture and flash update |
| Whole image placed and routed on the committed seed and three others | placed with the floorplan of `doc/floorplan.rst` and without timing weights; with one bank read port per lane router2 fell to 13,570 overused wires (seed 1) and 14,397 (seed 2) and then rose, and to 6,997 with the alternative weights (seed 1, iteration 151, not in the release flow) | `runs/pnr/06-bank-read-port.md`, ddbfbe3; `runs/pnr/05-floorplan.md`, 744ef63 | no |
| Bitstream packs | not run, no routed image | | no |
| Periphery, crossings and pins routed with every clock met (solver stand-in) | solver 113.3, gate 168.0, host 140.9, receive 176.5, DAC 217.3 MHz, no hold violation, 14 crossing bounds held | `make pnr-periphery`, `runs/pnr/01-periphery.md`, 016c5a1 | yes, stand-in, seed 1 only |

## Known issues

1. The solver tiles are twice the requirements' figure: a tile packs at
   15,135 LUT sites out of context against 7,500, mostly in the six lanes,
   their v copies and the three readouts. The image packs at 86% of the LUT
   sites and 198 of 208 DP16KD without SDRAM capture and the flash update,
   so those two units (about 4,500 LUTs and 8 RAMs by the requirements'
   figures) would take it to about 92%, and the 8,000-LUT upgrade does not
   fit. The requirements' totals (47,200 LUTs, 112 RAMs and 100 multipliers
   for the shipping image) are not met. The tile alone now meets 120 MHz on
   every seed (`runs/ooc/06-v-copies-and-readout.md`).
2. The whole image is placed but not routed. With placement that ignores
   timing (the release setting), router2 stalled near 65,000 overused wires
   on two seeds. The floorplan of section 17, fewer data pins on the
   inverse block RAMs and table writes registered per lane pair brought
   that to 24,000 (`runs/pnr/05-floorplan.md`), and one shared bank read
   port per lane, which removes the readout's block RAM copy of every bank
   (48 DP16KD), to 13,600 with the default router2 weights and 7,000 with
   the alternative weights (`runs/pnr/06-bank-read-port.md`). The overuse
   now gathers at the bottom of the device, where lane pair 2, the source
   generators and the periphery meet, while the top rows are nearly
   empty. Copies of the image with two tiles (49%) and three tiles (68%,
   placed without timing) route, so the image must still lose sites or
   spread more evenly before it routes. Five attempts have now missed: the
   first placement at 92%, the timing-driven placement at 90%, the runs at
   86% (`runs/pnr/04-routing-density.md`), the floorplanned runs and the
   runs with the shared read port. No clock has a routed Fmax on the real
   tiles, no hold check was made and no bitstream exists. The routed copies
   were far from timing (clk_solver 40.9 to 60.9 MHz). The periphery with
   the solver stand-in routes with every clock met
   (`runs/pnr/01-periphery.md`). The testbench smoke case has run on the
   synthesized netlist only, without delays, because no routed netlist
   exists (`runs/tb/netlist.md`).
3. SDRAM capture and trigger, the capture and edge-event streams of the host
   link, and the flash update with its watchdog are specified (sections 12,
   7 and 13) but not built, so the update engine proofs against a flash
   model have not been run. Their outputs are held at safe idle levels. The
   encoder outputs are reserved for the machine models.
4. The part-step correction that would use the gate edge ticks is not
   defined (review row S3), so switching is placed only to the step.
5. A diode bridge whose DC side is grounded only through blocking diodes
   diverges in binary32 (review row D8). The test circuit has common-mode
   capacitors, and the compiler does not refuse such a circuit yet.
6. Free-running, the main image misses 0.1% of full scale on 40 of 52
   signals, because a diode switches one step later than in the iterated
   double-precision reference. Lockstep meets the bar.
7. The accumulator frames come from the full scales that each tile declares
   (section 1.6). A circuit whose values exceed them loses the frame's
   headroom without a flag, and only a term that leaves its frame, a sum out
   of range or a saturated readout sets the overflow bit.
8. A small term in a frame sized for a large one rounds the same way in
   every step. The slow capacitor of the rounding-loss case falls 5.7106 V
   in the model against 5.8476 V in the reference, 2.3% of the fall and
   1.7 x 10^-4 of full scale, which is inside the bar but is a bias that the
   floating accumulator did not have (5.8475 V).
9. A planted fault that no CI testbench case catches: dropping bus A
   indices 9, 19 or 29 in the tile (no case puts a pass term of slot 4 of an
   odd lane on bus A). The equivalence harness of the source generator for
   writes made while running is not in CI, and the unit testbench covers
   only writes made while stopped.
10. The host port runs at 1000 Mb/s only. The unit tests of the floorplan
    script (`tests/ci/test_floorplan.py`) still build their netlist with
    seven block RAMs per lane (198 in the image), the lane before the shared
    bank read port, so their full-image counts no longer describe the image.
    The `floorplan-top` target checks the real netlist (148 block RAMs fixed).
    Two expectations of `tests/host/test_template.py` (no term at 43+2j for a
    slot whose terminal a is at ground, no term for a zero K entry) predate
    the read-port duties of doc/tile.rst section 2.5. They pass only because
    its small circuit has neither case.
11. The Murphi models leave out clk_rx, the receive FIFO, header checks,
    resets and ARP (section 7.11), which the RTL cases cover instead.
12. Five RTL files have no coverage points in the merged coverage data and
    are not counted in the coverage figure (`runs/tb/coverage.md`).
13. The MAC and IP addresses of the host port are parameter defaults
    (02:00:00:00:00:01, 192.168.0.50) until the board fixes them.
