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
RTL, runs the unit tests of every area, the wide-lane tile against the
present one in the bit-exact model and its compiled images against the
rules of chapter 18, the self-checking top-level
testbench against the bit-exact model, the host port testbench and the
stream smoke test, synthesizes the whole image, packs it for the device,
checks the constraints and flow options, checks that every synchronizer
input leaves a flop, plants the faults of
`tests/faults/table.tsv`, proves the two forms of the operand aligner equal
with SymbiYosys, checks the multiplier cell model against the simulation
form of `dsp_mult`, runs the directed sequences of the SDRAM model under
Icarus and Verilator and the capture unit testbench. A check that is
known to fail stays in the run as a listed miss (`CI_KNOWN_MISSES` in
`mk/ci.mk`, each one in the known issues below). It is printed as FAIL and
counted in the closing line, and the run fails if any other check fails or if
a listed miss starts to pass. At present the list is empty.

Full-size runs are outside CI:

    make full

This runs the Murphi models (Debian package `rumur`), the 100 ms reference
comparisons, the full-length comparison of the wide-lane tile, the
full-length testbench runs, the latency sweep, the
four-state run, coverage, the smoke case on the synthesized netlist,
place and route on four seeds, the full-length capture runs
(`make full-capture`) and the capture runs through the pins of the whole
image (`make full-tb-capture`), which run side by side under `make -j4 full`.
`make pnr-periphery` places and routes the image with the solver stand-in
of `syn/standin`. `make route-top` places and routes the whole
image once with the release settings but lets failing clocks pass, and
writes its report, placement picture and bitstream under `build/top/route`
as a measurement, not a release.

## Status

Each figure names the run that made it and the commit of its sources.
The image now uses the wide-lane tile of doc/tile_wide.rst (chapter 18) in
place of the six-lane tile of chapter 2. The rows of the six-lane tile
(full-length runs, netlist smoke case, out-of-context tile, formal and
multiplier runs on 57c2c62 and 61eaba9) are kept as its record, and the
rows of the wide tile name their own runs. On 855d45f, which holds the
solver drain, the v(n) probe copy and the crossing mends, `make test`
(29 targets, every top-level case), `latency-tb`, `fourstate-tb` and
`full-top` were run (`runs/pnr/13-release-gate.md`); `coverage-tb`,
`full-wide` and `full-solver-wide` were run on earlier commits of the wide
tile, and `full-tb` and `netlist-tb` were not (known issue 20). The commit
of this README's last figures is the one that added
`runs/pnr/13-release-gate.md`.

