// ============================================================================
// tb_top.cpp  Top-level self-checking testbench harness
// ============================================================================

#include "Vtb_top.h"
#include "verilated.h"
#if VM_COVERAGE
#include "verilated_cov.h"
#endif

#include "tb_clock.h"
#include "tb_files.h"

#include <algorithm>
#include <cstdarg>
#include <deque>
#include <functional>
#include <map>
#include <memory>
#include <set>

// ============================================================================
// Register map
// ============================================================================

static const uint32_t REG_ID        = 0x000000;
static const uint32_t REG_CONTROL   = 0x000002;
static const uint32_t REG_STATUS    = 0x000003;
static const uint32_t REG_STEP      = 0x000004;
static const uint32_t ID_VALUE      = 0x51454D54;

static const uint32_t CONTROL_RUN   = 1u << 0;
static const uint32_t CONTROL_CLEAR = 1u << 1;

static const uint32_t TILE_BASE     = 0x100000;
static const uint32_t TILE_STRIDE   = 0x100000;
static const uint32_t TILE_PROGRAM  = 0x30000;

// Program word of tile 0, lane 0 at cycle 89, which must be idle in the
// image, and a low half that would add a plain readout of v row 0 there
static const uint32_t IDLE_WORD     = TILE_BASE + TILE_PROGRAM + 2 * 89;
static const uint32_t IDLE_READOUT  = 0x00000001;
static const uint32_t REG_FILTER    = 0x600000;
static const uint32_t REG_LEVELS    = 0x600001;
static const uint32_t REG_CAP_CONTROL = 0x800000;
static const uint32_t REG_CAP_STATUS  = 0x800001;
static const uint32_t CAP_SDRAM_READY = 1u << 7;
static const uint32_t REG_FLASH     = 0x900000;

static const int TILES       = 4;
static const int NODES       = 12;
static const int SLOTS       = 30;
static const int LANES       = 2;
static const int LINES       = 6;
static const int LANE_SLOTS  = 16;   // wide slot 16L + j
static const int DACS        = 8;
static const int CHANNELS    = 16;
static const int STEP_CYCLES = 90;
static const int TAP_FIELDS  = 92;   // 90 values, state, status
static const int TRACE_CYCLE = 17;   // a trace line of step n is complete here in step n+1
static const int TAP_DELAY   = 16;   // a readout issued at c shows on its tap from c+16
static const int STATE_SEEN  = 88;

static const uint32_t NO_STEP = 0xffffffffu;

#ifdef QEMT_NETLIST
static const char *DESIGN_VIEW = "netlist";
#else
static const char *DESIGN_VIEW = "rtl";
#endif

typedef unsigned __int128 uint128_t;

// Domains held through CONTROL bits 8-11 and shown in STATUS bits 8-11
enum Domain { DOMAIN_SOLVER, DOMAIN_GATE, DOMAIN_DAC, DOMAIN_SDRAM };
static const char *domain_name[4] = { "solver", "gate", "dac", "sdram" };

// ============================================================================
// Options
// ============================================================================

struct Options {
    std::string scenario       = "compare";
    std::string image;
    std::string stimulus;
    std::string out_dir;
    std::string expect_tile;
    std::string expect_dac;
    std::string expect_gate;
    std::string expect_source;
    std::string domain;
    std::string record;
    uint32_t    steps          = 100;
    uint32_t    seed           = 1;
    double      drift_ppm      = 200.0;
    int         max_gap        = 6;
    int         gaps           = 9;
    bool        chatter        = false;
    int         latency_gate   = 0;
    int         latency_dac    = 0;
    double      latency_limit  = 2500.0;
    int         schedule_skew  = 0;
    int         require_slots  = 0;
    std::vector<uint32_t> refuse;
    std::string host_case;
    std::string plant;
    std::string flash_plant;
    double      watchdog_mhz   = 2.42;
};

static void usage()
{
    fprintf(stderr,
        "usage: tb_top --scenario compare|errors|resets|latency|host|pins|capture|capture-resets|\n"
        "                  capture-full|capture-probes|flash|drain|quiet-writes [options]\n"
        "  --image FILE          register writes to load\n"
        "  --stimulus FILE       gate stimulus\n"
        "  --steps N             steps to run and compare\n"
        "  --out DIR             write tile.trace, dac.trace and gate.trace\n"
        "  --expect-tile FILE    model tile trace\n"
        "  --expect-dac FILE     model DAC trace\n"
        "  --expect-gate FILE    model gate trace\n"
        "  --expect-source FILE  model source trace\n"
        "  --seed N              seed of bus gaps and clock drift\n"
        "  --drift PPM           bound of clock offset and wander, 0 for nominal\n"
        "  --max-gap N           largest idle gap between bus accesses\n"
        "  --chatter             every switch of every tile must change in every step\n"
        "  --domain NAME         resets: solver, gate, dac or sdram, capture-resets: sdram, host\n"
        "                        or solver\n"
        "  --gaps N              resets: first access 0 to N-1 cycles after release\n"
        "  --latency-gate K      latency: gate input whose edges are measured\n"
        "  --latency-dac CH      latency: DAC channel that shows the response\n"
        "  --latency-limit NS    latency: largest pin-to-pin delay\n"
        "  --schedule-skew N     expect every tap update N cycles late\n"
        "  --require-slots N     every node, line and state field and N element slots\n"
        "                        of every tile must change during the run\n"
        "  --refuse ADDR         errors: one more address that must get hb_err\n"
        "  --host-case FILE      host, pins: frames to send and replies and accesses to expect\n"
        "  --plant NAME          capture: planted fault record, no-ack, trigger, event or rearm,\n"
        "                        capture-resets: reset-frame, capture-full: drops,\n"
        "                        capture-probes: next-step, drain: no-clear or long-drain,\n"
        "                        quiet-writes: quiet\n"
        "  --record FILE         append a result line\n"
        "  --watchdog-mhz F      flash: clk_watchdog rate\n"
        "  --flash-plant NAME    flash: plant a fault (see tb/tb_flash.h)\n"
        "  +flash_program_ns=N   flash: model program time, also +flash_erase_ns=N\n");
    exit(2);
}

static Options parse_options(int argc, char **argv)
{
    Options options;
    for (int i = 1; i < argc; i++) {
        std::string key = argv[i];
        auto value = [&]() -> std::string {
            if (i + 1 >= argc)
                usage();
            return argv[++i];
        };
        if      (key == "--scenario")      options.scenario      = value();
        else if (key == "--image")         options.image         = value();
        else if (key == "--stimulus")      options.stimulus      = value();
        else if (key == "--out")           options.out_dir       = value();
        else if (key == "--expect-tile")   options.expect_tile   = value();
        else if (key == "--expect-dac")    options.expect_dac    = value();
        else if (key == "--expect-gate")   options.expect_gate   = value();
        else if (key == "--expect-source") options.expect_source = value();
        else if (key == "--domain")        options.domain        = value();
        else if (key == "--record")        options.record        = value();
        else if (key == "--steps")         options.steps         = std::stoul(value());
        else if (key == "--seed")          options.seed          = std::stoul(value());
        else if (key == "--drift")         options.drift_ppm     = std::stod(value());
        else if (key == "--max-gap")       options.max_gap       = std::stoi(value());
        else if (key == "--gaps")          options.gaps          = std::stoi(value());
        else if (key == "--chatter")       options.chatter       = true;
        else if (key == "--latency-gate")  options.latency_gate  = std::stoi(value());
        else if (key == "--latency-dac")   options.latency_dac   = std::stoi(value());
        else if (key == "--latency-limit") options.latency_limit = std::stod(value());
        else if (key == "--schedule-skew") options.schedule_skew = std::stoi(value());
        else if (key == "--require-slots") options.require_slots = std::stoi(value());
        else if (key == "--refuse")        options.refuse.push_back(std::stoul(value(), nullptr, 16));
        else if (key == "--host-case")     options.host_case     = value();
        else if (key == "--plant")         options.plant         = value();
        else if (key == "--watchdog-mhz")  options.watchdog_mhz  = std::stod(value());
        else if (key == "--flash-plant")   options.flash_plant   = value();
        else if (key.rfind("+verilator", 0) == 0) continue;
        else if (key.rfind("+flash_", 0) == 0) continue;
        else usage();
    }
    return options;
}

// ============================================================================
// Bench
// ============================================================================

enum ClockIndex {
    CLK_OSC, CLK_SOLVER, CLK_GATE, CLK_DAC, CLK_HOST, CLK_HOST_TX90,
    CLK_SDRAM, CLK_SDRAM_OUT, CLK_RX, CLOCKS
};

static const double clock_mhz[CLOCKS] = { 25.0, 90.0, 150.0, 50.0, 125.0, 125.0, 100.0, 100.0, 125.0 };

struct Response {
    uint32_t   rdata;
    bool       err;
    uint32_t   cycles;
    sim_time_t acked_at;
};

struct DacChange {
    sim_time_t time;
    int        channel;
    uint32_t   code;
};

class Bench {
public:
    Bench(const Options &options, VerilatedContext *context)
        : options(options), context(context), random(options.seed)
    {
        top = std::make_unique<Vtb_top>(context, "tb");
        setup_clocks();
    }

    // ------------------------------------------------------------------------
    // Time and clocks
    // ------------------------------------------------------------------------

    void setup_clocks()
    {
        std::uniform_real_distribution<double> unit(0.0, 1.0);
        double bound = options.drift_ppm;

        // The offset takes up to three quarters of the bound, the wander the
        // rest. The shifted PLL outputs follow their base clock.
        for (int c = 0; c < CLOCKS; c++) {
            if (c == CLK_HOST_TX90 || c == CLK_SDRAM_OUT)
                continue;
            double offset = bound * 0.75 * (2.0 * unit(random) - 1.0);
            double wander = bound * 0.25 * unit(random);
            double period = 20.0 + 180.0 * unit(random);
            double phase  = 2.0 * M_PI * unit(random);
            sim_time_t first = sim_time_t(unit(random) * 0.5e9 / clock_mhz[c]) + 1;
            clocks[c].setup(clock_mhz[c], offset, wander, period, phase, first);
        }
        clocks[CLK_HOST_TX90] = clocks[CLK_HOST];
        clocks[CLK_HOST_TX90].next_edge += 2 * FS_PER_NS;
        clocks[CLK_SDRAM_OUT] = clocks[CLK_SDRAM];
        clocks[CLK_SDRAM_OUT].next_edge += 5 * FS_PER_NS;
    }

    void set_clock_pin(int c, int level)
    {
        switch (c) {
        case CLK_OSC:       top->clk_osc       = level; break;
        case CLK_SOLVER:    top->clk_solver    = level; break;
        case CLK_GATE:      top->clk_gate      = level; break;
        case CLK_DAC:       top->clk_dac       = level; break;
        case CLK_HOST:      top->clk_host      = level; break;
        case CLK_HOST_TX90: top->clk_host_tx90 = level; break;
        case CLK_SDRAM:     top->clk_sdram     = level; break;
        case CLK_SDRAM_OUT: top->clk_sdram_out = level; break;
        case CLK_RX:        top->clk_rx        = level; break;
        }
    }

