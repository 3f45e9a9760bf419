// ============================================================================
// tb_drain.cpp  Stop, drain, CLEAR and quiet-only tile writes
// ============================================================================

static const int DRAIN_CYCLES  = 16;
static const int DRAIN_START   = STEP_CYCLES;
static const int QUIET_START   = STEP_CYCLES + DRAIN_CYCLES;
static const int FILL_CYCLES   = 128;
static const int RESTED_STEPS  = 3;

// Step 0 may start this many cycles after the earliest start that the fill
// allows, for the registers between the fill count and the timebase.
static const int START_SLACK   = 8;

// A CLEAR that reached clk_solver in cycles 68 to 89 of the last step was
// lost on the tile without a drain state. The sweep covers that window, the
// drain and the quiet tile after it.
static const int WINDOW_FIRST  = 68;
static const int SWEEP_FIRST   = 40;
static const int SWEEP_LAST    = 130;
static const int PLANTED_CLEAR = 80;

// STATUS reads answered this long after the drain must show the tile stopped
static const double STATUS_SETTLE_NS = 150.0;

// ----------------------------------------------------------------------------
// Positions after a stop
// ----------------------------------------------------------------------------

// A position counts clk_solver cycles from the start of the step in which RUN
// fell: 0 to 89 in that step, 90 to 105 in the drain, quiet from 106. Every
// clk_solver edge is counted, so positions do not depend on what the
// timebase shows after the stop.
struct StopWatch {
    Bench     &bench;
    uint64_t   edges = 0, armed_edge = 0;
    std::vector<sim_time_t> edge_times;
    bool       armed = false, run_last = false;
    int64_t    fell_edge = -1, clear_edge = -1, run_edge = -1, request_edge = -1;
    int64_t    first_step_edge = -1;
    int        fell_cycle = 0, stop_latency = 0;
    uint32_t   fell_step = NO_STEP;
    bool       restart_pending = false;
    uint32_t   stopped_step = NO_STEP;

    explicit StopWatch(Bench &bench) : bench(bench)
    {
        bench.solver_hook = [this]() { edge(); };
    }

    ~StopWatch() { bench.solver_hook = nullptr; }

    void edge()
    {
        edges++;
        bool run = bench.top->core_run, clear = bench.top->core_clear;
        if (armed) {
            edge_times.push_back(bench.now);
            if (run_last && !run && fell_edge < 0) {
                fell_edge  = int64_t(edges);
                fell_cycle = bench.top->core_cycle;
                fell_step  = bench.top->core_running ? bench.top->core_step : NO_STEP;
            }
            if (clear && clear_edge < 0)
                clear_edge = int64_t(edges);
            if (run && !run_last && fell_edge >= 0 && run_edge < 0)
                run_edge = int64_t(edges);
            if (bench.top->core_request)
                request_edge = int64_t(edges);
        }
        run_last = run;

        // The DAC frames of the new run are counted from its first step, so
        // that a frame of the stopped run is never taken for one of them.
        if (restart_pending && bench.top->core_step_start && bench.top->core_step != NO_STEP &&
            bench.top->core_step != stopped_step) {
            restart_pending    = false;
            first_step_edge    = int64_t(edges);
            if (bench.top->core_step != 0 && !bench.compare_missed) {
                bench.check(false, bench.format("%sthe new run starts at step %u, a run from rest "
                                                "at step 0", bench.compare_context.c_str(),
                                                bench.top->core_step));
                bench.compare_missed = true;
            }
            bench.dac_counting = true;
            bench.dac_set_mask = 0;
            bench.dac_steps    = 0;
        }
    }

    void arm()
    {
        armed      = true;
        armed_edge = edges;
        edge_times.clear();
        fell_edge  = clear_edge = run_edge = request_edge = first_step_edge = -1;
        fell_step  = NO_STEP;
        run_last   = bench.top->core_run;
    }

    int position_of(int64_t edge) const { return fell_cycle + int(edge - fell_edge); }
    int position() const { return position_of(int64_t(edges)); }