| Target | Figure | Run and commit | Met |
|---|---|---|---|
| Model within 0.1% of full scale of the double-precision solution over 100 ms, lockstep, the main image of the three test circuits and three directed circuits | worst 5.84 x 10^-4 (boost output capacitor current of the main image) | `make full-host`, `runs/reference/results.md`, 908dee8 | yes |
| Same, free-running | 40 of 52 signals of the main image miss | same run | no, reported |
| Events behind the free-running misses | per 100,000 steps of the main image: tile 0 102 single-step events, tile 2 97 steps, tile 3 2,791 steps of boost diode chatter; probes 1.8 to 2.3% of full scale | `python3 -m qemt.events`, `runs/reference/free-running.md`, 0e8c6b1 | found, not fixed (known issue 6) |
| Part-step correction against a 10 ns solution (double-precision reference) | on-times 25.1 and 25.9 us: 12.783 V against 12.779 V (0 V without); boost stage 25.34 V against 25.08 V; 0.9 us pulse 0.1397 A against 0.1390 A | `make partstep`, `runs/reference/part-step.md`, 0a5c97a | in the reference only (known issue 4) |
| Tile organisations measured against the budget of 8,400 LUT sites and 34 multipliers | present 14,278; A about 12,292; C about 10,922; aligned values about 15,450; D about 7,970, 32 MULT18X18D, 40 DP16KD, bit-identical to the model on 10 cases over 100,000 steps | `make study-model`, `make study-ooc`, `runs/area/candidates.md`, f20a7af | D chosen and built as the wide-lane tile, which packs above its estimate (known issue 1) |
| Slow capacitor of the rounding-loss case | falls 5.7106 V in the model, 5.8476 V in the reference (1.7 x 10^-4 of full scale) | same run | yes, with a bias listed under known issues |
| RTL matches the bit-exact model on every step | wide tile: every trace line of the CI cases (main 300 steps, fill24 and fill26 100, small, selfline and partnerkind 200, latecurrent 100), stops with CLEAR swept over the last step and the drain, every capture word against the model's value of its step; six-lane tile: every trace line of 100,000 steps of each of four circuits | `make test-tb` (52 passed), 855d45f; `make full-tb`, `runs/tb/full.md`, 57c2c62 | yes, full length not repeated with the wide tile |
| Every step in 90 cycles with all switches toggling and a chattering diode | exactly 90 cycles at 24 and 26 elements, wide tile | `make test-tb` (top-fill24, top-fill26), 8ef89fb | yes |
| Gate edge to DAC pins within 2.5 us, filter at 16 ticks | wide tile, DAC channel 15 (last write of the frame), edge swept in 1 ns steps: worst 2,371.0 ns at the pins at 24 and 26 elements, 2,396 ns with the assumed 25 ns DAC delay | `make latency-tb`, `runs/tb/latency.txt`, 855d45f | yes |
| Line coverage of `rtl/` | wide tile and every unit: 82.9%, bar 90%; the wide tile files 95.5% to 100%; six-lane image without SDRAM capture and flash update 93.0% | `make coverage-tb` (27 runs), 07770df; `runs/tb/coverage.md`, 57c2c62 | no (known issue 20) |
| No unknown control output after reset (Icarus) | none, wide tile | `make fourstate-tb`, 855d45f | yes |
| Testbench smoke case passes on the synthesized netlist | 400 steps of the small case through the pins alone, every DAC line equal to the model; a flipped trace bit and an inverted LUT both caught | `make netlist-tb`, `runs/tb/netlist.md`, 57c2c62 | yes on the six-lane image, before place and route; does not build on 735b693 (known issue 20) |
| Capture written and read at 64 MB/s each over one pass of the ring, refresh share, SDRAM busy share | 64.00 and 64.00 MB/s over 0.600 s, refresh 0.99%, busy 75.99%; every record sent equal to the reference | `make full-capture`, `runs/capture/record.md`, capture RTL of 6edccc1 | yes |
| Capture and event streams at full rate through the pins, solver running, frames lost and resent | 10,000 records, every one equal to the reference, 32 SDRAM words per record, 28 capture frames lost and resent, event frames at 16.1 MB/s, 62,432 edges = 19,559 events sent + 42,873 dropped | `make full-tb-capture`, `runs/tb/capture.md`, 8d4f1a7 | yes |
| Host link protocol model-checked | 4 models pass (the stream rules in two of them), 14 planted faults rejected | `make model`, `runs/model_check/record.md`, 0ac62a4 | yes |
| Host port alone at 125 MHz plus a third | with the streams 166.5 and 172.6 MHz on seeds 1 and 2 (175.0 to 182.1 MHz on 4 seeds before them, dae84b1) | `make ooc-host-link`, `runs/ooc/host_port.md`, 5981048 | yes |
| SDRAM capture alone within 3,000 LUTs and 6 RAMs, clocks a third above 90, 100 and 125 MHz | 2,923 TRELLIS_COMB, 4 DP16KD; clk_solver 128.4 to 131.6, clk_sdram 152.4 to 170.9, clk_host 146.5 to 171.1 MHz on 4 seeds | `make ooc-capture`, `runs/ooc/capture_unit.md`, d832b37 | resources and clk_solver and clk_sdram yes; clk_host 166 MHz on one seed of four |
| Wide-lane tile (chapter 18) gives the same results as the present tile | every tile trace field and DAC code equal on 17 cases of 100,000 steps; every netlist of tests/cases and 8,387 random circuits that the present compiler accepts are accepted | `make full-wide` and searches, `runs/area/wide_tile.md`, 80d3b10 and d1451a8 | yes, in the bit-exact model |
| Wide-lane tile RTL matches the bit-exact model | four tiles, every trace field, probe read and part-step multiplier of all 17 cases over 20,000 steps (7 over 400 in CI), compiled and at the edges of the timing rules, with a stop and a second run after CLEAR; 450,000 port 3 terms of one lane against a reference | `make full-solver-wide`, `make test-solver-wide`, `runs/ooc/09-wide-tile.md`, RTL of 96b6af7 | yes; part-step terms not in a tile, which the model does not carry |
| Wide-lane tile alone within 8,400 LUT sites and 34 multipliers at 120 MHz | 126.1, 135.0, 127.8 and 130.8 MHz on seeds 1 to 4, 9,567 TRELLIS_COMB (8,578 without the part-step correction), 34 MULT18X18D, 38 DP16KD | `make ooc-solver-wide`, `runs/ooc/09-wide-tile.md`, 96b6af7 | 120 MHz and multipliers yes, LUT sites no (known issue 1) |
| Solver tile alone at 120 MHz | static placer 131.3, 130.4, 135.8 and 137.5 MHz on seeds 1 to 4, heap placer 132.1 MHz on seed 1, 14,278 TRELLIS_COMB; the lane 163.5 and 160.0 MHz | `make ooc-solver` and seeds 2 to 4, `runs/ooc/08-multiplier-registers.md`, 61eaba9 | yes |
| Port 2 aligner on multipliers equal to the LUT shift | proved by k-induction, 3 planted faults rejected | `make test-formal`, 61eaba9 | yes, simulation form of the multiplier cell |
| Multiplier cell model equal to the simulation form | 7 configurations, 4,000 cycles each, 2 planted faults caught | `make test-dsp`, 61eaba9 | yes, against the model, not the silicon |
| Update engine writes a new image, rejects a corrupted one and boots the golden image after a failed update, against a flash model | 79 cases of the unit, the flash and boot models and their planted faults pass, the COMMIT window and watchdog expiry cases included; top-level flash scenario through the flash pins passes with 2 planted faults caught | `make test-flash`, `make test-tb`, `runs/flash/cases.md`, 855d45f | yes, with a 2^15-cycle watchdog in CI |
| Flash unit alone at 125 MHz plus a third, within 1,500 LUTs and 2 RAMs | clk_host 155.1 to 173.0 MHz on seeds 1 to 6, 166 MHz on seed 4; 1,567 LUT4, 1 DP16KD | `make ooc-flash`, `runs/ooc/flash_unit.md`, 9c1869b | speed on one seed of six; LUTs no (known issue 16) |
| Whole image fits the LFE5U-85F | wide tile and every unit: 56,617 of 83,640 TRELLIS_COMB (68%), 39,146 TRELLIS_FF (47%), 179 of 208 DP16KD (86%), 140 of 156 MULT18X18D (90%) | `make full-top` seed 1, `runs/pnr/13-release-gate.md`, 855d45f | packs; the requirements' totals are not met (known issue 1); the six-lane image packed at 76,508 (91%) (`runs/pnr/10-all-units.md`, c456082) |
| Whole image placed and routed (wide tile, every unit) | `make full-top` routed seeds 1 to 4 in 388 to 603 router2 iterations with the committed settings (no timing weights); earlier, with timing weights, seeds 1, 2 and 4 routed after 1,364 to 2,050 iterations and seed 3 stopped at 342 overused wires | `runs/pnr/13-release-gate.md`, 855d45f; `runs/pnr/12-wide-tile-routes.md`, 156f0e2 and c92bdf5 | yes; the six-lane image with every unit did not route (`runs/pnr/10-all-units.md`) |
| Every clock met on the committed seed and one other, hold too | `make full-top`: 0 of 4 seeds met; committed seed 1 clk_solver 50.7 of 90 MHz, clk_gate 74.7 of 150, clk_host 83.2 of 125, clk_rx 109.5 of 125, clk_sdram 90.9 of 100, clk_dac 71.7 of 50; no hold violation on any seed; clk_gate to clk_solver above its 5 ns bound on every seed (5.89 to 8.26 ns) and three more crossings on seeds 2 and 4. With timing weights (seed 4 of c92bdf5) clk_solver reached 61.4 MHz and every crossing held | `runs/pnr/13-release-gate.md`, 855d45f; `runs/pnr/12-wide-tile-routes.md` | no (known issue 2) |
| Bitstream packs | 1.66 MB with `ecppack --compress`, from full-top seed 1 (timing not met) | `ecppack` by hand, `runs/pnr/13-release-gate.md`, 855d45f | yes, not a release |
| Periphery, crossings and pins routed with every clock met (solver stand-in) | solver 113.3, gate 168.0, host 140.9, receive 176.5, DAC 217.3 MHz, no hold violation, 14 crossing bounds held | `make pnr-periphery`, `runs/pnr/01-periphery.md`, 016c5a1 | yes, stand-in, seed 1 only |