    // Next time stamp
    void advance()
    {
        sim_time_t next = clocks[0].next_edge;
        for (int c = 1; c < CLOCKS; c++)
            next = std::min(next, clocks[c].next_edge);
        if (!gate_events.empty())
            next = std::min(next, gate_events.front().first);
#ifndef QEMT_NETLIST
        if (watchdog_running)
            next = std::min(next, watchdog_clock.next_edge);
#endif
        now = next;
        context->time(now / 1000);

        bool rose[CLOCKS] = {}, fell[CLOCKS] = {};
        for (int c = 0; c < CLOCKS; c++) {
            if (clocks[c].next_edge == now) {
                clocks[c].toggle();
                set_clock_pin(c, clocks[c].level);
                rose[c] = clocks[c].level;
                fell[c] = !clocks[c].level;
            }
        }
#ifndef QEMT_NETLIST
        if (watchdog_running && watchdog_clock.next_edge == now) {
            watchdog_clock.toggle();
            top->clk_watchdog = watchdog_clock.level;
        }
#endif
        while (!gate_events.empty() && gate_events.front().first == now) {
            apply_gate_levels(gate_events.front().second);
            gate_events.pop_front();
        }

        top->eval();

        watch_dac_pins();
        if (rose[CLK_SOLVER])
            watch_step_marker();
#ifndef QEMT_NETLIST
        if (rose[CLK_SOLVER]) {
            solver_edge();
            if (solver_hook)
                solver_hook();
        }
        if (rose[CLK_GATE])
            gate_edge();
        if (rose[CLK_HOST])
            host_edge();
        if (rose[CLK_HOST] && flash_edge)
            flash_edge();
#endif
        if (host_link) {
            if (rose[CLK_RX] || fell[CLK_RX])
                rgmii_receive_edge(rose[CLK_RX]);
            if (rose[CLK_HOST] || fell[CLK_HOST])
                rgmii_transmit_edge(rose[CLK_HOST]);
        }
    }

    double now_ns() const { return double(now) / FS_PER_NS; }

    void run_for_ns(double nanoseconds)
    {
        sim_time_t end = now + sim_time_t(nanoseconds * FS_PER_NS);
        while (now < end)
            advance();
    }

    void run_host_cycles(int count)
    {
        uint64_t end = clocks[CLK_HOST].rising_edges + count;
        while (clocks[CLK_HOST].rising_edges < end)
            advance();
    }

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------

    // A soft check records the miss and the run goes on, so that one run
    // reports every independent miss. The run fails at its end.
    void check(bool condition, const std::string &what)
    {
        checks++;
        if (condition)
            return;
        misses++;
        fprintf(stderr, "MISS at %.1f ns: %s\n", now_ns(), what.c_str());
    }

    std::string format(const char *pattern, ...) __attribute__((format(printf, 2, 3)))
    {
        char text[512];
        va_list arguments;
        va_start(arguments, pattern);
        vsnprintf(text, sizeof text, pattern, arguments);
        va_end(arguments);
        return text;
    }

#ifndef QEMT_NETLIST

    // ------------------------------------------------------------------------
    // Register bus master
    // ------------------------------------------------------------------------

    // The master is a registered one. It sees hb_ack at the edge that ends the
    // ack cycle, so req is still high during that cycle, and a back-to-back
    // request is presented at that same edge.
    Response access(bool write, uint32_t addr, uint32_t wdata, int gap = 0)
    {
        if (bus_state != BUS_IDLE)
            tb_fatal("bus access issued while another is outstanding");

        bus_gap   = gap;
        bus_write = write;
        bus_addr  = addr;
        bus_wdata = wdata;
        if (gap > 0)
            bus_state = BUS_GAP;
        else
            drive_request();

        while (bus_state != BUS_DONE)
            advance();
        bus_state = BUS_IDLE;
        accesses++;
        return bus_response;
    }

    uint32_t read(uint32_t addr, int gap = 0)
    {
        Response response = access(false, addr, 0, gap);
        if (response.err)
            fail_bus("unexpected hb_err on a read", addr, 0);
        return response.rdata;
    }

    void write(uint32_t addr, uint32_t data, int gap = 0)
    {
        Response response = access(true, addr, data, gap);
        if (response.err)
            fail_bus("unexpected hb_err on a write", addr, data);
    }

    void expect_error(bool write, uint32_t addr, uint32_t data, const std::string &why)
    {
        Response response = access(write, addr, data, random_gap());
        check(response.err, format("%s %06x: hb_err expected (%s)", write ? "write" : "read",
                                   addr, why.c_str()));
    }

    // Refused within five clk_host cycles, no request toggle
    void expect_held_error(bool write, uint32_t addr, uint32_t data, const std::string &why)
    {
        uint32_t toggles = top->bridge_toggles;
        Response response = access(write, addr, data, 0);
        check(response.err, format("%s %06x: hb_err expected (%s)", write ? "write" : "read",
                                   addr, why.c_str()));
        check(response.cycles <= 5, format("%s %06x refused after %u clk_host cycles, bound 5 (%s)",
                                           write ? "write" : "read", addr, response.cycles,
                                           why.c_str()));
        check(top->bridge_toggles == toggles,
              format("%s %06x toggled a bridge request while held (%s)", write ? "write" : "read",
                     addr, why.c_str()));
    }

    // The held flags reach STATUS through synchronizers, so a hold or a
    // release shows there a few cycles after its CONTROL write.
    bool wait_status(int domain, bool held)
    {
        for (int tries = 0; tries < 50; tries++) {
            if ((read(REG_STATUS) >> (8 + domain) & 1) == uint32_t(held))
                return true;
            run_host_cycles(4);
        }
        return false;
    }

    int random_gap()
    {
        if (options.max_gap <= 0)
            return 0;
        // Half back to back
        std::uniform_int_distribution<int> coin(0, 1), gap(1, options.max_gap);
        return coin(random) ? 0 : gap(random);
    }

    [[noreturn]] void fail_bus(const char *what, uint32_t addr, uint32_t data)
    {
        tb_fatal(format("%s (address %06x, data %08x, at %.1f ns)", what, addr, data, now_ns()));
    }

    void drive_request()
    {
        top->hb_req   = 1;
        top->hb_we    = bus_write;
        top->hb_addr  = bus_addr;
        top->hb_wdata = bus_write ? bus_wdata : uint32_t(random());
        bus_cycles    = 0;
        bus_acked     = false;
        bus_state     = BUS_WAIT;
        bus_start     = now;
    }

    void host_edge()
    {
        if (top->hb_ack && bus_state != BUS_WAIT)
            fail_bus("hb_ack with no request outstanding", bus_addr, bus_wdata);

        switch (bus_state) {
        case BUS_GAP:
            if (--bus_gap <= 0)
                drive_request();
            break;

        case BUS_WAIT:
            if (bus_acked) {
                if (top->hb_ack)
                    fail_bus("hb_ack high for two cycles", bus_addr, bus_wdata);
                top->hb_req   = 0;
                top->hb_we    = random() & 1;
                top->hb_addr  = random() & 0xffffff;
                top->hb_wdata = random();
                bus_state     = BUS_DONE;
                if (bus_write && bus_addr == REG_CONTROL)
                    control_latency = now - bus_start;
            } else if (top->hb_ack) {
                bus_acked           = true;
                bus_response.rdata  = top->hb_rdata;
                bus_response.err    = top->hb_err;
                bus_response.cycles = bus_cycles + 1;
                bus_response.acked_at = now;
            } else if (++bus_cycles > 4000) {
                fail_bus("no hb_ack within 4000 cycles", bus_addr, bus_wdata);
            }
            break;

        default:
            break;
        }
    }

    // ------------------------------------------------------------------------
    // Power-up and image
    // ------------------------------------------------------------------------

    void power_up()
    {
        top->rst_n    = 0;
        top->sim_sel  = 1;
        top->lock_a   = 0;
        top->lock_b   = 0;
        top->hb_req   = 0;
        top->hb_we    = 0;
        top->hb_addr  = 0;
        top->hb_wdata = 0;
        top->gate_in  = gate_level;
        run_for_ns(300.0);
        top->lock_a = 1;
        top->lock_b = 1;
        run_for_ns(200.0);
        top->rst_n = 1;

        for (int tries = 0; !top->all_ready; tries++) {
            if (tries > 1000)
                tb_fatal("domains still in reset 100 us after power-up");
            run_for_ns(100.0);
        }
        run_host_cycles(4);

        uint32_t id = read(REG_ID);
        if (id != ID_VALUE)
            tb_fatal(format("ID reads %08x, expected %08x", id, ID_VALUE));
    }

    void load_image(const std::vector<RegWrite> &image, bool registers_only = false)
    {
        for (const RegWrite &entry : image) {
            if (registers_only && is_memory_word(entry.addr))
                continue;
            Response response = access(true, entry.addr, entry.data, random_gap());
            if (response.err)
                tb_fatal(format("hb_err on image line %d (%06x %08x)", entry.line, entry.addr,
                                entry.data));
        }
    }

#endif

    // ------------------------------------------------------------------------
    // Pins only
    // ------------------------------------------------------------------------

    // No signal inside the design can be read here, so the domain resets are
    // given a fixed time to release, which the RTL build checks.
    void power_up_pins()
    {
        top->rst_n   = 0;
        top->lock_a  = 0;
        top->lock_b  = 0;
        top->gate_in = gate_level;
#ifndef QEMT_NETLIST
        top->sim_sel = 0;
        top->hb_req  = 0;
#endif
        run_for_ns(300.0);
        top->lock_a = 1;
        top->lock_b = 1;
        run_for_ns(200.0);
        top->rst_n = 1;
        run_for_ns(2000.0);
#ifndef QEMT_NETLIST
        if (!top->all_ready)
            tb_fatal("domains still in reset 2 us after power-up");
#endif
        host_link = true;
    }

    // step_marker rises at the clk_solver edge after the one that starts a
    // step. The first marker after RUN belongs to the prologue.
    void watch_step_marker()
    {
        bool marker = top->step_marker;
        if (marker && !marker_last && marker_counting)
            on_step_marker(solver_rise_last);
        marker_last      = marker;
        solver_rise_last = now;
    }

    void on_step_marker(sim_time_t start)
    {
        if (markers++ == 0)
            return;
        uint32_t step = markers - 2;
#ifndef QEMT_NETLIST
        auto seen = step_start_time.find(step);
        if (seen == step_start_time.end() || seen->second != start)
            tb_fatal(format("step_marker puts the start of step %u at %.1f ns, the timebase %s", step,
                            double(start) / FS_PER_NS,
                            seen == step_start_time.end() ? "has no such step"
                                : format("at %.1f ns", double(seen->second) / FS_PER_NS).c_str()));
#endif
        if (!stimulus.empty())
            schedule_gate(step, start);
    }