    // Time of the clk_solver edge that starts a position already passed
    sim_time_t time_of(int position) const
    {
        int64_t edge = fell_edge + position - fell_cycle;
        if (edge <= int64_t(armed_edge) || edge > int64_t(edges))
            tb_fatal(bench.format("drain: position %d is not in the recorded edges", position));
        return edge_times[size_t(edge - int64_t(armed_edge) - 1)];
    }

    void wait_position(int target)
    {
        sim_time_t limit = bench.now + 20000 * FS_PER_NS;
        while (position() < target) {
            bench.advance();
            if (bench.now > limit)
                tb_fatal(bench.format("drain: position %d not reached within 20 us", target));
        }
    }

    // The clk_solver edge that starts a cycle of a step after the prologue
    void wait_cycle(int cycle)
    {
        sim_time_t limit = bench.now + 5000 * FS_PER_NS;
        uint64_t seen = edges;
        for (;;) {
            bench.advance();
            if (bench.now > limit)
                tb_fatal(bench.format("drain: cycle %d of a running step not seen within 5 us", cycle));
            if (edges == seen)
                continue;
            seen = edges;
            if (bench.top->core_running && bench.top->core_step != NO_STEP &&
                bench.top->core_cycle == cycle)
                return;
        }
    }

    // Stops the run at the clk_solver edge that starts a cycle
    void stop_at(int cycle)
    {
        wait_cycle(cycle);
        arm();
        bench.write(REG_CONTROL, 0);
        if (fell_edge < 0)
            tb_fatal("drain: RUN did not fall in clk_solver before its CONTROL write was answered");
        stop_latency = int(fell_edge - int64_t(armed_edge));
        if (fell_step == NO_STEP)
            tb_fatal(bench.format("drain: RUN fell outside a step, at cycle %d", fell_cycle));
    }
};

static std::string position_text(int position)
{
    char text[64];
    if (position < DRAIN_START)
        snprintf(text, sizeof text, "cycle %d of the last step", position);
    else if (position < QUIET_START)
        snprintf(text, sizeof text, "drain cycle %d", position - DRAIN_START);
    else
        snprintf(text, sizeof text, "quiet cycle %d", position - QUIET_START);
    return text;
}

// Compares the next run with the model's run from step 0. Called after the
// last step of the stopped run has ended.
static void expect_run_from_rest(Bench &bench, StopWatch &watch)
{
    bench.open_expected();
    bench.tile_steps = bench.gate_steps = bench.dac_steps = 0;
    bench.have_state    = false;
    bench.stimulus_next = 0;
    bench.dac_counting  = false;
    bench.dac_set_mask  = 0;
    watch.restart_pending = true;
    watch.stopped_step    = watch.fell_step;
}

static void run_rested_steps(Bench &bench, const std::string &context)
{
    bench.compare_context = context + ": ";
    bench.compare_missed  = false;
    sim_time_t limit = bench.now + sim_time_t(RESTED_STEPS + 8) * 1000 * FS_PER_NS;
    while ((bench.tile_steps < RESTED_STEPS || bench.gate_steps < RESTED_STEPS ||
            bench.dac_steps < RESTED_STEPS) && bench.now < limit)
        bench.background_access();
    bench.check(bench.now < limit || bench.compare_missed,
                bench.format("%s: steps 0 to %d of the new run not traced within %d us (%u tile, "
                             "%u gate, %u DAC)", context.c_str(), RESTED_STEPS - 1,
                             RESTED_STEPS + 8, bench.tile_steps, bench.gate_steps, bench.dac_steps));
    bench.compare_context.clear();
}

// ----------------------------------------------------------------------------
// STATUS through the drain
// ----------------------------------------------------------------------------