## Known issues

1. The solver tiles exceed the requirements' figure. The wide tile packs
   out of context at 9,567 LUT sites against the budget of 8,400 at 26
   elements (doc/budgets.rst section 11.5) and the requirements' 7,500
   (8,578 without the part-step correction), with 34 MULT18X18D and 38
   DP16KD (`runs/ooc/09-wide-tile.md`, 96b6af7), and the image with every
   unit at 56,818 of 83,640 (68%), 179 DP16KD and 140 MULT18X18D
   (`runs/pnr/11-wide-tile-image.md`, 156f0e2). The requirements' totals
   (47,200 LUTs, 112 RAMs and 100 multipliers for the shipping image) are
   not met. With the machine models at their requirements' figures (8,000
   LUTs, 6 RAMs, 16 multipliers) the image would take about 64,800 LUT
   sites (78%), 185 DP16KD and all 156 MULT18X18D, which fits by count but
   has not been placed. The six-lane tile packed at 14,278 and its image at
   76,508 (91%) (`runs/pnr/10-all-units.md`, c456082).
2. The whole image fails the release timing gate. `make full-top` on
   855d45f routed all four seeds with the committed settings and met none:
   on the committed seed 1 clk_solver reaches 50.7 of 90 MHz, clk_gate 74.7
   of 150, clk_host 83.2 of 125, clk_rx 109.5 of 125 and clk_sdram 90.9 of
   100, and the clk_gate to clk_solver crossing takes 6.06 ns against its
   5 ns bound (5.89 to 8.26 ns on the four seeds, with three more crossings
   over their bounds on seeds 2 and 4). No seed shows a hold violation
   (`runs/pnr/13-release-gate.md`). Placed with timing weights, seed 4 of
   c92bdf5 reached 61.4 MHz in clk_solver with every crossing held
   (`runs/pnr/12-wide-tile-routes.md`), but those placements need about
   2,000 router2 iterations and one of four seeds did not route. The worst
   paths are the unregistered probe select of solver_core, which crosses
   the die from the timebase copy of tile 3 to the probe copy, the gate
   unit's event FIFO push, the host parser's lane enable, the receive FIFO
   push and the capture record FIFO pop. No routed image has been simulated
   with delays. The six-lane image with every unit did not route
   (`runs/pnr/10-all-units.md`).