    void run_until_dac(uint32_t steps)
    {
        sim_time_t limit = now + sim_time_t(steps + 30) * 1000 * FS_PER_NS;
        while (dac_steps < steps) {
            advance();
            if (now > limit)
                tb_fatal(format("DAC trace stopped: %u of %u steps, %u step markers", dac_steps, steps,
                                markers));
        }
    }

    // Inverse rows, coefficients and programs survive a clk_solver reset.
    static bool is_memory_word(uint32_t addr)
    {
        if (addr < TILE_BASE || addr >= TILE_BASE + TILES * TILE_STRIDE)
            return false;
        uint32_t region = (addr & 0xfffff) >> 16;
        return region >= 1 && region <= 3;
    }

    // Read-back registers
    void collect_readback(const std::vector<RegWrite> &image)
    {
        for (const RegWrite &entry : image) {
            uint32_t a = entry.addr, mask = 0;
            if (a >= TILE_BASE && a < TILE_BASE + TILES * TILE_STRIDE) {
                uint32_t offset = a & 0xfffff;
                if (offset == 1 || offset == 2)
                    mask = 0xffffffff;
                else if (offset == 0)
                    mask = 0x3f;
            } else if (a >= 0x700000 && a < 0x700040) {
                int field = a & 3;
                mask = field == 0 ? 0x1f : field == 1 ? 0xffffffff : field == 2 ? 0xffff : 0;
            } else if (a >= 0x700100 && a < 0x700120) {
                mask = 0x1ff;
            }
            if (mask)
                readback[a] = { entry.data & mask, mask };
        }
    }

    // ------------------------------------------------------------------------
    // Gate pins
    // ------------------------------------------------------------------------

    void apply_gate_levels(uint32_t levels)
    {
        uint32_t rising = levels & ~gate_level;
        gate_log.emplace_back(now, levels);
        gate_level   = levels;
        top->gate_in = levels;
        if (rising & (1u << options.latency_gate))
            latency_edges.push_back(now);
    }

    void schedule_gate(uint32_t step, sim_time_t step_start)
    {
        bool added = false;
        while (stimulus_next < stimulus.size() && stimulus[stimulus_next].step <= step) {
            const GateLine &line = stimulus[stimulus_next++];
            if (line.step < step)
                continue;
            sim_time_t at = step_start + sim_time_t(line.offset_ns) * FS_PER_NS;
            if (at <= now)
                at = now + 1;
            gate_events.emplace_back(at, line.levels);
            added = true;
        }
        if (added)
            std::stable_sort(gate_events.begin(), gate_events.end(),
                             [](const auto &a, const auto &b) { return a.first < b.first; });
    }

#ifndef QEMT_NETLIST

    void gate_edge()
    {
        uint32_t edges = top->gate_edges;
        if (!watch_gate_events || !edges)
            return;
        for (int k = 0; k < 32; k++)
            if (edges >> k & 1)
                gate_edge_count[k]++;
    }

#endif

    // ------------------------------------------------------------------------
    // Solver observation
    // ------------------------------------------------------------------------

    // A readout issued at cycle c leaves the readout in cycle c+15, so its
    // field shows a new value only in cycle c+16. The readout cycles are
    // taken from the programs of the image (62-bit words, the high half in
    // bits 29:0 of the odd address).
    void collect_readouts(const std::vector<RegWrite> &image)
    {
        std::map<uint32_t, uint64_t> words;
        for (const RegWrite &entry : image) {
            if (entry.addr < TILE_BASE || entry.addr >= TILE_BASE + TILES * TILE_STRIDE)
                continue;
            uint32_t offset = entry.addr & 0xfffff;
            if (offset < TILE_PROGRAM || offset >= TILE_PROGRAM + 0x10000)
                continue;
            uint32_t key = entry.addr & ~1u;
            uint64_t &word = words[key];
            if (entry.addr & 1)
                word = (word & 0xffffffffull) | uint64_t(entry.data & 0x3fffffff) << 32;
            else
                word = (word & ~0xffffffffull) | entry.data;
        }

        for (int t = 0; t < TILES; t++)
            for (int field = 0; field < 91; field++)
                update_cycles[t][field] = 0;
        for (const auto &entry : words) {
            int tile  = (entry.first - TILE_BASE) / TILE_STRIDE;
            int index = ((entry.first & 0xfffff) - TILE_PROGRAM) / 2;
            int lane  = index / 128, cycle = index % 128;
            int kind  = entry.second & 7, target = entry.second >> 5 & 31;
            if (cycle >= STEP_CYCLES || lane >= LANES || kind == 0)
                continue;
            int slot  = LANE_SLOTS * lane + target - 12;
            int field = -1;
            if (kind == 1 && target < 6)                      field = 6 * lane + target;
            else if (kind == 1 && target < 12)                field = 72 + 6 * lane + target - 6;
            else if (kind == 2 && target >= 12 && slot < SLOTS) field = 12 + slot;
            else if (kind == 3 && target >= 12 && slot < SLOTS) field = 42 + slot;
            else if (kind == 4 && target >= 28 && target < 31) field = 84 + 3 * lane + target - 28;
            if (field >= 0)
                update_cycles[tile][field] |= uint128_t(1) << ((cycle + TAP_DELAY) % STEP_CYCLES);
        }
        for (int t = 0; t < TILES; t++)
            update_cycles[t][90] = uint128_t(1) << STATE_SEEN;
    }

    std::string update_list(int tile, int field) const
    {
        std::string text;
        for (int c = 0; c < STEP_CYCLES; c++)
            if (update_cycles[tile][field] >> c & 1)
                text += (text.empty() ? "" : ", ") + std::to_string(c);
        return text.empty() ? "never" : "only at cycle " + text;
    }

    static std::string field_name(int field)
    {
        char text[16];
        if (field < 12)       snprintf(text, sizeof text, "v%d", field);
        else if (field < 42)  snprintf(text, sizeof text, "i%d", field - 12);
        else if (field < 72)  snprintf(text, sizeof text, "h%d", field - 42);
        else if (field < 84)  snprintf(text, sizeof text, "j%d", field - 72);
        else if (field < 90)  snprintf(text, sizeof text, "l%d", field - 84);
        else if (field == 90) snprintf(text, sizeof text, "state");
        else                  snprintf(text, sizeof text, "status");
        return text;
    }

#ifndef QEMT_NETLIST

    void read_taps(uint32_t values[TILES][TAP_FIELDS])
    {
        for (int t = 0; t < TILES; t++) {
            int k = 0;
            for (int i = 0; i < NODES; i++) values[t][k++] = top->tap_v[t * NODES + i];
            for (int i = 0; i < SLOTS; i++) values[t][k++] = top->tap_i[t * SLOTS + i];
            for (int i = 0; i < SLOTS; i++) values[t][k++] = top->tap_ih[t * SLOTS + i];
            for (int i = 0; i < NODES; i++) values[t][k++] = top->tap_j[t * NODES + i];
            for (int i = 0; i < LINES; i++) values[t][k++] = top->tap_line[t * LINES + i];
            values[t][k++] = (top->tap_state >> (6 * t)) & 0x3f;
            values[t][k++] = (top->tap_status >> (8 * t)) & 0xff;
        }
    }

    void solver_edge()
    {
        int      cycle   = top->core_cycle;
        uint32_t step    = top->core_step;
        bool     running = top->core_running;

        check_step_timing(cycle, step, running);

        if (running && cycle == 0) {
            if (step != NO_STEP) {
                step_start_time[step] = now;
                if (!stimulus.empty() && follow_stimulus)
                    schedule_gate(step, now);
            }
        }

        uint32_t values[TILES][TAP_FIELDS];
        read_taps(values);
        if (running && have_taps)
            check_tap_changes(values, cycle, step);
        memcpy(previous_taps, values, sizeof values);
        have_taps = running;

        if (!running || step == NO_STEP)
            return;

        // state(n) is in force from cycle 88 of step n-1 to cycle 87 of step n.
        if (cycle == TRACE_CYCLE) {
            if (step > 0 && have_state)
                emit_tile_lines(step - 1, values);
            for (int t = 0; t < TILES; t++)
                state_now[t] = values[t][90];
            have_state = true;
        }

        // Sample of step n
        if (cycle == 88)
            emit_gate_line(step, top->core_gate_levels);
    }

    void check_step_timing(int cycle, uint32_t step, bool running)
    {
        bool start = top->core_step_start;
        if (!running) {
            if (start)
                tb_fatal("step_start while not running");
            last_cycle = -1;
            return;
        }
        if (start != (cycle == 0))
            tb_fatal(format("step_start is %d at cycle %d", start, cycle));

        if (last_cycle >= 0) {
            int expected = last_cycle == STEP_CYCLES - 1 ? 0 : last_cycle + 1;
            if (cycle != expected)
                tb_fatal(format("cycle went %d -> %d in step %u", last_cycle, cycle, step));
            if (cycle == 0) {
                if (last_step == NO_STEP && step != 0)
                    tb_fatal(format("step after the prologue is %u, not 0", step));
                if (last_step != NO_STEP && step != last_step + 1)
                    tb_fatal(format("step went %u -> %u", last_step, step));
                if (cycles_in_step != STEP_CYCLES)
                    tb_fatal(format("step %u took %d cycles", last_step, cycles_in_step));
                steps_timed++;
            } else if (step != last_step) {
                tb_fatal(format("step changed at cycle %d", cycle));
            }
        }
        if (cycle == 0)
            cycles_in_step = 0;
        cycles_in_step++;
        last_cycle = cycle;
        last_step  = step;
    }

    void check_tap_changes(uint32_t values[TILES][TAP_FIELDS], int cycle, uint32_t step)
    {
        int expected = (cycle - options.schedule_skew + STEP_CYCLES) % STEP_CYCLES;
        for (int t = 0; t < TILES; t++) {
            for (int field = 0; field < 91; field++) {
                if (values[t][field] == previous_taps[t][field])
                    continue;
                if (update_cycles[t][field] >> expected & 1) {
                    tap_updates[t][field]++;
                    continue;
                }
                tb_fatal(format("schedule: tile %d %s changed at cycle %d of step %d, expected %s%s",
                                t, field_name(field).c_str(), cycle, int(step),
                                update_list(t, field).c_str(),
                                options.schedule_skew ? format(" plus %d", options.schedule_skew).c_str()
                                                      : ""));
            }
        }
    }

#endif

    // ------------------------------------------------------------------------
    // Traces
    // ------------------------------------------------------------------------

