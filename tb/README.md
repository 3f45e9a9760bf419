# Testbench

## 1 Design

The testbench checks the RTL against the bit-exact model at two levels. A
Verilator harness around one solver lane compares every accumulator state,
readout and stored remainder with `qemt_acc`. A Verilator harness around
`qemt_top` loads an image through the simulation bus, runs the solver and
compares the tile, DAC and gate traces with those of `qemt_model` byte for
byte. Both harnesses are written in C++ and drive every clock themselves.

The top-level harness replaces the PLL wrapper (`tb/tb_clocks.sv` stands in
for `rtl/clock/qemt_clocks.sv`), so each PLL output is a free-running clock
with its own offset from nominal and a slow sinusoidal wander. The offset and
wander together stay within the `--drift` bound, 200 ppm by default. The
register bus master is a registered one: it holds a request until it sees
`hb_ack` at the end of the acknowledge cycle, and it inserts random idle gaps
so that half of the accesses run back to back.

## 2 Top-level checks

The image runs on the wide-lane tile (doc/tile_wide.rst), and the model
runs with `-w`. The harness reads the trace taps of every tile
(`tb/tb_top.sv`) at each clk_solver edge. The wide tile keeps no copy of v,
J, i and Ih, so the taps are registers of the wrapper, written from the
result stream of each lane, and the line values and state are read from the
tile. A trace line of step n is written at cycle 17 of step n+1, when the
last history readout of step n (issued at cycle 1) is in force, and state(n)
is taken at cycle 17 of step n. The node and slot fields of a trace line are
wide nodes and wide slots, which the map file of the image names. Gate
levels are taken at cycle 88, and the DAC codes are decoded from the pins at
each rising write strobe.

The following table gives the checks that every run makes.

| Check | Rule |
|---|---|
| Traces | every line equals the model's line, first difference named by step, tile and field |
| Step length | `cycle` counts 0 to 89 with no gap, `step_start` only at cycle 0, `step` advances by one |
| Tap timing | a trace field changes only at c+16 of a readout issued at cycle c in the image program, state only at 88 |
| Bus protocol | `hb_ack` one cycle long, only for an open request, within 4000 cycles |
| Background reads | STEP within the steps seen between request and answer, other registers equal to the image |

The scenarios add their own checks. Resets follow doc/resets.rst 10.4 for the
four domains that CONTROL can hold, with the first access issued 0 to 8 idle
clk_host cycles after the release.

| Scenario | Checks |
|---|---|
| `compare` | traces, with `--chatter` a change of every switch of every tile in every step |
| `errors` | hb_err and read data 0 for unmapped and unbuilt units, refused memory writes while RUN is set, held domains refused within five cycles without a request toggle |
| `drain` | STATUS through the drain after a stop, then CLEAR swept from cycle 40 of the last step to the quiet tile, RUN in the drain, the fill or after it, and every new run equal to the model's run from rest |
| `quiet-writes` | SLOT_READ, PARTSTEP and LINE_CFG of every tile refused while running and kept, served while quiet, and a load write and those words refused in the drain |
| `resets` | held accesses refused, buses idle while held, first access refused or served once, nothing written before the reset survives it, gate edges and samples after release, first DAC write after release |
| `latency` | gate pin edge to the first DAC pin change that it causes on the measured channel, worst case against 2.5 us, no other channel written later in that frame |
| `host` | frames of a host link case sent through the RGMII pins, every frame sent back and every register bus access equal to the case |
| `pins` | image and RUN sent as host link requests, each after the reply to the one before, gate pins driven from `step_marker`, DAC lines compared with the model, every reply equal to the case |
| `capture` | a triggered capture (CAP_PRE 3, CAP_POST 6, slope trigger), a streaming capture with gate words and DRAIN_WINDOW 8, and an ARM while a frame of a third capture leaves, drained through the RGMII pins, records, TRIG_STEP, START_STEP, WRITTEN, ACKED, CAP_STATUS and edge events against the model |
| `capture-resets` | clk_sdram (CONTROL bit 11) or clk_solver (bit 8) held while a capture frame leaves, or clk_host held in mid-capture, the first access 0 to `--gaps` - 1 cycles after the release, then a new capture checked as in `capture` |
| `capture-probes` | short streaming captures with a new probe table each, v of nodes 0, 1 and 6 of every tile in each of words 25 to 31, every probe whose model value moves once in words 25 to 31 and once in words 0 to 24, every word of every record against the model, differences counted by word |
| `capture-full` | a streaming capture for `--steps` steps with 31 gates at 20 kHz and one at the filter limit, capture frames, acknowledgements and event frames lost, every record, the SDRAM words written, the event tally against EVENTS_DROPPED and the link counters |