3. SDRAM capture and trigger (section 12), the capture and edge-event
   streams of the host link (sections 7.8 and 7.9) and the flash update with
   its watchdog (section 13) are built and joined in qemt_top. The update
   and boot sequence is model-checked (section 13.10, `make model`). Out of
   context the flash unit reaches the 166 MHz aim in clk_host on seeds 1 and
   3 and 160.9 MHz on seed 2 (`runs/ooc/flash_unit.md`, 953d0db), and the
   golden and update images of `make images-top` have not been placed and
   packed.
   The encoder outputs are reserved for the machine models.
4. The part-step correction is defined (doc/tile.rst section 2.9 and
   doc/tile_wide.rst 18.7) and carried by the double-precision reference,
   which meets the cases of that section against a 10 ns solution
   (`runs/reference/part-step.md`). The wide tile builds its multipliers,
   but the gate unit gives no high counts, so solver_core ties gate_high to
   zero, and the compiler writes PARTSTEP clear and no correction terms,
   which the bit-exact model refuses. The image places switching only to
   the step and keeps the correction's multipliers (four per tile).
5. A diode bridge whose DC side is grounded only through blocking diodes
   diverges in binary32 (review row D8), and one grounded through a
   resistor alone leaves the 0.1% bar once the ratio of 2C/dt of its link
   capacitor to the tie conductance reaches about 200, by up to 0.77 of full
   scale within 3,000 steps with no overflow bit set (`make tie-sweep`,
   `runs/reference/record.md`, a16e087). The test circuit has common-mode
   capacitors, and the compiler refuses neither circuit.
6. Free-running, the main image misses 0.1% of full scale on 40 of 52
   signals. Over 100,000 steps the switch states differ in 102 single
   steps of the inverter legs, 97 steps of the diode bridge and 2,791 steps
   of the boost diode (`runs/reference/free-running.md`). A diode that
   stays on one step past its current zero puts the rail across an almost
   undamped inductor, whose offset then lasts, and the boost snubber's
   47 ns time constant makes its trapezoidal current alternate in sign,
   which the diode follows. A predicted-current diode rule and a backward
   Euler snubber were measured and not adopted (same record). Lockstep
   meets the bar.