    void emit_tile_lines(uint32_t step, uint32_t values[TILES][TAP_FIELDS])
    {
        if (step >= options.steps)
            return;
        for (int t = 0; t < TILES; t++) {
            char line[1024];
            int n = snprintf(line, sizeof line, "%u %d %02x %02x", step, t, state_now[t],
                             values[t][91]);
            for (int field = 0; field < 90; field++)
                n += snprintf(line + n, sizeof line - n, " %08x", values[t][field]);
            compare_line(tile_expect, line, "tile", step, t);
            if (tile_out)
                fprintf(tile_out, "%s\n", line);

            // A diode follows its gated switch one step later, so the first
            // three steps from rest are not checked.
            if (options.chatter && step > 2 && (state_now[t] ^ state_before[t]) != 0x3f)
                tb_fatal(format("chatter: tile %d went from state %02x to %02x in step %u, "
                                "every switch must change", t, state_before[t], state_now[t], step));
            state_before[t] = state_now[t];
        }
        tile_steps = step + 1;
    }

    void emit_gate_line(uint32_t step, uint32_t levels)
    {
        last_sample = levels;
        samples_taken++;
        if (step >= options.steps)
            return;
        char line[40];
        snprintf(line, sizeof line, "%u %08x", step, levels);
        compare_line(gate_expect, line, "gate", step, -1);
        if (gate_out)
            fprintf(gate_out, "%s\n", line);
        gate_steps = step + 1;
    }

    void compare_line(TraceReader *expect, const char *line, const char *kind, uint32_t step,
                      int tile)
    {
        if (!expect || !compare_enabled)
            return;
        std::string wanted;
        if (!expect->next(wanted))
            tb_fatal(format("%s trace: model trace %s ends before step %u", kind,
                            expect->name.c_str(), step));
        if (wanted == line) {
            lines_compared++;
            return;
        }

        std::vector<std::string> got = split_fields(line), want = split_fields(wanted);
        std::string field = "line length";
        for (size_t k = 0; k < std::max(got.size(), want.size()); k++) {
            std::string a = k < got.size() ? got[k] : "(none)";
            std::string b = k < want.size() ? want[k] : "(none)";
            if (a != b) {
                field = field_label(kind, k) + ": " + DESIGN_VIEW + " " + a + ", model " + b;
                break;
            }
        }
        std::string message = format("%s trace mismatch at step %u%s, %s (%s line %d)", kind, step,
                                     tile >= 0 ? (" tile " + std::to_string(tile)).c_str() : "",
                                     field.c_str(), expect->name.c_str(), expect->number);
        if (soft_compare) {
            if (!compare_missed)
                check(false, compare_context + message);
            compare_missed = true;
            return;
        }
        flush_traces();
        tb_fatal(message);
    }

    static std::string field_label(const char *kind, size_t k)
    {
        if (strcmp(kind, "tile") == 0) {
            static const char *head[4] = { "step", "tile", "state", "status" };
            return k < 4 ? head[k] : field_name(int(k) - 4);
        }
        if (k == 0)
            return "step";
        if (strcmp(kind, "dac") == 0)
            return "c" + std::to_string(k - 1);
        return "levels";
    }

    // ------------------------------------------------------------------------
    // DAC pins
    // ------------------------------------------------------------------------

    // A DAC latches at the rising edge of its strobe, and all eight DACs write
    // together, channel 2d with select 0 and then channel 2d+1 with select 1.
    void watch_dac_pins()
    {
        uint8_t wr = top->dac_wr;
        uint8_t rising = wr & ~dac_wr_last;
        bool held = dac_domain_held();
        bool hold_rose = held && !dac_hold_last;
        dac_wr_last = wr;
        dac_hold_last = held;
        if (!rising)
            return;

        // A hold that asserts while a strobe is low raises it at once. That
        // edge is allowed, and any later strobe is a write while held.
        if (hold_rose) {
            dac_hold_strobes++;
            return;
        }
        if (held) {
            dac_held_strobes++;
            return;
        }
        for (int d = 0; d < DACS; d++) {
            if (!(rising >> d & 1))
                continue;
            int channel = 2 * d + ((top->dac_sel >> d) & 1);
            on_dac_write(channel, dac_bus(d) ^ 0x2000);
        }
    }

#ifdef QEMT_NETLIST
    bool dac_domain_held() const { return false; }
#else
    bool dac_domain_held() const { return top->dac_hold; }
#endif

    // Buses at mid-scale, strobes high
    bool dac_pins_idle() const
    {
        if (top->dac_wr != 0xff)
            return false;
        for (int d = 0; d < DACS; d++)
            if (dac_bus(d) != 0x2000)
                return false;
        return true;
    }

    uint32_t dac_bus(int d) const
    {
        int bit = 14 * d;
        uint32_t low  = top->dac_d[bit / 32] >> (bit % 32);
        uint32_t high = (bit % 32) > 18 ? top->dac_d[bit / 32 + 1] << (32 - bit % 32) : 0;
        return (low | high) & 0x3fff;
    }

    void on_dac_write(int channel, uint32_t code)
    {
        if (dac_code[channel] != code) {
            dac_changes.push_back({ now, channel, code });
            dac_code[channel] = code;
        }
        dac_set[channel] = code;
        dac_set_mask |= 1u << channel;
        if (dac_set_mask == 0xffff) {
            dac_set_mask = 0;
            dac_set_time = now;
            dac_sets++;
            emit_dac_line();
        }
    }

    void emit_dac_line()
    {
        if (!dac_counting)
            return;
        uint32_t step = dac_steps++;
        if (step >= options.steps)
            return;
        char line[120];
        int n = snprintf(line, sizeof line, "%u", step);
        for (int c = 0; c < CHANNELS; c++)
            n += snprintf(line + n, sizeof line - n, " %04x", dac_set[c]);
        compare_line(dac_expect, line, "dac", step, -1);
        if (dac_out)
            fprintf(dac_out, "%s\n", line);
    }

    // ------------------------------------------------------------------------
    // Trace files
    // ------------------------------------------------------------------------

    void open_outputs()
    {
        if (options.out_dir.empty())
            return;
        std::string command = "mkdir -p '" + options.out_dir + "'";
        if (system(command.c_str()) != 0)
            tb_fatal("cannot create " + options.out_dir);
        tile_out = fopen((options.out_dir + "/tile.trace").c_str(), "w");
        dac_out  = fopen((options.out_dir + "/dac.trace").c_str(), "w");
        gate_out = fopen((options.out_dir + "/gate.trace").c_str(), "w");
        if (!tile_out || !dac_out || !gate_out)
            tb_fatal("cannot write traces in " + options.out_dir);
        fprintf(tile_out, "# tb_top tile trace\n");
        fprintf(dac_out, "# tb_top DAC trace\n");
        fprintf(gate_out, "# tb_top gate trace\n");
    }

    // Model traces, from step 0 at every run
    void open_expected()
    {
        auto open = [](const std::string &path, std::unique_ptr<TraceReader> &reader) {
            reader.reset();
            if (path.empty())
                return;
            reader = std::make_unique<TraceReader>();
            if (!reader->open(path))
                tb_fatal("cannot open model trace " + path);
        };
        open(options.expect_tile, tile_reader);
        open(options.expect_dac, dac_reader);
        open(options.expect_gate, gate_reader);
        tile_expect = tile_reader.get();
        dac_expect  = dac_reader.get();
        gate_expect = gate_reader.get();
    }

    void flush_traces()
    {
        if (tile_out) fflush(tile_out);
        if (dac_out) fflush(dac_out);
        if (gate_out) fflush(gate_out);
    }

    void close_outputs()
    {
        if (tile_out) fclose(tile_out);
        if (dac_out) fclose(dac_out);
        if (gate_out) fclose(gate_out);
        tile_out = dac_out = gate_out = nullptr;
    }

    // ------------------------------------------------------------------------
    // Run control
    // ------------------------------------------------------------------------

    // Step in progress at a time
    uint32_t step_at(sim_time_t time) const
    {
        for (auto entry = step_start_time.rbegin(); entry != step_start_time.rend(); ++entry)
            if (entry->second <= time)
                return entry->first;
        return NO_STEP;
    }

    std::string dac_set_text() const
    {
        std::string text;
        for (int c = 0; c < CHANNELS; c++) {
            char code[8];
            snprintf(code, sizeof code, "%s%04x", c ? " " : "", dac_set[c]);
            text += code;
        }
        return text;
    }

    void read_model_dac()
    {
        TraceReader reader;
        if (!reader.open(options.expect_dac))
            tb_fatal("the clk_dac reset trial needs --expect-dac");
        std::string line;
        while (reader.next(line)) {
            size_t space = line.find(' ');
            model_dac.push_back(space == std::string::npos ? "" : line.substr(space + 1));
        }
    }

#ifndef QEMT_NETLIST

    void start_run()
    {
        open_expected();
        write(REG_CONTROL, CONTROL_CLEAR, random_gap());
        tile_steps = gate_steps = dac_steps = 0;
        have_state = false;
        stimulus_next = 0;
        dac_counting = true;
        dac_set_mask = 0;
        write(REG_CONTROL, CONTROL_RUN, random_gap());
    }

    void stop_run()
    {
        write(REG_CONTROL, 0);
        run_for_ns(1200.0);
        if (top->core_running)
            tb_fatal("solver still running one step after RUN was cleared");
    }

    uint32_t current_step() const { return top->core_step; }

    // One piece of background traffic: a STEP read, or a read or rewrite of a
    // register whose value the image set.
    void background_access()
    {
        std::uniform_int_distribution<int> pick(0, 3);
        int kind = readback.empty() ? 0 : pick(random);

        if (kind == 0) {
            uint32_t before = current_step();
            uint32_t value  = read(REG_STEP, random_gap());
            uint32_t after  = current_step();
            bool inside = value >= before && value <= after;
            if (before == NO_STEP)
                inside = value == NO_STEP || value <= after;
            if (!inside)
                tb_fatal(format("STEP read %u while the solver went from %u to %u", value,
                                before, after));
            step_reads++;
            return;
        }

        auto entry = readback.begin();
        std::advance(entry, random() % readback.size());
        if (kind == 3) {
            write(entry->first, entry->second.first, random_gap());
            return;
        }
        uint32_t value = read(entry->first, random_gap()) & entry->second.second;
        if (value != entry->second.first)
            tb_fatal(format("register %06x read %08x, image wrote %08x", entry->first, value,
                            entry->second.first));
        register_reads++;
    }

    void run_until_traced(uint32_t steps)
    {
        sim_time_t limit = now + sim_time_t(steps + 30) * 1000 * FS_PER_NS;
        while (tile_steps < steps || gate_steps < steps || (dac_expect && dac_steps < steps)) {
            background_access();
            if (now > limit)
                tb_fatal(format("traces stopped: %u tile, %u gate, %u DAC steps of %u", tile_steps,
                                gate_steps, dac_steps, steps));
        }
    }