// STATUS is read back to back from the stop until the tile has been quiet
// for a while. A read answered before the drain ends must show running, one
// answered well after it must not.
static void status_trial(Bench &bench, StopWatch &watch, int trial, int stop_cycle)
{
    int drain = DRAIN_CYCLES + (bench.options.plant == "long-drain" ? 40 : 0);
    std::string tag = bench.format("STATUS trial %d", trial);

    watch.stop_at(stop_cycle);
    std::vector<Response> reads;
    while (watch.position() < DRAIN_START + drain + 40)
        reads.push_back(bench.access(false, REG_STATUS, 0, 0));

    sim_time_t drain_start = watch.time_of(DRAIN_START);
    sim_time_t quiet       = watch.time_of(DRAIN_START + drain);
    sim_time_t settled     = quiet + sim_time_t(STATUS_SETTLE_NS * FS_PER_NS);
    int in_drain = 0, set_in_drain = 0, clear_early = 0, set_late = 0;
    double first_clear = 0.0, first_set = 0.0;
    for (const Response &read : reads) {
        bool running = read.rdata & 1;
        double after = double(read.acked_at - drain_start) / FS_PER_NS;
        if (read.acked_at < quiet) {
            if (!running && clear_early++ == 0)
                first_clear = after;
            if (read.acked_at >= drain_start) {
                in_drain++;
                set_in_drain += running;
            }
        } else if (read.acked_at >= settled && running && set_late++ == 0) {
            first_set = after;
        }
    }
    bench.check(clear_early == 0,
                bench.format("%s: %d STATUS reads answered before the drain of %d cycles ended "
                             "show running clear, the first %.1f ns after the last step ended",
                             tag.c_str(), clear_early, drain, first_clear));
    bench.check(set_late == 0,
                bench.format("%s: %d STATUS reads answered after the drain still show running, "
                             "the first %.1f ns after the last step ended", tag.c_str(), set_late,
                             first_set));
    if (in_drain < 3)
        tb_fatal(bench.format("%s: only %d STATUS reads answered inside the drain", tag.c_str(),
                              in_drain));
    printf("drain: %s: RUN fell at cycle %d of step %u, %d of %d STATUS reads answered in the "
           "drain show running\n", tag.c_str(), watch.fell_cycle, watch.fell_step, set_in_drain,
           in_drain);

    expect_run_from_rest(bench, watch);
    bench.write(REG_CONTROL, CONTROL_CLEAR, bench.random_gap());
    bench.write(REG_CONTROL, CONTROL_RUN, bench.random_gap());
    run_rested_steps(bench, tag);
}

// ----------------------------------------------------------------------------
// CLEAR after a stop
// ----------------------------------------------------------------------------

enum RunPlace { RUN_DRAIN, RUN_FILL, RUN_QUIET, RUN_PLACES };
static const char *run_place_name[RUN_PLACES] = { "drain", "fill", "quiet" };

struct DrainSweep {
    std::map<int, int> clear_trials, clear_failed;
    int run_places[RUN_PLACES] = {};
    int trials = 0, failed = 0;
    int clear_latency = 10;
};