7. The accumulator frames come from the full scales that each tile declares
   (section 1.6). A circuit whose values exceed them loses the frame's
   headroom without a flag, and only a term that leaves its frame, a sum out
   of range or a saturated readout sets the overflow bit.
8. A small term in a frame sized for a large one rounds the same way in
   every step. The slow capacitor of the rounding-loss case falls 5.7106 V
   in the model against 5.8476 V in the reference, 2.3% of the fall and
   1.7 x 10^-4 of full scale, which is inside the bar but is a bias that the
   floating accumulator did not have (5.8475 V).
9. The equivalence harness of the source generator for writes made while
   running is not in CI, and the unit testbench covers only writes made
   while stopped.
10. The host port runs at 1000 Mb/s only.
11. The Murphi models leave out clk_rx, the receive FIFO, header checks,
    resets and ARP (section 7.11), which the RTL cases cover instead. The
    stream models have no device reset. The event stream relies on a host
    rule (section 7.9) that holds while fewer than 32,766 event frames in a
    row are lost or overtaken.
12. Five RTL files have no coverage points in the merged coverage data and
    are not counted in the coverage figure (`runs/tb/coverage.md`).
13. The MAC and IP addresses of the host port are parameter defaults
    (02:00:00:00:00:01, 192.168.0.50) until the board fixes them.
14. The equivalence proof of the two aligner forms covers the simulation
    form of the multiplier cell (dsp_mult with SIM defined), not the mapped
    netlist. `make test-dsp` checks the MULT18X18D model of the netlist
    smoke case against that form in every configuration the RTL uses, but
    neither is checked against the silicon's register behaviour, and the
    netlist smoke case exercises the cells only through the DAC pins.
15. The capture unit testbench (`make test-capture`, `make full-capture`,
    `runs/capture/record.md`) has no gate_capture, so the event drop counter
    of the full-rate test (section 12.6) and an ARM while a frame is open
    are checked at the top level instead (`capture-full` and `capture` in
    `make test-tb`, tb/README.md section 2, `runs/tb/capture.md`). There
    the drop counter is checked as a sum: the pins cannot tell a replaced
    event from one that found the event FIFO full, and the stimulus holds
    every level long enough to pass the filter, so no edge is filtered out.
    The top-level network loses frames but never copies, reorders or
    delays them, which only the unit testbench does. Every lost capture
    frame costs the full retransmit time of 1.05 ms, so CI streams 600
    steps and `make full-tb-capture` 10,000. CI runs the top-level
    reset trials of clk_solver, clk_sdram and clk_host at the first two
    gaps after the release, the full target at all nine.
16. The flash unit packs at 1,567 LUT4 out of context against the
    requirements' 1,500 LUTs, and clk_host reaches the unit's aim of 166 MHz
    on one seed of six (155.1 to 173.0 MHz, `runs/ooc/flash_unit.md`,
    9c1869b). The device check of COMMIT (section 13.3) and the registers
    that brought clk_host to 166 MHz added about 70 LUT4 to the 1,498 of the
    earlier RTL, and nothing has been taken out yet to pay for them. The
    domain resets now reach the watchdog on five synchronizers (f98db90),
    which was not measured out of context. The device check follows the
    bitstream head of the Project Trellis documentation, because the ECP5
    sysCONFIG usage guide was not at hand to check it against.
17. The unit cases of CI and the top-level flash scenario run a watchdog of
    2^15 cycles (WATCHDOG_BITS 15) at the nominal OSCG rate. Only the six
    cases of `make full-flash` run the 2^25 cycles of the image, four of
    them on the unit. Since the parameter was added, near_guard,
    trial_no_release and the two model cases have passed there, and
    update_normal and unconfirmed_trial have not been run
    (`runs/flash/cases.md`, 953d0db). The clk_watchdog domain has no reset but
    configuration, so the top-level scenario resets only clk_host and the
    unit harness covers configuration.
18. The stream cases of the host link (section 7.12) run host_port against
    a capture source that the testbench models after section 12.4, with
    the retransmit timer shortened to 4,096 cycles in all but one case, so
    they do not test the capture unit. The seq wrap of the event stream runs
    only in `make full-host-link`. The late-NAK host rule has no test,
    because the repository has no host software that sends requests.