    void run_steps_with_traffic(uint32_t steps)
    {
        uint32_t end = current_step() + steps;
        while (current_step() == NO_STEP || current_step() < end)
            background_access();
    }

#endif

    void summary(const char *scenario)
    {
        printf("%s: %llu trace lines matched, %llu steps of exactly %d cycles, "
               "%llu bus accesses (%llu STEP reads, %llu register reads)\n",
               scenario, (unsigned long long)lines_compared, (unsigned long long)steps_timed,
               STEP_CYCLES, (unsigned long long)accesses, (unsigned long long)step_reads,
               (unsigned long long)register_reads);
        uint64_t fields_updated = 0;
        for (int t = 0; t < TILES; t++)
            for (int field = 0; field < 91; field++)
                fields_updated += tap_updates[t][field] > 0;
        printf("%s: %llu of %d trace fields updated, each only in its own cycle\n", scenario,
               (unsigned long long)fields_updated, TILES * 91);
        printf("%s: clock offsets (ppm) solver %+.0f gate %+.0f dac %+.0f host %+.0f sdram %+.0f "
               "osc %+.0f rx %+.0f\n", scenario,
               clocks[CLK_SOLVER].offset * 1e6, clocks[CLK_GATE].offset * 1e6,
               clocks[CLK_DAC].offset * 1e6, clocks[CLK_HOST].offset * 1e6,
               clocks[CLK_SDRAM].offset * 1e6, clocks[CLK_OSC].offset * 1e6,
               clocks[CLK_RX].offset * 1e6);
    }

    // Every field that the circuit drives must have changed at least once,
    // or its update slot was never checked.
    void require_updates(int slots)
    {
        for (int t = 0; t < TILES; t++) {
            int currents = 0, histories = 0;
            for (int field = 0; field < 91; field++) {
                bool updated = tap_updates[t][field] > 0;
                if (field >= 12 && field < 42)
                    currents += updated;
                else if (field >= 42 && field < 72)
                    histories += updated;
                else if (!updated)
                    tb_fatal(format("schedule: tile %d %s never changed, so its slot was not checked",
                                    t, field_name(field).c_str()));
            }
            if (currents < slots || histories < slots)
                tb_fatal(format("schedule: tile %d updated %d i and %d h fields, %d required", t,
                                currents, histories, slots));
        }
        printf("schedule: every node, line and state field and at least %d element slots of "
               "every tile updated\n", slots);
    }

    // ------------------------------------------------------------------------
    // RGMII
    // ------------------------------------------------------------------------

    // One RXC cycle: the low nibble with RX_DV at the rising edge, the high
    // nibble with RX_DV xor RX_ER at the falling edge.
    struct RxCycle {
        uint8_t low, high, ctl_rise, ctl_fall;
    };

    void queue_frame(const std::vector<uint8_t> &wire, int gap)
    {
        for (int k = 0; k < 7; k++)
            rx_queue.push_back({ 0x5, 0x5, 1, 1 });
        rx_queue.push_back({ 0x5, 0xd, 1, 1 });
        for (uint8_t value : wire)
            rx_queue.push_back({ uint8_t(value & 0xf), uint8_t(value >> 4), 1, 1 });
        queue_idle(gap);
    }

    void queue_idle(int cycles)
    {
        for (int k = 0; k < cycles; k++)
            rx_queue.push_back({ 0, 0, 0, 0 });
    }

    // The design samples each half at the edge that ends it, so the next
    // half is driven right after an edge.
    void rgmii_receive_edge(bool rising)
    {
        if (rising) {
            const RxCycle *cycle = rx_position < rx_queue.size() ? &rx_queue[rx_position] : nullptr;
            top->rgmii_rxd    = cycle ? cycle->high : 0;
            top->rgmii_rx_ctl = cycle ? cycle->ctl_fall : 0;
            return;
        }
        if (rx_position < rx_queue.size())
            rx_position++;
        const RxCycle *cycle = rx_position < rx_queue.size() ? &rx_queue[rx_position] : nullptr;
        top->rgmii_rxd    = cycle ? cycle->low : 0;
        top->rgmii_rx_ctl = cycle ? cycle->ctl_rise : 0;
    }

    // TXD carries bits 3:0 while the transmit clock is high and bits 7:4
    // while it is low. Bus accesses are taken at their acknowledge.
    void rgmii_transmit_edge(bool rising)
    {
        if (rising) {
            tx_low = top->rgmii_txd;
            tx_enable = top->rgmii_tx_ctl;
#ifndef QEMT_NETLIST
            if (top->bus_ack)
                bus_log.push_back({ bool(top->bus_we), uint32_t(top->bus_addr),
                                    top->bus_we ? uint32_t(top->bus_wdata) : uint32_t(top->bus_rdata),
                                    bool(top->bus_err) });
#endif
            return;
        }
        if (tx_enable) {
            tx_frame.push_back(uint8_t(tx_low | top->rgmii_txd << 4));
        } else if (!tx_frame.empty()) {
            tx_frames.push_back(tx_frame);
            tx_frame.clear();
            if (frame_hook)
                frame_hook();
        }
    }

    // ------------------------------------------------------------------------
    // State
    // ------------------------------------------------------------------------

    Options                  options;
    VerilatedContext        *context;
    std::unique_ptr<Vtb_top> top;
    std::mt19937             random;
    DriftClock               clocks[CLOCKS];
    sim_time_t               now = 0;
    uint64_t                 checks = 0, misses = 0;

    enum { BUS_IDLE, BUS_GAP, BUS_WAIT, BUS_DONE } bus_state = BUS_IDLE;
    int       bus_gap = 0;
    bool      bus_write = false, bus_acked = false;
    uint32_t  bus_addr = 0, bus_wdata = 0, bus_cycles = 0;
    Response  bus_response {};
    sim_time_t bus_start = 0;
    sim_time_t control_latency = 200 * FS_PER_NS;
    uint64_t  accesses = 0, step_reads = 0, register_reads = 0;
    std::map<uint32_t, std::pair<uint32_t, uint32_t>> readback;

    std::vector<GateLine> stimulus;
    size_t    stimulus_next = 0;
    bool      follow_stimulus = true;
    std::deque<std::pair<sim_time_t, uint32_t>> gate_events;
    uint32_t  gate_level = 0;
    std::vector<sim_time_t> latency_edges;
    bool      watch_gate_events = false;
    uint32_t  gate_edge_count[32] = {};

    bool      marker_last = false, marker_counting = false;
    sim_time_t solver_rise_last = 0;
    uint32_t  markers = 0;

    int       last_cycle = -1;
    uint32_t  last_step = NO_STEP;
    int       cycles_in_step = 0;
    uint64_t  steps_timed = 0;
    std::map<uint32_t, sim_time_t> step_start_time;
    uint32_t  previous_taps[TILES][TAP_FIELDS] = {};
    bool      have_taps = false;
    uint64_t  tap_updates[TILES][91] = {};
    uint128_t update_cycles[TILES][91] = {};
    uint32_t  state_now[TILES] = {}, state_before[TILES] = {};
    bool      have_state = false;
    uint32_t  last_sample = 0;
    uint64_t  samples_taken = 0;

    FILE     *tile_out = nullptr, *dac_out = nullptr, *gate_out = nullptr;
    std::unique_ptr<TraceReader> tile_reader, dac_reader, gate_reader;
    TraceReader *tile_expect = nullptr, *dac_expect = nullptr, *gate_expect = nullptr;
    bool      compare_enabled = true;
    bool      soft_compare = false, compare_missed = false;
    std::string compare_context;
    uint64_t  lines_compared = 0;
    uint32_t  tile_steps = 0, gate_steps = 0, dac_steps = 0;

    uint8_t   dac_wr_last = 0xff;
    bool      dac_hold_last = false;
    uint64_t  dac_hold_strobes = 0;
    uint32_t  dac_code[CHANNELS] = {};
    uint32_t  dac_set[CHANNELS] = {};
    uint32_t  dac_set_mask = 0;
    sim_time_t dac_set_time = 0;
    uint64_t  dac_sets = 0, dac_held_strobes = 0;
    bool      dac_counting = false;
    std::vector<DacChange> dac_changes;
    std::vector<std::string> model_dac;

    struct BusAccess {
        bool     write;
        uint32_t addr, value;
        bool     err;
    };
    bool      host_link = false;
    std::vector<RxCycle> rx_queue;
    size_t    rx_position = 0;
    uint8_t   tx_low = 0;
    bool      tx_enable = false;
    std::vector<uint8_t> tx_frame;
    std::vector<std::vector<uint8_t>> tx_frames;
    std::vector<BusAccess> bus_log;

    std::function<void()> solver_hook, frame_hook;
    std::vector<std::pair<sim_time_t, uint32_t>> gate_log;
    DriftClock watchdog_clock;
    bool      watchdog_running = false;
    std::function<void()> flash_edge;
};

// ============================================================================
// Scenarios
// ============================================================================

static std::vector<RegWrite> load_inputs(Bench &bench)
{
    const Options &options = bench.options;
    if (options.image.empty() || options.stimulus.empty())
        tb_fatal(options.scenario + " needs --image and --stimulus");
    std::vector<RegWrite> image = read_image(options.image);
    bench.stimulus   = read_stimulus(options.stimulus);
    bench.gate_level = bench.stimulus[0].levels;
    bench.collect_readback(image);
    bench.collect_readouts(image);
    return image;
}

#ifndef QEMT_NETLIST

// The write checks below need a program word that the image leaves idle.
static void require_idle_word(const std::vector<RegWrite> &image)
{
    for (const RegWrite &entry : image) {
        if ((entry.addr == IDLE_WORD || entry.addr == IDLE_WORD + 1) && entry.data != 0) {
            char text[160];
            snprintf(text, sizeof text, "image line %d writes %08x to the program word at %06x, "
                     "which must be idle", entry.line, entry.data, entry.addr);
            tb_fatal(text);
        }
    }
}

// ----------------------------------------------------------------------------
// Comparison with the bit-exact model
// ----------------------------------------------------------------------------

static int scenario_compare(Bench &bench)
{
    std::vector<RegWrite> image = load_inputs(bench);
    bench.power_up();
    double load_start = bench.now_ns();
    bench.load_image(image);
    printf("compare: image of %zu writes loaded in %.1f us\n", image.size(),
           (bench.now_ns() - load_start) / 1000.0);
    bench.open_outputs();

    bench.start_run();
    bench.run_until_traced(bench.options.steps);
    bench.stop_run();
    bench.close_outputs();

    if (bench.options.chatter)
        printf("compare: every switch of every tile changed state in every step\n");
    if (bench.options.require_slots > 0)
        bench.require_updates(bench.options.require_slots);
    bench.summary("compare");
    return 0;
}

// ----------------------------------------------------------------------------
// Error responses
// ----------------------------------------------------------------------------