// Stops the run, writes CLEAR so that it reaches clk_solver at the target
// position, then RUN back to back, inside the fill or after it. The new run
// must equal the model's run from rest.
static int clear_trial(Bench &bench, StopWatch &watch, DrainSweep &sweep, int target,
                       int delay = -1)
{
    int trial = sweep.trials++;
    int mode  = trial % RUN_PLACES;
    bool planted = bench.options.plant == "no-clear" && target == PLANTED_CLEAR;

    // The stop is placed so that the CLEAR can still be issued after its
    // answer and before the target.
    watch.stop_at(std::clamp(target - 2 * sweep.clear_latency - 12, 5, 60));

    // A step lasts exactly 125 clk_host cycles, so the plain aim meets the
    // same clock phase in every trial and can miss a position every time.
    // A delay in clk_host cycles after an earlier aim moves the arrival by
    // parts of a clk_solver cycle.
    if (delay < 0) {
        watch.wait_position(target - sweep.clear_latency);
    } else {
        watch.wait_position(target - sweep.clear_latency - 3);
        bench.run_host_cycles(delay);
    }
    int issued = watch.position();
    bench.write(REG_CONTROL, planted ? 0 : CONTROL_CLEAR);
    if (!planted && watch.clear_edge < 0)
        tb_fatal("drain: CLEAR did not reach clk_solver before its CONTROL write was answered");
    int clear_at = planted ? target : watch.position_of(watch.clear_edge);
    if (!planted)
        sweep.clear_latency = std::min(sweep.clear_latency, clear_at - issued);

    // RUN is never written before the last step has ended, where it would
    // only cancel the stop.
    int fill_start = std::max(clear_at + 1, QUIET_START);
    int run_from   = DRAIN_START;
    if (mode == RUN_FILL)
        run_from = fill_start + int(bench.random() % (FILL_CYCLES - 20));
    else if (mode == RUN_QUIET)
        run_from = fill_start + FILL_CYCLES + 20;
    watch.wait_position(std::max(run_from - sweep.clear_latency, DRAIN_START));
    expect_run_from_rest(bench, watch);
    bench.write(REG_CONTROL, CONTROL_RUN);
    if (watch.run_edge < 0)
        tb_fatal("drain: RUN did not reach clk_solver before its CONTROL write was answered");
    int run_at = watch.position_of(watch.run_edge);
    RunPlace place = run_at < QUIET_START ? RUN_DRAIN
                   : run_at < fill_start + FILL_CYCLES ? RUN_FILL : RUN_QUIET;

    std::string context = bench.format("drain trial %d (RUN fell at cycle %d of step %u, CLEAR at "
                                       "%s, RUN at %s, in the %s%s)", trial, watch.fell_cycle,
                                       watch.fell_step, position_text(clear_at).c_str(),
                                       position_text(run_at).c_str(), run_place_name[place],
                                       planted ? ", planted: no CLEAR" : "");
    uint64_t misses = bench.misses;
    run_rested_steps(bench, context);

    // The fill starts when CLEAR has reached a quiet tile and lasts 128
    // cycles, and the prologue of one step runs before step 0. A RUN takes
    // effect in the first cycle after the fill or after its own arrival.
    if (watch.first_step_edge >= 0 && !planted) {
        int first_step = watch.position_of(watch.first_step_edge);
        int fill_end   = std::max(clear_at + 1, QUIET_START) + FILL_CYCLES;
        int earliest   = fill_end + STEP_CYCLES;
        int latest     = std::max(fill_end, run_at + 1) + STEP_CYCLES + START_SLACK;
        bench.check(first_step >= earliest && first_step <= latest,
                    bench.format("%s: step 0 starts at position %d, expected %d to %d",
                                 context.c_str(), first_step, earliest, latest));
    }
    bool failed = bench.misses != misses;
    printf("%s: %s\n", context.c_str(), failed ? "FAILED" : "from rest");
    fflush(stdout);

    sweep.clear_trials[clear_at]++;
    sweep.clear_failed[clear_at] += failed;
    sweep.run_places[place]++;
    sweep.failed += failed;
    return clear_at;
}