In the `drain` scenario a position counts clk_solver cycles from the start
of the step in which RUN fell, so that 90 to 105 are the drain of doc/tile_wide.rst
18.9 and the tile is quiet from 106. Positions are counted from the `run`,
`clear` and `solver_strobe` nets of `qemt_top`, which carry RUN, CLEAR and
each register request into clk_solver, and never from the timebase, which
may show the drain differently. Four trials first stop the run at cycles 5,
40, 75 and 85 and read STATUS back to back. A read answered before the
drain ends must show running, and one answered 150 ns or more after it must
not. The sweep then aims CLEAR at every position from 40 to 130, and every
position from 68 to 105 that it misses is aimed at again with a delay in
clk_host cycles. A step lasts exactly 125 clk_host cycles, so a plain aim
meets the same phase in every trial. RUN follows CLEAR back to back (never
before the last step has ended), inside the fill or after it, in turn, and
each place must be met at least five times. Steps 0 to 2 of every new run
are compared with the model's traces from step 0, which the first step
number of the run must also be. Step 0 must start no earlier than the 128
cycles of the fill and the prologue allow, with the fill started at the
later of CLEAR and the end of the drain, and at most 8 cycles after the
later of that start and RUN. A mismatch is a miss of its trial, and the
run goes on, so that one run names every position that fails. The
`quiet-writes` scenario issues each write of the drain so that its request
reaches clk_solver in the drain (one cycle before its end at the latest)
and repeats it until it does.

Three compare runs use images that the compiler never writes, made by
editing a compiled image in `mk/tb.mk`: the small image with a line port
that names its own tile (top-self-line, doc/tile_wide.rst 18.9), the main
image with a plain diode as the partner of a switch (top-partner-kind,
doc/tile.rst 2.6), and the main image with the current word of the slot on
DAC channel 0 moved to cycle 53, the last that section 18.6 allows
(top-late-current, `tests/tb/plant.py late-current`). The first fails on a
four-way line select, the second on a diode whose gate field releases its
partner, and the third on a current that reaches the probe copy after the
DAC mapper reads channel 0 at cycle 69 (with the current at cycle 56 it
failed at step 2 on c0 before the template moved the deadline to 53).

A check of `tests/tb/ci_tests.json` may be listed as a known miss
(`known_miss` with the text it fails with). The runner prints it as MISS,
and fails if it passes or fails with another message. No check is listed at
present.

The error and reset scenarios write the program word of tile 0, lane 0 at
cycle 89 and refuse an image that does not leave it idle. Its low half would
add a plain readout of v row 0 if it were committed.

Every RTL build carries the SDRAM model `tb/sdram_model.sv` on the SDRAM
pins of `qemt_top`, clocked by the forwarded `sdram_clk`, and a run whose
model reports a broken timing rule fails at its end, whatever its scenario.
The model stores every word of the device. A smaller store keeps the low
address bits and so drops the bank, which only a record read again long
after its write shows.