static int scenario_errors(Bench &bench)
{
    std::vector<RegWrite> image = load_inputs(bench);
    require_idle_word(image);
    bench.power_up();
    bench.load_image(image);
    bench.start_run();
    bench.run_steps_with_traffic(5);

    // Unmapped addresses, including the holes of the capture and flash maps
    const uint32_t refused[] = {
        0x000005, 0x000010, 0x0000ff, 0x000100, 0x0fffff, 0x504000, 0x5fffff,
        0x600002, 0x6000ff, 0x700040, 0x700200, 0x7fffff,
        0x80000e, 0x8000ff, 0x800100, 0x8fffff, REG_FLASH + 0x07, REG_FLASH + 0xff, 0x900100, 0x9fffff,
        0xa00000, 0xbfffff, 0xf00000, 0xffffff,
    };
    std::vector<uint32_t> addresses(std::begin(refused), std::end(refused));
    addresses.insert(addresses.end(), bench.options.refuse.begin(), bench.options.refuse.end());
    for (uint32_t addr : addresses) {
        Response response = bench.access(false, addr, 0, bench.random_gap());
        bench.check(response.err, bench.format("read %06x: hb_err expected (unmapped or not built)",
                                               addr));
        bench.check(response.rdata == 0, bench.format("read %06x refused with data %08x, not 0",
                                                      addr, response.rdata));
        bench.expect_error(true, addr, 0x12345678, "unmapped or not built");
        bench.background_access();
    }

    // Memory regions refuse writes while RUN is set, and the entry keeps
    // its value, which the trace comparison below shows. The program word is
    // idle in the image and the value would add a readout.
    const uint32_t program = IDLE_WORD;
    bench.expect_error(true, program, IDLE_READOUT, "program write while RUN is set");
    bench.expect_error(true, program + 1, 0, "program write while RUN is set");
    bench.expect_error(true, TILE_BASE + 0x10000, 0x3f800000, "inverse write while RUN is set");
    bench.expect_error(true, TILE_BASE + 0x20001, 0, "coefficient write while RUN is set");
    bench.expect_error(true, TILE_BASE + 0x40000, 0, "switch write while RUN is set");
    bench.run_steps_with_traffic(5);

    // A held domain answers with hb_err. The CONTROL write that holds it is
    // answered normally.
    bench.write(REG_CONTROL, CONTROL_RUN | 1u << (8 + DOMAIN_GATE));
    bench.check(bench.wait_status(DOMAIN_GATE, true), "STATUS shows clk_gate held");
    bench.expect_held_error(false, REG_FILTER, 0, "clk_gate held");
    bench.expect_held_error(true, REG_FILTER, 3, "clk_gate held");
    bench.expect_held_error(false, REG_LEVELS, 0, "clk_gate held");
    bench.write(REG_CONTROL, CONTROL_RUN);
    bench.check(bench.wait_status(DOMAIN_GATE, false), "STATUS shows clk_gate released");

    bench.write(REG_CONTROL, 1u << (8 + DOMAIN_SOLVER));
    bench.check(bench.wait_status(DOMAIN_SOLVER, true), "STATUS shows clk_solver held");
    bench.expect_held_error(false, REG_STEP, 0, "clk_solver held");
    bench.expect_held_error(false, TILE_BASE, 0, "clk_solver held");
    bench.expect_held_error(true, TILE_BASE + 2 * TILE_STRIDE, 1, "clk_solver held");
    bench.expect_held_error(false, 0x500000, 0, "clk_solver held");
    bench.expect_held_error(false, 0x700001, 0, "clk_solver held");
    bench.expect_error(true, REG_CONTROL, CONTROL_RUN | 1u << (8 + DOMAIN_SOLVER), "RUN while held");
    bench.expect_error(true, REG_CONTROL, CONTROL_CLEAR | 1u << (8 + DOMAIN_SOLVER), "CLEAR while held");
    bench.check((bench.read(REG_CONTROL) & CONTROL_RUN) == 0, "RUN reads 0 while clk_solver is held");
    bench.write(REG_CONTROL, 0);

    bench.write(REG_CONTROL, 1u << (8 + DOMAIN_SDRAM));
    bench.check(bench.wait_status(DOMAIN_SDRAM, true), "STATUS shows clk_sdram held");
    bench.check((bench.read(REG_CAP_STATUS) & CAP_SDRAM_READY) == 0, "SDRAM not ready while clk_sdram is held");
    bench.expect_error(true, REG_CAP_CONTROL, 1, "ARM while clk_sdram is held");
    bench.write(REG_CONTROL, 0);

    // The design answers normally afterwards.
    bench.run_for_ns(500.0);
    bench.check(bench.read(REG_ID) == ID_VALUE, "ID after the error accesses");
    bench.check((bench.read(REG_STATUS) & 0xf01) == 0, "STATUS clear after the error accesses");

    printf("errors: %llu checks, %llu misses, %llu bus accesses\n",
           (unsigned long long)bench.checks, (unsigned long long)bench.misses,
           (unsigned long long)bench.accesses);
    return bench.misses ? 1 : 0;
}

// ----------------------------------------------------------------------------
// Reset of one domain alone
// ----------------------------------------------------------------------------

struct ResetTrial {
    Domain   domain;
    int      gap;
    Response first;
    bool     first_refused;
};

static const uint32_t INIT_STATE_MARK = 0x2a;

// Asserts the hold of one domain while it carries traffic, checks what the
// held domain and the others show, releases it and issues the first access
// 'gap' host cycles after the release.
static void reset_trial(Bench &bench, const std::vector<RegWrite> &image, Domain domain, int gap)
{
    const uint32_t hold       = 1u << (8 + domain);
    const uint32_t probe_tile = TILE_BASE + 3 * TILE_STRIDE;
    const uint32_t mark_tile  = TILE_BASE + 2 * TILE_STRIDE;
    const uint32_t program    = IDLE_WORD;
    const std::string tag = std::string(domain_name[domain]) + " gap " + std::to_string(gap) + ": ";

    bench.run_steps_with_traffic(2);
    bench.dac_held_strobes = 0;

    // ------------------------------------------------------------------------
    // Traffic, then the hold
    // ------------------------------------------------------------------------

    // Odd trials hold clk_solver while it is stopped with the low half of a
    // program word written. The word is idle in the image, and the low half
    // would add a readout at cycle 89 if it were committed after the reset.
    bool stopped_with_half = domain == DOMAIN_SOLVER && gap % 2 == 1;
    uint32_t pins = 0;

    switch (domain) {
    case DOMAIN_SOLVER:
        bench.expect_error(true, program, IDLE_READOUT, tag + "program write while RUN is set");
        bench.write(mark_tile, INIT_STATE_MARK);
        if (stopped_with_half) {
            bench.stop_run();
            bench.write(program, IDLE_READOUT);
            bench.write(REG_CONTROL, hold);
        } else {
            bench.write(REG_CONTROL, CONTROL_RUN | hold);
        }
        break;

    case DOMAIN_GATE:
        bench.follow_stimulus = false;
        for (int k = 0; k < 24; k++)
            bench.gate_events.emplace_back(bench.now + (k + 1) * 23 * FS_PER_NS,
                                           uint32_t(bench.random()));
        bench.read(REG_LEVELS);
        bench.write(REG_FILTER, 2);
        bench.write(REG_CONTROL, CONTROL_RUN | hold);
        break;

    case DOMAIN_DAC: {
        // Aim the hold at a different point of the bus write in each trial.
        // The hold asserts at the edge that acknowledges the CONTROL write.
        uint64_t sets = bench.dac_sets;
        while (bench.dac_sets == sets)
            bench.advance();
        sim_time_t aim = bench.dac_set_time + sim_time_t(1000 - 60 + 15 * gap) * FS_PER_NS
                         - bench.control_latency;
        while (bench.now < aim)
            bench.advance();
        bench.write(REG_CONTROL, CONTROL_RUN | hold);
        break;
    }

    case DOMAIN_SDRAM:
        bench.write(REG_CONTROL, CONTROL_RUN | hold);
        break;
    }

    // ------------------------------------------------------------------------
    // While held
    // ------------------------------------------------------------------------

    bench.check(bench.wait_status(domain, true), tag + "STATUS shows the hold");
    switch (domain) {
    case DOMAIN_SOLVER:
        bench.expect_held_error(false, REG_STEP, 0, tag + "STEP while held");
        bench.expect_held_error(true, probe_tile, INIT_STATE_MARK, tag + "tile write while held");
        bench.expect_held_error(true, program + 1, 0, tag + "odd half while held");
        bench.expect_held_error(false, 0x700001, 0, tag + "DAC mapper while held");
        bench.expect_error(true, REG_CONTROL, CONTROL_RUN | hold, tag + "RUN while held");
        bench.check((bench.read(REG_CONTROL) & CONTROL_RUN) == 0, tag + "RUN reads 0 while held");
        bench.run_for_ns(3000.0);
        bench.check(bench.dac_pins_idle(), tag + "DAC buses at mid-scale, strobes idle while held");
        break;

    case DOMAIN_GATE: {
        bench.expect_held_error(false, REG_LEVELS, 0, tag + "LEVELS while held");
        bench.expect_held_error(true, REG_FILTER, 7, tag + "FILTER while held");

        // Pins steady from here on, some of them high
        bench.gate_events.clear();
        pins = uint32_t(bench.random()) | 1u;
        bench.gate_events.emplace_back(bench.now + 10 * FS_PER_NS, pins);
        uint64_t samples = bench.samples_taken;
        while (bench.samples_taken < samples + 2)
            bench.background_access();
        bench.check(bench.last_sample == 0,
                    tag + bench.format("the solver samples %08x while clk_gate is held, doc gives 0",
                                       bench.last_sample));
        break;
    }

    case DOMAIN_DAC:
        bench.run_steps_with_traffic(3);
        bench.check(bench.dac_pins_idle(), tag + "DAC buses at mid-scale, strobes idle while held");
        break;

    case DOMAIN_SDRAM:
        bench.check((bench.read(REG_CAP_STATUS) & CAP_SDRAM_READY) == 0, tag + "SDRAM not ready while held");
        bench.expect_error(true, REG_CAP_CONTROL, 1, tag + "ARM while held");
        bench.run_steps_with_traffic(2);
        break;
    }
    bench.check(bench.dac_held_strobes == 0,
                tag + bench.format("%llu DAC write strobes while the bus was held",
                                   (unsigned long long)bench.dac_held_strobes));

    // ------------------------------------------------------------------------
    // Release, then the first access after 'gap' idle host cycles
    // ------------------------------------------------------------------------

    for (int k = 0; k < 32; k++)
        bench.gate_edge_count[k] = 0;
    bench.watch_gate_events = domain == DOMAIN_GATE;
    bench.write(REG_CONTROL, domain == DOMAIN_SOLVER ? 0 : CONTROL_RUN);
    sim_time_t released_at = bench.now;
    uint64_t sets_at_release = bench.dac_sets;

    Response first {};
    switch (domain) {
    case DOMAIN_SOLVER:
        first = bench.access(true, probe_tile, INIT_STATE_MARK, gap);
        break;
    case DOMAIN_GATE:
        first = bench.access(true, REG_FILTER, 5, gap);
        break;
    case DOMAIN_DAC:
        first = bench.access(false, REG_ID, 0, gap);
        bench.check(!first.err && first.rdata == ID_VALUE, tag + "ID read after the release");
        break;
    case DOMAIN_SDRAM:
        // The capture registers sit in clk_solver, and the SDRAM takes
        // 200 us to initialize after the release.
        first = bench.access(false, REG_CAP_STATUS, 0, gap);
        bench.check(!first.err && (first.rdata & CAP_SDRAM_READY) == 0,
                    tag + bench.format("CAP_STATUS after the release: err %d, %08x", first.err, first.rdata));
        break;
    }

    // ------------------------------------------------------------------------
    // Served once or refused, nothing lost, doubled or stale
    // ------------------------------------------------------------------------

    bench.check(bench.wait_status(domain, false), tag + "STATUS shows the release");
    switch (domain) {
    case DOMAIN_SOLVER: {
        uint32_t value  = bench.read(probe_tile);
        uint32_t wanted = first.err ? 0 : INIT_STATE_MARK;
        bench.check(value == wanted, tag + bench.format("first access %s, INIT_STATE reads %02x, "
                                                        "expected %02x", first.err ? "refused" :
                                                        "served", value, wanted));
        value = bench.read(mark_tile);
        bench.check(value == 0, tag + bench.format("INIT_STATE written before the reset reads %02x "
                                                   "after it, expected 0", value));
        bench.check((bench.read(REG_STATUS) & 0x101) == 0, tag + "stopped and released");
        bench.check(bench.read(REG_STEP) == NO_STEP, tag + "STEP cleared by the reset");

        // The odd half commits zeros below, never the low half from before
        // the reset. The run below against the model shows which it was.
        bench.write(program + 1, 0);
        bench.load_image(image, true);
        bench.start_run();
        break;
    }

    case DOMAIN_GATE: {
        uint32_t value  = bench.read(REG_FILTER);
        uint32_t wanted = first.err ? 0 : 5;
        bench.check(value == wanted, tag + bench.format("first access %s, FILTER reads %u, "
                                                        "expected %u", first.err ? "refused" :
                                                        "served", value, wanted));
        uint64_t samples = bench.samples_taken;
        while (bench.samples_taken < samples + 3)
            bench.background_access();
        bench.check(bench.last_sample == pins,
                    tag + bench.format("samples after the release %08x, pins %08x",
                                       bench.last_sample, pins));
        bench.check(bench.read(REG_LEVELS) == pins, tag + "LEVELS equal the pins after the release");
        for (int k = 0; k < 32; k++) {
            uint32_t wanted_edges = pins >> k & 1;
            bench.check(bench.gate_edge_count[k] == wanted_edges,
                        tag + bench.format("input %d, %s, gave %u edge events after the release, "
                                           "expected %u", k, wanted_edges ? "high" : "low",
                                           bench.gate_edge_count[k], wanted_edges));
        }
        bench.watch_gate_events = false;
        bench.write(REG_FILTER, 0);
        break;
    }

    case DOMAIN_DAC: {
        while (bench.dac_sets == sets_at_release)
            bench.advance();
        uint32_t step = bench.step_at(bench.dac_set_time) - 1;
        std::string codes = bench.dac_set_text();
        bench.check(bench.step_start_time.at(step + 1) > released_at,
                    tag + bench.format("first write after the release carries step %u, which "
                                       "ended before the release", step));
        bench.check(step < bench.model_dac.size() && codes == bench.model_dac[step],
                    tag + bench.format("first write after the release: codes %s, model step %u "
                                       "has %s", codes.c_str(), step,
                                       step < bench.model_dac.size()
                                           ? bench.model_dac[step].c_str() : "(none)"));
        break;
    }

    case DOMAIN_SDRAM:
        bench.check(bench.read(REG_ID) == ID_VALUE, tag + "ID after the release");
        break;
    }
}