19. The wide-lane tile of chapter 18 is the tile of the image. Its
    part-step correction is not built in the compiler, the model and the
    gate unit (known issue 4). That every circuit the present compiler
    accepts fits its template is shown by count at 24 elements and by the
    cases and random searches at 26 (`runs/area/wide_tile.md`), not derived
    for the windows of the template.
20. Of the runs outside CI, `make fourstate-tb` (3503ca6, after some of the
    wide tile's selects were rewritten for Icarus), `latency-tb` and
    `coverage-tb` (07770df) have been repeated with the wide tile.
    Coverage is 82.9% against the bar of 90%: the solver files are at 95%
    or more, and the units that joined after 57c2c62 are low, because no
    top-level case drives them (flash_watchdog 36.4%, flash_unit 52.8%,
    host_tx 60.0%, capture_solver 61.0%, capture_sdram 67.5%).
    `runs/tb/coverage.md` still holds the run of 57c2c62. `make netlist-tb`
    no longer builds: the flash unit's OSCG has no simulation model among
    the netlist cells (`tb/ecp5_netlist.sv`, yosys `cells_sim.v`), so
    Verilator stops on the missing module (735b693). `make full-tb` and
    `route-top` have not been repeated, and `coverage-tb` was not rerun on
    855d45f.
21. The wide-lane tile misses the requirements' per-tile figures. The
    area study's estimate of 7,970 LUT sites, 40 DP16KD and 32 MULT18X18D is
    470, 18 and 8 above 7,500, 22 and 24, and the tile as built packs at
    9,567 LUT sites, 38 DP16KD and 34 MULT18X18D out of context
    (`runs/ooc/09-wide-tile.md`). Four tiles take 31,880, 160 and 128 against
    30,000, 88 and 96, the shipping image 48,787, 183 and 132 against
    47,200, 112 and 100, and the image with the machine models 56,787, 189
    and 148 against 55,200, 118 and 116 (doc/budgets.rst section 11.5). The
    six product ports alone take 30 DP16KD and 24 MULT18X18D per tile. The
    estimate leaves out the LUT sites of the part-step product.
22. The wide-lane compiler refuses `tests/cases/wide/line_hub26.net`, which
    the present compiler accepts: 26 capacitors on the node of line port 5,
    whose v is seen from cycle 39, leave a lane 12 cycles to the current
    deadline of cycle 53 for 13 current words (doc/tile_wide.rst section
    18.10). With the deadline at 54 or later it is accepted. The unit tests
    of `tests/host/test_wide.py` and `tests/host/test_wide_spec.py` keep it
    as a strict expected failure, and `make full-wide` fails on it.
23. The bit-exact model checks every term against the value of its step
    (doc/tile_wide.rst section 18.11). Planted faults show its report for J,
    v and source terms read too early and for J read too late
    (`tests/host/test_wide_spec.py`). No planted fault shows it for Ih or
    the line in, because no case places a history readout in cycle 0 or 1
    with a pass term of its slot before cycle 18, or moves a line-in term.
24. The wide tile's RTL predates the answered review of chapter 18 (rows W3
    to W7 of doc/design_review.rst). It holds the old per-entry part-step
    multiplier m_k, where section 18.7 now gives one multiplier per
    corrected inductor, and it has not been checked against the reset and
    CLEAR values of section 18.9. The stop, drain, CLEAR and fill order is
    checked at the top level (`top-drain`: CLEAR swept over the last step
    and the drain, RUN in the drain, the fill and after it), but the
    compiled CI programs write the tile last at cycle 82, so no top-level
    case has a readout in flight through the whole drain. The tile
    testbench of `test-solver-wide` keeps a timebase of its own without the
    drain, whose CLEAR comes long after the stop. The probe copy holds the
    v readouts of rows 0 and 1 in a queue of two and writes them at cycles
    30 and 31 (section 18.9). That relies on the template's readout cycles
    (those readouts leave the lane at cycles 20, 21, 24 and 25, and no
    other readout enters the copy at 30 or 31); no rule of the compiler or
    of `host/qemt/wide_check.py` checks it, and only the probe reads of
    `test-solver-wide` (every probe over selects 68 to 117 against the
    bit-exact model) show that it holds for the compiled cases.