The capture scenarios set a probe table of their own over the v, i and line
fields that move in the model's tile trace, with scales that put each word
near full range and a quarter of them three steps lower so that they
saturate. The expected records come from `capture_record` and
`CaptureWindow` of `model/capture.cpp` on the model's tile and gate traces.
Only `capture-probes` uses source probes, whose values it takes from the
source trace of the model (`qemt_model -s`, src(n+1) on the line of step n).
The harness plays the host of doc/host_link.rst 7.8. It sends SYNC through
the receive pins so that the port learns its destination, takes a capture
frame only at the offset it expects and answers every capture frame with an
acknowledgement of the next offset it wants. ARM and STOP are written from
cycle 40 of a step and must be answered before cycle 83, so that the first
or last record is known. Every gate edge driven on the pins must return as
one event of its input and level, placed by step and tick between one tick
before the edge and FILTER + 5 ticks after it. The clk_host trial forces
the input of the clk_host reset synchronizer, because on the board its
cause holds clk_sdram too (doc/resets.rst 10.4). It resets while a capture
frame leaves and expects the solver to stop at the end of that step, the
first access after the release refused or answered with the written count,
and no capture frame of the stopped capture after a new SYNC. The clk_sdram
and clk_solver trials write the hold in the first bytes of a capture frame.
That frame must end whole with the window records at its offset
(doc/capture.rst 12.4), and no capture frame may start after it. The
clk_solver trial writes CAP_PRE as the first access after the release and
reads it back (5 if served, 0 if refused), then loads the cleared registers
of the image and the probe table again before RUN. In every trial the
records that the host took before the reset are checked against the model.

For the ARM over an open frame, acknowledgements stop 2 us before, so that
none of the old capture arrives after the ARM, and ARM is written in the
first bytes of a frame between cycles 40 and 72. The open frame must end
whole with the old capture's records at its offset, the host discards it
because the new capture starts at offset 0, and no other frame may be
discarded.

The `capture-full` stimulus (`tests/tb/stimulus.py fullrate`) toggles inputs
0 to 30 every 25 steps, each at its own step and offset, and input 31 every
120 ns from 0 to 480 ns of every step. FILTER is 16 ticks (107 ns), so
every edge passes the filter and the levels are settled at the sample
point. The fast input changes more often than the scan visits it (every
32 ticks, 213 ns), so some of its events are replaced, and the events taken
(about 4 million per second) exceed what the event credit of 16 MB/s lets
through, so the event FIFO fills. Both kinds of drop therefore occur. The network loses every 97th capture frame from the
40th, every 29th event frame from the 7th, and every 23rd acknowledgement
from the 5th, which is sent with a damaged byte and so fails its FCS. The
tally is exact: every driven edge is either an event sent (in a frame
received or lost) or one of the EVENTS_DROPPED that LINK_READ returns once
the stream is at rest. The events of each input must be a subsequence of
its edges, each placed as above, and the event seq must skip exactly the
frames lost. CAP_FRAMES, CAP_RECORDS, CAP_ACKS, EVENT_FRAMES, EVENTS_SENT
and RX_ERROR must equal what crossed the pins, 32 SDRAM words must be
written per record (so no event enters the ring), and at least one event
frame must carry 128 events, which shows that the credit limited the
stream. The lost capture frames are resent only after the retransmit timer
of 2^17 clk_host cycles, which sets the length of the run.

The `capture-probes` case is the fill24 image over 1,500 steps (the `probes`
case of `mk/tb.mk`), in which v of all 12 wide nodes, 24 of the 30 slot
currents, two sources and every line port of each tile move. Words 25 to 31
are read at cycles 20 to 26 of step n+1, when the tile is already computing
v of that step. The first 12 tables rotate v of nodes 0, 1 and 6 of every
tile through each of these words. Each of the others puts seven probes into
them and the 25 probes that follow into words 0 to 24, so that every probe
is read late in one capture and early in the one before. The scales put
every word near full range without saturation. Each capture streams six
records with the gate words off. The run prints one line for every word that
differs, with the number of records that hold the code of step n+1, the
first difference and the probes concerned. It also fails when v of node 0, 1
or 6 of a tile keeps its code from each step to the next in a capture that
reads it late, because a late read could not show there.

Eight runs plant a fault and must fail with their own message: a flipped
bit in word 5 of the fourth reference record, a host that never
acknowledges, TRIG_STEP expected one step late, one driven edge left out
of the expectations, the open frame at a re-ARM and the frame open at a
clk_sdram hold each expected one record later, one more drop than
EVENTS_DROPPED, and word 27 of every `capture-probes` record expected from
the next step.