static int scenario_drain(Bench &bench)
{
    std::vector<RegWrite> image = load_inputs(bench);
    bench.power_up();
    bench.load_image(image);
    bench.start_run();
    bench.run_until_traced(RESTED_STEPS);
    bench.soft_compare = true;

    StopWatch watch(bench);
    const int status_stops[] = { 5, 40, 75, 85 };
    for (int k = 0; k < 4; k++)
        status_trial(bench, watch, k, status_stops[k]);

    DrainSweep sweep;
    for (int target = SWEEP_FIRST; target <= SWEEP_LAST; target++)
        clear_trial(bench, watch, sweep, target);

    // Positions of the window and the drain that the sweep missed are aimed
    // at again, the delay corrected by each miss (125 clk_host cycles to 90
    // clk_solver cycles).
    for (int target = WINDOW_FIRST; target < QUIET_START; target++) {
        int delay = 4;
        for (int attempt = 0; attempt < 8 && sweep.clear_trials[target] == 0; attempt++) {
            int error = target - clear_trial(bench, watch, sweep, target, delay);
            int change = int(std::lround(error * 125.0 / 90.0));
            if (change == 0)
                change = error > 0 ? 1 : -1;
            delay = std::clamp(delay + change, 0, 60);
        }
    }
    for (int target = WINDOW_FIRST; target < QUIET_START; target++)
        bench.check(sweep.clear_trials[target] > 0,
                    bench.format("drain: no CLEAR reached %s", position_text(target).c_str()));
    for (int place = 0; place < RUN_PLACES; place++)
        bench.check(sweep.run_places[place] >= 5,
                    bench.format("drain: only %d RUN writes reached the tile in the %s",
                                 sweep.run_places[place], run_place_name[place]));

    std::string lost;
    for (const auto &entry : sweep.clear_failed)
        if (entry.second)
            lost += (lost.empty() ? "" : ", ") + std::to_string(entry.first);
    printf("drain: %d trials, CLEAR at positions %d to %d, RUN in the drain %d, fill %d, quiet %d\n",
           sweep.trials, sweep.clear_trials.begin()->first, sweep.clear_trials.rbegin()->first,
           sweep.run_places[RUN_DRAIN], sweep.run_places[RUN_FILL], sweep.run_places[RUN_QUIET]);
    if (!lost.empty())
        printf("drain: %d trials did not start from rest, CLEAR at positions %s (90 is the first "
               "drain cycle)\n", sweep.failed, lost.c_str());
    printf("drain: %llu checks, %llu misses, %llu trace lines matched\n",
           (unsigned long long)bench.checks, (unsigned long long)bench.misses,
           (unsigned long long)bench.lines_compared);
    return bench.misses ? 1 : 0;
}

// ----------------------------------------------------------------------------
// Tile words written only while the tile is quiet
// ----------------------------------------------------------------------------

struct QuietWord {
    uint32_t    offset, mask, change;
    const char *name;
};

static const QuietWord quiet_words[] = {
    { 0x6, 0x1fff1fff, 0x00010001, "SLOT_READ" },
    { 0x7, 0x0000003f, 0x00000001, "PARTSTEP" },
    { 0x8, 0x00000007, 0x00000001, "LINE_CFG 0" },
    { 0x9, 0x00000007, 0x00000001, "LINE_CFG 1" },
    { 0xa, 0x00000007, 0x00000001, "LINE_CFG 2" },
    { 0xb, 0x00000007, 0x00000001, "LINE_CFG 3" },
    { 0xc, 0x00000007, 0x00000001, "LINE_CFG 4" },
    { 0xd, 0x00000007, 0x00000001, "LINE_CFG 5" },
};