static int scenario_resets(Bench &bench)
{
    std::vector<RegWrite> image = load_inputs(bench);
    int domain = -1;
    for (int d = 0; d < 4; d++)
        if (bench.options.domain == domain_name[d])
            domain = d;
    if (domain < 0)
        tb_fatal("resets needs --domain solver, gate, dac or sdram");
    require_idle_word(image);

    bench.power_up();
    bench.load_image(image);
    bench.start_run();

    // Before any reset the traces must match the model.
    bench.run_until_traced(std::min<uint32_t>(bench.options.steps, 20));

    // The clk_gate trial moves the pins off the stimulus and the clk_dac
    // trial drops code sets, so those traces are not compared after them.
    if (domain == DOMAIN_GATE)
        bench.compare_enabled = false;
    if (domain == DOMAIN_DAC) {
        bench.dac_counting = false;
        bench.read_model_dac();
    }

    for (int gap = 0; gap < bench.options.gaps; gap++)
        reset_trial(bench, image, Domain(domain), gap);

    // After the last trial the run goes on and, apart from the clk_gate
    // trial, matches the model again.
    if (domain == DOMAIN_SOLVER) {
        bench.tile_steps = bench.gate_steps = bench.dac_steps = 0;
        bench.run_until_traced(std::min<uint32_t>(bench.options.steps, 20));
    } else {
        bench.run_steps_with_traffic(5);
    }

    printf("resets %s: %d trials, %llu checks, %llu misses, %llu trace lines matched, "
           "%llu bus accesses\n", domain_name[domain], bench.options.gaps,
           (unsigned long long)bench.checks, (unsigned long long)bench.misses,
           (unsigned long long)bench.lines_compared, (unsigned long long)bench.accesses);
    printf("resets %s: %llu strobes raised by a hold that met a low strobe\n", domain_name[domain],
           (unsigned long long)bench.dac_hold_strobes);
    return bench.misses ? 1 : 0;
}

// ----------------------------------------------------------------------------
// Gate edge to DAC pin latency
// ----------------------------------------------------------------------------

static int scenario_latency(Bench &bench)
{
    std::vector<RegWrite> image = load_inputs(bench);
    bench.power_up();
    bench.load_image(image);
    bench.open_outputs();
    bench.start_run();

    uint32_t last_line_step = bench.stimulus.back().step;
    while (bench.current_step() == NO_STEP || bench.current_step() < last_line_step + 6)
        bench.background_access();

    int channel = bench.options.latency_dac;
    double worst = -1.0;
    int worst_point = -1;
    int point = 0;
    for (sim_time_t edge : bench.latency_edges) {
        // The channel must be settled before the edge for the change to be
        // the edge's own.
        sim_time_t settled_from = edge - 2000 * FS_PER_NS;
        sim_time_t response = -1;
        bool settled = true;
        for (const DacChange &change : bench.dac_changes) {
            if (change.channel != channel)
                continue;
            if (change.time >= settled_from && change.time < edge)
                settled = false;
            if (change.time >= edge) {
                response = change.time;
                break;
            }
        }
        auto start = std::upper_bound(bench.step_start_time.begin(), bench.step_start_time.end(),
                                      edge, [](sim_time_t t, const auto &entry) {
                                          return t < entry.second;
                                      });
        double offset = start == bench.step_start_time.begin() ? 0.0
                        : double(edge - std::prev(start)->second) / FS_PER_NS;
        if (!settled)
            tb_fatal(bench.format("latency: channel %d changed in the 2 us before edge %d", channel,
                                  point));
        if (response < 0)
            tb_fatal(bench.format("latency: no DAC change after edge %d", point));

        // A frame is written in 100 ns, so a change of another channel in
        // that time is a later write of the same frame.
        for (const DacChange &change : bench.dac_changes) {
            if (change.channel != channel && change.time > response
                && change.time < response + 100 * FS_PER_NS)
                tb_fatal(bench.format("latency: channel %d is written %.1f ns after channel %d in the "
                                      "frame of edge %d", change.channel,
                                      double(change.time - response) / FS_PER_NS, channel, point));
        }
        double latency = double(response - edge) / FS_PER_NS;
        printf("latency: edge %2d at %6.1f ns into its step, DAC channel %d after %7.1f ns\n",
               point, offset, channel, latency);
        if (latency > worst) {
            worst = latency;
            worst_point = point;
        }
        point++;
    }
    if (point == 0)
        tb_fatal("latency: the stimulus has no rising edge on the measured gate");

    printf("latency: %d edges, DAC channel %d, worst %.1f ns at edge %d, limit %.0f ns\n", point, channel,
           worst, worst_point, bench.options.latency_limit);
    if (!bench.options.record.empty()) {
        FILE *record = fopen(bench.options.record.c_str(), "a");
        if (record) {
            fprintf(record, "latency %s: %d edges, DAC channel %d, worst %.1f ns at edge %d\n",
                    bench.options.image.c_str(), point, channel, worst, worst_point);
            fclose(record);
        }
    }
    if (worst > bench.options.latency_limit)
        tb_fatal(bench.format("latency: worst %.1f ns is over the limit of %.0f ns", worst,
                              bench.options.latency_limit));
    return 0;
}

#endif

// ----------------------------------------------------------------------------
// Host link
// ----------------------------------------------------------------------------

static std::vector<uint8_t> hex_bytes(const std::string &text, const std::string &where)
{
    if (text.size() % 2)
        tb_fatal(where + ": odd number of hex digits");
    std::vector<uint8_t> bytes;
    for (size_t k = 0; k < text.size(); k += 2)
        bytes.push_back(uint8_t(std::stoul(text.substr(k, 2), nullptr, 16)));
    return bytes;
}

static std::string bytes_hex(const std::vector<uint8_t> &bytes)
{
    std::string text;
    char digits[4];
    for (uint8_t value : bytes) {
        snprintf(digits, sizeof digits, "%02x", value);
        text += digits;
    }
    return text;
}

// One line of a host link case that puts something on the wire, with the
// replies and register bus accesses that the case expects from it
struct HostReply {
    std::vector<uint8_t> frame;
    bool optional;
};

struct HostRequest {
    std::vector<uint8_t> frame;
    int idle = 0;
    std::vector<HostReply> replies;
    std::vector<Bench::BusAccess> accesses;
};