The `pins` scenario reads nothing inside the design, so that it can run on
the synthesized netlist (section 6). A step is taken to start at the
clk_solver edge before the one at which `step_marker` rises, and the first
marker after RUN belongs to the prologue. The RTL build checks every such
start against the timebase, the register bus accesses against the case and
the domain resets against the 2 us that the scenario allows after
`rst_n_in`. The host case is written from the image by
`tests/tb/host_case.py --image`, with runs of consecutive addresses as
block writes, and the harness refuses a case whose writes differ from the
image.

## 3 Other checks

`tests/tb/check_schedule.py` reads the wide programs of an image and checks
them against doc/tile_wide.rst 18.5 and 18.6: v and line readouts at their
template cycles, J and current readouts by their deadlines, one value per
tile bus slot, residual-keeping readouts of one accumulator 8 cycles apart,
the Ginv x J columns, and every v, J, Ih, source and line operand used no
earlier than it is seen. The smallest margin of each value is printed. The
four-state run (`tb/fourstate_tb.sv`, Icarus Verilog) starts the solver
without an image and fails on any unknown level of a control output after
rst_n_in is released.

## 4 Signals read inside the design

Besides the trace taps of every tile, the harnesses read a few signals by
hierarchical name. A rename in the RTL stops the testbench build, and the
following table says where each one is used.

| Signal | Use |
|---|---|
| `u_solver_core` cycle, step, step_start, stepping | step timing and trace capture |
| `run`, `clear`, `solver_strobe` | positions of RUN, CLEAR and register requests after a stop |
| `gate_levels`, `u_gate.edge_now` | gate trace, edge events after a clk_gate release |
| `rst_host`, `rst_solver`, `rst_gate`, `rst_dac`, `rst_sdram` | power-up, domain holds |
| `solver_dac_hold_d` | DAC strobes while the bus is held |
| `u_bridge_solver.req_toggle`, `u_bridge_gate.req_toggle` | no request toggle while held |
| `hb_*` after the master select | bus accesses of the host link case |
| `sdram_dq_oe`, `rst_sdram` | DQ driver of the SDRAM model, its refresh restart |
| `u_resets.u_host.rst_in` | forced for the clk_host reset alone |
| lane add_valid, add_target, add_present, add_field, add_term, add_sum, readout r4_valid, r4_sum, rem_we, rem_waddr, rem_wdata | unit test of the lane arithmetic |

`tb/acc_top.sv` wires both lanes of a pair and their readout as the tile does, and
rebuilds the tile buses from value tables. It follows the tile's wiring by
hand.

## 5 Targets

The following table gives the make targets of `mk/tb.mk`.

| Target | Content |
|---|---|
| `test-tb` | lane arithmetic, schedule checks, short top-level runs and planted faults (CI) |
| `latency-tb` | latency sweep in 1 ns steps on DAC channel 15, at 24 and 26 elements, result in `runs/tb/latency.txt` |
| `full-tb` | 100,000 steps of each test circuit, record in `runs/tb/full.md` |
| `full-tb-capture` | `capture-full` over 10,000 steps and on four more seeds, the three reset trials at every gap 0 to 8 on two seeds each, `capture` on four more seeds (`tests/tb/capture_full_tests.json`) |
| `fourstate-tb` | four-state run in Icarus Verilog |
| `coverage-tb` | the CI list on coverage builds, line coverage of `rtl/` against 90% |
| `netlist-tb` | the `pins` scenario on the netlist of `synth-top` and on the RTL, with two planted faults (`mk/top_netlist.mk`) |

Each check of the CI list is also run once on a planted fault (a flipped
trace bit, a moved readout, a wrong expected value or a lowered limit) and
must fail on it with its own message. The `drain` scenario is planted with
CONTROL = 0 written in place of the CLEAR aimed at cycle 80 and with a drain
expected 40 cycles longer, and `quiet-writes` with a refusal expected for
the quiet writes.

## 6 Netlist run