static int scenario_quiet_writes(Bench &bench)
{
    std::vector<RegWrite> image = load_inputs(bench);
    require_idle_word(image);
    std::map<uint32_t, uint32_t> written;
    for (const RegWrite &entry : image)
        written[entry.addr] = entry.data;
    auto image_word = [&](uint32_t addr) {
        auto entry = written.find(addr);
        return entry == written.end() ? 0u : entry->second;
    };

    bench.power_up();
    bench.load_image(image);
    bench.start_run();
    bench.run_until_traced(RESTED_STEPS);

    // Refused while running, and the run goes on as the model's
    for (int t = 0; t < TILES; t++)
        for (const QuietWord &word : quiet_words) {
            uint32_t addr = TILE_BASE + t * TILE_STRIDE + word.offset;
            bench.expect_error(true, addr, image_word(addr) ^ word.change,
                               bench.format("tile %d %s while running", t, word.name));
        }
    bench.run_until_traced(2 * RESTED_STEPS);
    bench.stop_run();
    for (int t = 0; t < TILES; t++)
        for (const QuietWord &word : quiet_words) {
            uint32_t addr  = TILE_BASE + t * TILE_STRIDE + word.offset;
            uint32_t value = bench.read(addr) & word.mask;
            bench.check(value == (image_word(addr) & word.mask),
                        bench.format("tile %d %s reads %08x after a write while running, the "
                                     "image wrote %08x", t, word.name, value,
                                     image_word(addr) & word.mask));
        }

    // Served while stopped and quiet
    for (int t = 0; t < TILES; t++)
        for (const QuietWord &word : quiet_words) {
            uint32_t addr  = TILE_BASE + t * TILE_STRIDE + word.offset;
            uint32_t value = (image_word(addr) ^ word.change) & word.mask;
            if (bench.options.plant == "quiet") {
                bench.expect_error(true, addr, value, bench.format("tile %d %s while quiet", t,
                                                                   word.name));
            } else {
                Response response = bench.access(true, addr, value, bench.random_gap());
                bench.check(!response.err, bench.format("tile %d %s write refused while quiet",
                                                        t, word.name));
            }
            uint32_t seen = bench.read(addr) & word.mask;
            bench.check(seen == value, bench.format("tile %d %s reads %08x after a write of %08x "
                                                    "while quiet", t, word.name, seen, value));
            bench.write(addr, image_word(addr));
        }

    // Refused in the drain. A write counts only if its request reaches
    // clk_solver inside the drain, one cycle before its end at the latest.
    struct DrainWrite {
        uint32_t    addr, data;
        const char *name;
    };
    const DrainWrite drain_writes[] = {
        { IDLE_WORD, 0, "program word" },
        { TILE_BASE + 1 * TILE_STRIDE + 0x6, image_word(TILE_BASE + 1 * TILE_STRIDE + 0x6) ^ 0x00010001,
          "SLOT_READ" },
        { TILE_BASE + 2 * TILE_STRIDE + 0x7, image_word(TILE_BASE + 2 * TILE_STRIDE + 0x7) ^ 1,
          "PARTSTEP" },
        { TILE_BASE + 3 * TILE_STRIDE + 0xb, image_word(TILE_BASE + 3 * TILE_STRIDE + 0xb) ^ 1,
          "LINE_CFG 3" },
    };
    StopWatch watch(bench);
    for (const DrainWrite &entry : drain_writes) {
        bool placed = false;
        int aim = DRAIN_START + 4;
        for (int attempt = 0; attempt < 6 && !placed; attempt++) {
            bench.start_run();
            bench.run_until_traced(2);
            watch.stop_at(70);
            watch.wait_position(aim - watch.stop_latency);
            Response response = bench.access(true, entry.addr, entry.data, 0);
            if (watch.request_edge < 0)
                tb_fatal("quiet-writes: the write did not reach clk_solver before it was answered");
            int reached = watch.position_of(watch.request_edge);
            placed = reached >= DRAIN_START && reached < QUIET_START - 1;
            aim += DRAIN_START + 4 - reached;
            if (placed)
                bench.check(response.err, bench.format("write %06x: hb_err expected (%s write that "
                                                       "reached clk_solver in %s)", entry.addr,
                                                       entry.name, position_text(reached).c_str()));
            watch.wait_position(QUIET_START);
            bench.run_for_ns(500.0);
            if (entry.addr != IDLE_WORD) {
                uint32_t value = bench.read(entry.addr);
                bench.check(!placed || value == image_word(entry.addr),
                            bench.format("%06x (%s) reads %08x after a write in the drain, the image "
                                         "wrote %08x", entry.addr, entry.name, value,
                                         image_word(entry.addr)));
                bench.write(entry.addr, image_word(entry.addr));
            }
        }
        if (!placed)
            tb_fatal(bench.format("quiet-writes: no %s write was answered inside the drain in six "
                                  "attempts", entry.name));
    }

    // The image is whole again.
    bench.start_run();
    bench.run_until_traced(RESTED_STEPS);
    bench.stop_run();

    printf("quiet-writes: %llu checks, %llu misses, %llu trace lines matched, %llu bus accesses\n",
           (unsigned long long)bench.checks, (unsigned long long)bench.misses,
           (unsigned long long)bench.lines_compared, (unsigned long long)bench.accesses);
    return bench.misses ? 1 : 0;
}