static std::vector<HostRequest> read_host_case(const std::string &path)
{
    std::ifstream in(path);
    if (!in)
        tb_fatal("cannot open host case " + path);

    std::vector<HostRequest> requests;
    std::string text;
    for (int number = 1; std::getline(in, text); number++) {
        std::vector<std::string> fields = split_fields(text);
        std::string where = path + ":" + std::to_string(number);
        if (fields.empty() || fields[0][0] == '#')
            continue;
        if (fields[0] == "send" && fields.size() == 2) {
            requests.push_back({});
            requests.back().frame = hex_bytes(fields[1], where);
        } else if (fields[0] == "idle" && fields.size() == 2) {
            requests.push_back({});
            requests.back().idle = std::stoi(fields[1]);
        } else if ((fields[0] == "expect" || fields[0] == "may") && fields.size() == 2) {
            if (requests.empty())
                tb_fatal(where + ": reply before any frame");
            requests.back().replies.push_back({ hex_bytes(fields[1], where), fields[0] == "may" });
        } else if ((fields[0] == "write" || fields[0] == "read") && fields.size() == 3) {
            if (requests.empty())
                tb_fatal(where + ": bus access before any frame");
            requests.back().accesses.push_back({ fields[0] == "write",
                                                 uint32_t(std::stoul(fields[1], nullptr, 16)),
                                                 uint32_t(std::stoul(fields[2], nullptr, 16)), false });
        } else if (fields[0] == "device" || fields[0] == "memory" || fields[0] == "fault") {
            continue;
        } else {
            tb_fatal(where + ": unknown line '" + text + "'");
        }
    }
    return requests;
}

// Every sent frame starts with the preamble and SFD.
static std::vector<uint8_t> strip_preamble(Bench &bench, size_t k)
{
    static const uint8_t preamble[8] = { 0x55, 0x55, 0x55, 0x55, 0x55, 0x55, 0x55, 0xd5 };
    std::vector<uint8_t> frame = bench.tx_frames[k];
    if (frame.size() < 8 || memcmp(frame.data(), preamble, 8) != 0)
        tb_fatal(bench.format("host: frame %zu sent without preamble and SFD", k));
    frame.erase(frame.begin(), frame.begin() + 8);
    return frame;
}

#ifndef QEMT_NETLIST

static void check_bus_log(Bench &bench, const std::vector<Bench::BusAccess> &accesses)
{
    for (size_t k = 0; k < std::max(accesses.size(), bench.bus_log.size()); k++) {
        if (k >= accesses.size() || k >= bench.bus_log.size())
            tb_fatal(bench.format("host: %zu bus accesses made, %zu expected", bench.bus_log.size(),
                                  accesses.size()));
        const Bench::BusAccess &made = bench.bus_log[k], &wanted = accesses[k];
        if (made.write != wanted.write || made.addr != wanted.addr || made.value != wanted.value)
            tb_fatal(bench.format("host: bus access %zu is %s %06x %08x, expected %s %06x %08x", k,
                                  made.write ? "write" : "read", made.addr, made.value,
                                  wanted.write ? "write" : "read", wanted.addr, wanted.value));
    }
}

// Sends the frames of a host link case through the RGMII pins and compares
// the frames sent back and the register bus accesses with the case.
static int scenario_host(Bench &bench)
{
    std::vector<HostRequest> requests = read_host_case(bench.options.host_case);
    std::vector<HostReply> replies;
    std::vector<Bench::BusAccess> accesses;
    for (const HostRequest &request : requests) {
        if (request.frame.empty())
            bench.queue_idle(request.idle);
        else
            bench.queue_frame(request.frame, 12);
        replies.insert(replies.end(), request.replies.begin(), request.replies.end());
        accesses.insert(accesses.end(), request.accesses.begin(), request.accesses.end());
    }

    bench.power_up();
    bench.top->sim_sel = 0;
    bench.host_link = true;
    while (bench.rx_position < bench.rx_queue.size())
        bench.advance();
    bench.run_for_ns(20000.0);

    size_t next = 0;
    for (size_t k = 0; k < bench.tx_frames.size(); k++) {
        std::vector<uint8_t> frame = strip_preamble(bench, k);
        while (next < replies.size() && replies[next].optional && replies[next].frame != frame)
            next++;
        if (next >= replies.size())
            tb_fatal(bench.format("host: frame %zu sent, none expected: %s", k, bytes_hex(frame).c_str()));
        if (replies[next].frame != frame)
            tb_fatal(bench.format("host: frame %zu differs\n  sent     %s\n  expected %s", k,
                                  bytes_hex(frame).c_str(), bytes_hex(replies[next].frame).c_str()));
        next++;
    }
    while (next < replies.size() && replies[next].optional)
        next++;
    if (next < replies.size())
        tb_fatal(bench.format("host: %zu of %zu expected frames were not sent", replies.size() - next,
                              replies.size()));
    check_bus_log(bench, accesses);

    printf("host: %zu frames sent and matched, %zu bus accesses matched\n", bench.tx_frames.size(),
           bench.bus_log.size());
    return 0;
}

#endif

// ----------------------------------------------------------------------------
// Pins only
// ----------------------------------------------------------------------------

// A host request is sent once the reply to the one before has come back, as
// a host program would do, so that no frame waits behind a long block write.
static void exchange(Bench &bench, const HostRequest &request, size_t number)
{
    size_t first = bench.tx_frames.size();
    bench.queue_frame(request.frame, 12);
    sim_time_t limit = bench.now + 500000 * FS_PER_NS;
    while (bench.tx_frames.size() < first + request.replies.size()) {
        bench.advance();
        if (bench.now > limit)
            tb_fatal(bench.format("pins: request %zu got %zu of %zu replies within 500 us", number,
                                  bench.tx_frames.size() - first, request.replies.size()));
    }
    for (size_t k = 0; k < request.replies.size(); k++) {
        std::vector<uint8_t> frame = strip_preamble(bench, first + k);
        if (request.replies[k].optional)
            tb_fatal(bench.format("pins: request %zu has an optional reply", number));
        if (frame != request.replies[k].frame)
            tb_fatal(bench.format("pins: reply to request %zu differs\n  sent     %s\n  expected %s",
                                  number, bytes_hex(frame).c_str(),
                                  bytes_hex(request.replies[k].frame).c_str()));
    }
}

// The image goes in through the host link, the gate pins follow
// step_marker and the DAC pins are compared with the model, so that the
// synthesized netlist runs the same case as the RTL.
static int scenario_pins(Bench &bench)
{
    const Options &options = bench.options;
    std::vector<RegWrite> image = load_inputs(bench);
    if (options.host_case.empty() || options.expect_dac.empty())
        tb_fatal("pins needs --host-case and --expect-dac");
    std::vector<HostRequest> requests = read_host_case(options.host_case);

    // The case must carry the image, in its order, then CLEAR and RUN.
    std::vector<RegWrite> carried;
    for (const HostRequest &request : requests)
        for (const Bench::BusAccess &access : request.accesses)
            if (access.write && access.addr != REG_CONTROL)
                carried.push_back({ access.addr, access.value, 0 });
    for (size_t k = 0; k < std::max(image.size(), carried.size()); k++)
        if (k >= image.size() || k >= carried.size() || image[k].addr != carried[k].addr
                || image[k].data != carried[k].data)
            tb_fatal(bench.format("pins: write %zu of the host case is not image line %d", k,
                                  k < image.size() ? image[k].line : -1));

    bench.follow_stimulus = false;
    bench.power_up_pins();
    bench.open_expected();

    double load_start = bench.now_ns();
    size_t frames = 0;
    for (size_t k = 0; k < requests.size(); k++) {
        const HostRequest &request = requests[k];
        if (request.frame.empty()) {
            bench.queue_idle(request.idle);
            continue;
        }
        bool run = false;
        for (const Bench::BusAccess &access : request.accesses)
            run |= access.write && access.addr == REG_CONTROL && (access.value & CONTROL_RUN);
        if (run) {
            printf("pins: image of %zu writes loaded in %zu frames in %.1f us\n", image.size(),
                   frames, (bench.now_ns() - load_start) / 1000.0);
            bench.dac_counting    = true;
            bench.dac_set_mask    = 0;
            bench.dac_steps       = 0;
            bench.marker_counting = true;
        }
        exchange(bench, request, k);
        frames++;
    }
    if (!bench.marker_counting)
        tb_fatal("pins: the host case never sets RUN");

    bench.run_until_dac(options.steps);
    if (bench.markers < options.steps + 1)
        tb_fatal(bench.format("pins: %u DAC lines from %u step markers", bench.dac_steps,
                              bench.markers));

#ifndef QEMT_NETLIST
    std::vector<Bench::BusAccess> accesses;
    for (const HostRequest &request : requests)
        accesses.insert(accesses.end(), request.accesses.begin(), request.accesses.end());
    check_bus_log(bench, accesses);
#endif

    printf("pins: %llu DAC lines matched, %u step markers, %zu replies matched\n",
           (unsigned long long)bench.lines_compared, bench.markers, bench.tx_frames.size());
    return 0;
}

#ifndef QEMT_NETLIST
#include "tb_capture.cpp"
#include "tb_flash.h"
#include "tb_drain.cpp"
#endif

// ============================================================================
// Main
// ============================================================================

// Coverage is written at every exit, failed checks included, so that a
// coverage run counts the lines that a failing test reached.
static VerilatedContext *coverage_context = nullptr;

static void write_coverage()
{
#if VM_COVERAGE
    const char *path = getenv("TB_COVERAGE_FILE");
    if (coverage_context)
        coverage_context->coveragep()->write(path ? path : "coverage.dat");
#endif
}

int main(int argc, char **argv)
{
    auto context = std::make_unique<VerilatedContext>();
    context->commandArgs(argc, argv);
    coverage_context = context.get();
    atexit(write_coverage);
    Options options = parse_options(argc, argv);

    Bench bench(options, context.get());
    int status = 2;
    if (options.scenario == "pins")
        status = scenario_pins(bench);
#ifndef QEMT_NETLIST
    else if (options.scenario == "compare")
        status = scenario_compare(bench);
    else if (options.scenario == "errors")
        status = scenario_errors(bench);
    else if (options.scenario == "resets")
        status = scenario_resets(bench);
    else if (options.scenario == "latency")
        status = scenario_latency(bench);
    else if (options.scenario == "host")
        status = scenario_host(bench);
    else if (options.scenario == "capture")
        status = scenario_capture(bench);
    else if (options.scenario == "capture-resets")
        status = scenario_capture_resets(bench);
    else if (options.scenario == "capture-full")
        status = scenario_capture_full(bench);
    else if (options.scenario == "capture-probes")
        status = scenario_capture_probes(bench);
    else if (options.scenario == "flash")
        status = scenario_flash(bench);
    else if (options.scenario == "drain")
        status = scenario_drain(bench);
    else if (options.scenario == "quiet-writes")
        status = scenario_quiet_writes(bench);
#endif
    else
        usage();

#ifndef QEMT_NETLIST
    if (bench.top->sdram_errors != 0) {
        fprintf(stderr, "FAIL: SDRAM model reports %u broken timing rules (rule bits %08x)\n",
                bench.top->sdram_errors, bench.top->sdram_error_rules);
        status = 1;
    }
#endif
    bench.top->final();
    write_coverage();
    coverage_context = nullptr;
    printf("%s\n", status == 0 ? "PASS" : "FAIL");
    return status;
}