`make netlist-tb` writes the netlist of `synth-top` (`build/top/qemt_top.json`)
as structural Verilog with `write_verilog -noattr`, without any other pass,
and builds `tb/tb_top.sv` and `tb/tb_top.cpp` around it with `QEMT_NETLIST`
defined. That build keeps the clock, reset, gate, DAC, step marker and
RGMII pins and leaves out the simulation bus, the taps and every scenario
that needs them. The cells are simulated with the yosys library models in
`$(yosys-config --datdir)/ecp5/cells_sim.v`, read where they are installed,
and with the project's models where that library has none or one that
Verilator cannot build. The following table gives the cells of the netlist
and their models.

| Cell | Model |
|---|---|
| LUT4, CCU2C, TRELLIS_FF, TRELLIS_DPR16X4 | yosys `cells_sim.v` |
| DP16KD | `tb/ecp5_netlist.sv`, unregistered outputs at 9, 18 and 36 bits, or 1 to 4 bits on equal ports, as the yosys block RAM mapping writes them (yosys has a blackbox only) |
| MULT18X18D | `tb/ecp5_netlist.sv`, unsigned and signed product with the input, pipeline and output registers on CLK0 |
| EHXPLLL | `tb/ecp5_netlist.sv`, outputs taken from the harness clocks of `tb/tb_clocks.sv`, dividers and phases checked against them |
| TRELLIS_IO | `tb/ecp5_netlist.sv`, the yosys model without its comparison of T with z |
| IDDRX1F, ODDRX1F | `tb/ecp5_sim.sv` |
| USRMCLK | empty module in `tb/ecp5_netlist.sv` |

Verilator keeps the first of two modules with one name, so the project's
models are read ahead of `cells_sim.v`, and the build fails if any module
other than DP16KD and TRELLIS_IO is replaced that way. A model stops with
`$fatal` on a setting that it leaves out, such as registered outputs.

The smoke case is `small` (four light tiles, every DAC channel moving in
every step), with its 8,721 register writes sent as 110 write requests, and
400 steps.
The list `tests/tb/netlist_tests.json` runs it on the RTL and on the
netlist, then on the netlist with a flipped bit in step 250 of the model's
DAC trace and on a netlist copy in which `tests/tb/netlist_fault.py` has
inverted the LUT4 that feeds `dac_d[0]`. Both planted runs must fail on a
DAC trace mismatch.

## 7 Capture unit testbench

`rtl/capture/tb/capture_bench.sv` connects `capture_unit` to the SDRAM model
`tb/sdram_model.sv`, whose clock is clk_sdram inverted as the forwarded
`sdram_clk` is. The harness `rtl/capture/tb/capture_tb.cpp` drives
clk_solver, clk_sdram and clk_host from `tb/tb_clock.h` with offsets and
wander up to 200 ppm, and plays the parts around the unit as follows.

| Side | Played as |
|---|---|
| Timebase | solver_core's: cycle 0 to 89, a prologue step, `step_start` in cycle 0, `running` falling after the last step, after which the values and the gate sample of that step stay |
| Probe port | the answer to the select of cycle c in cycle c + 2; v, i and line values of step n from cycle 69 of n to cycle 28 of n + 1 and random data between, source values of step n from cycle 68 of n to 67 of n + 1 |
| Probe table | 32 `probe_write` pulses after each power-up, all four kinds and tiles |
| Gate sample | levels and ticks of step n from cycle 86 of n to cycle 79 of n + 1, random data in cycles 80 to 85 |
| Register bus | one access at a time as regbus_solver issues it, answer within 6 cycles |
| Host port | a frame of `cap_count` records, 66 header bytes, one word per 4 clk_host cycles, 82 bytes between frames, random stalls |
| Network and host | frames and acknowledgements lost, copied and delayed at random; the host takes a frame only at the offset it expects, acknowledges after frames and every 50 us, and sends acknowledgements beyond the window |

The values of a step are a function of the step and the probe, so that most
words land on ties, on the limits, on zero and on subnormals at the scale of
the word that reads them. The expected records come from the reference in
`model/capture.cpp` (`capture_record`, `CaptureWindow`), which the bit-exact
model's unit tests also run. It is C++ because it is a datapath function
like the rest of the model and the harness links it directly.

The following table gives the checks of every run.

| Check | Rule |
|---|---|
| Records | every word of every record sent equals the reference for `START_STEP + j` |
| Drain | no record before the window start is known, none beyond the records written, none at or past A + DRAIN_WINDOW |
| Frames | the head changes only by pops while `cap_frame` is high, records of a frame in order |
| Retransmission | a rewind lands on A, not before the timer has run 2^17 clk_host cycles, and no frame continues past an expiry |
| Trigger | TRIG_STEP and START_STEP equal the reference, `trig_out` high for exactly 90 cycles from cycle 32 after the trigger record |
| Window | WRITTEN, ACKED, LOST_COUNT and CAP_STATUS at the end, the host holding every window record once |
| Ring | 32 words written to the SDRAM per record written, no read of a word never written |
| SDRAM | no rule of the model broken in the run |
| Probe select | while the solver runs, the table entry of word k in cycle 85 + k and 0 in every other cycle |

The following table gives the scenarios of `make test-capture`.

| Scenario | Content |
|---|---|
| `registers` | reset values, read back, refused writes out of range, to read-only and to unlisted addresses, ARM refused over 524,288 records, idle fields and CAP_SCALE refused while armed |
| `record_format` | the first capture after power-up, then eight streaming captures with the scales -128 to 127 |
| `gate_words` | gate levels in words 30 and 31 with two inputs changing in every step |
| `full_rate` | 1,500 records with 32 gates at 20 kHz and one at the filter limit |
| `triggers` | level and slope in both directions, slope with CAP_PRE 0, gate edge, trigger input and FORCE, each with decoys inside the fill and near misses after it |
| `pretrigger` | a level met by every record and a trigger input inside the fill, FORCE inside the fill |
| `window_limits` | CAP_PRE 0 with CAP_POST 1, STOP without and after a trigger, ARM with FORCE and STOP, the solver stopping |
| `drain` | 3,000 streamed records with DRAIN_WINDOW 48 through the lossy network |
| `reset_sdram` | clk_sdram held while streaming with the drain active, ARM in the first clk_solver cycle after the release, a new capture |
| `reset_solver` | clk_solver held while streaming, a read in the first cycle after the release, a new capture |
| `reset_host` | clk_host held while streaming, the solver stopping as in the image, a stale acknowledgement in the first cycle after the release, no record sent until a new capture |

Every scenario but `record_format` starts with a short capture armed and
stopped. ARM, FORCE and STOP are written between cycles 40 and 80 of a step,
where the next complete record is also the first whose reads start after the
write. The record decided at cycle 83 before a STOP or a solver stop is
written whole (section 12.3). After a clk_host or clk_sdram reset no frame
of the capture in progress may start, and the next ARM drains again
(section 12.4).

Six runs plant a fault and must fail with their own message: a trigger
record one step late in the expectations, a flipped bit in one reference
record, a retransmit time of 2^16 cycles, half the drain window, a
DRAIN_WINDOW reset value of 1,023, and a build of the SDRAM model that asks
for tRCD of 25 ns. `make full-capture` runs one pass of
the ring and more in streaming mode with the host draining at the link rate
(`full_stream`, which also reports the write and read bandwidth, the refresh
share and the busy share), streaming without acknowledgements to the
overrun, and a window of CAP_PRE + CAP_POST = 524,288 records. Its build
keeps the refresh rule of 8,192 in 64 ms, and the CI build scales it to 64
in 500 us.

The SDRAM model takes a command at the rising edge of `sdram_clk` and drives
the word of edge k from the falling edge after it, so the unit's input
register takes it at the second clk_sdram edge, as doc/budgets.rst 11.6
states. Outside its read words it drives random data. It keeps the mode
register, bursts of 1 to 8 words and full pages with BURST TERMINATE, auto
precharge and DQM (write latency 0, read latency 2), and counts write and read
words, refreshes, refresh cycles and cycles with a bank open, precharging or
refreshing. `tests/capture/sdram_check.sv` drives it under Icarus and
Verilator (`make test-sdram-model`): one clean sequence checks data, CAS
latency, DQM and the counts, and nineteen more each break one rule, which the
model must report and no other. The assumed part's tRAS and tRP imply its
tRC, so that sequence runs on a second instance with tRC of 80 ns, as does
the refresh sequence with a window of four refreshes.
