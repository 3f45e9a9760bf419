// ============================================================================
// tiles_wide_tb.cpp  Wide tiles against the bit-exact model trace
// ============================================================================

#include <array>
#include <cstdio>
#include <cstdlib>
#include <fstream>
#include <memory>
#include <random>
#include <sstream>
#include <string>
#include <vector>

#include "Vtiles_wide_tb.h"
#include "verilated.h"

#include "source.h"
#include "stimulus.h"
#include "trace.h"
#include "wide.h"

namespace {

const char USAGE[] =
    "usage: tiles_wide_tb IMAGE GATES EXPECTED -n STEPS [-o TRACE] [--pause STEP] [--again STEP]\n"
    "  --pause STEP  clear RUN at the end of STEP and set it again 37 cycles later\n"
    "  --again STEP  after STEP stop, CLEAR and run the case once more from step 0\n";

constexpr int TILES  = 4;
constexpr int CYCLES = 90;

// A trace line of step n holds every readout issued up to cycle 1 of step
// n+1. Those results leave the readout by cycle 16, so the line is taken
// after cycle 16 of step n+1. The status is read at cycle 17, when the
// overflow of a readout issued at cycle 1 has reached STATUS.
constexpr int TRACE_TAKE   = 16;
constexpr int STATUS_TAKE  = 17;
constexpr int STATE_TAKE   = 2;
constexpr int FILL_CYCLES  = 128;
constexpr int GATE_ANSWER   = 81;
constexpr int PARTSTEP_TAKE = 73;
constexpr int PROBE_FIRST   = 68;
constexpr int PROBE_LAST    = 117;
constexpr int PAUSE_CYCLES  = 37;

struct Harness {
    std::unique_ptr<VerilatedContext> context = std::make_unique<VerilatedContext>();
    std::unique_ptr<Vtiles_wide_tb>   top     = std::make_unique<Vtiles_wide_tb>(context.get());

    void tick()
    {
        top->clk = 0;
        top->eval();
        top->clk = 1;
        top->eval();
    }
};

// ============================================================================
// Trace kept from the readout results
// ============================================================================

struct TileRecord {
    qemt::TileTrace trace{};
    qemt::TileTrace line{};
};

const char *const FIELD_NAMES[] = {"state", "status", "v", "i", "h", "j", "l"};
const int         FIELD_COUNTS[] = {1, 1, 12, 30, 30, 12, 6};

// Names the first field in which two trace lines differ.
void report_difference(const std::string &got, const std::string &want)
{
    std::istringstream a(got), b(want);
    std::string        x, y;
    int                position = 0;
    while (a >> x && b >> y) {
        if (x != y && position >= 2) {
            int index = position - 2;
            for (int field = 0; field < 7; field++) {
                if (index < FIELD_COUNTS[field]) {
                    std::fprintf(stderr, "tiles_wide_tb: step %s tile %s: %s%s RTL %s model %s\n",
                                 got.substr(0, got.find(' ')).c_str(),
                                 got.substr(got.find(' ') + 1, 1).c_str(), FIELD_NAMES[field],
                                 field >= 2 ? std::to_string(index).c_str() : "", x.c_str(), y.c_str());
                    return;
                }
                index -= FIELD_COUNTS[field];
            }
        }
        if (x != y) {
            std::fprintf(stderr, "tiles_wide_tb: lines differ at the step or tile: %s / %s\n", x.c_str(), y.c_str());
            return;
        }
        position++;
    }
}

void take_results(Harness &bench, std::array<TileRecord, TILES> &records)
{
    for (int tile = 0; tile < TILES; tile++) {
        auto &trace = records[tile].trace;
        for (int lane = 0; lane < 2; lane++) {
            if (!((bench.top->tap_valid >> (2 * tile + lane)) & 1))
                continue;
            unsigned kind = unsigned(bench.top->tap_kind >> (6 * tile + 3 * lane)) & 7;
            unsigned acc  = unsigned(bench.top->tap_acc >> (10 * tile + 5 * lane)) & 31;
            bool     line = (bench.top->tap_line >> (2 * tile + lane)) & 1;
            uint32_t data = bench.top->tap_data[2 * tile + lane];
            if (line)
                trace.l[3 * lane + acc - 28] = data;
            else if (kind == 1 && acc < 6)
                trace.v[6 * lane + acc] = data;
            else if (kind == 1)
                trace.j[6 * lane + acc - 6] = data;
            else if (kind == 2)
                trace.i[16 * lane + acc - 12] = data;
            else if (kind == 3)
                trace.h[16 * lane + acc - 12] = data;
        }
    }
}

// ============================================================================
// Part-step multipliers
// ============================================================================

// Element currents i0 to i29 of an expected trace line
std::array<uint32_t, 30> want_trace(const std::vector<std::string> &expected, long step, int tile)
{
    std::istringstream fields(expected[size_t(step) * TILES + size_t(tile)]);
    std::string        field;
    std::array<uint32_t, 30> currents{};
    for (int k = 0; k < 4 + 12; k++)
        fields >> field;
    for (uint32_t &current : currents) {
        fields >> field;
        current = uint32_t(std::stoul(field, nullptr, 16));
    }
    return currents;
}

// m_k of section 18.7 from the switch table, the gate answer that decided
// state(n) and i(n), against the multipliers the tile set at cycle 72
std::string check_partstep(const qemt::wide::Image &image, int tile, unsigned enable,
                           const std::array<uint32_t, 30> &current, uint32_t levels,
                           const std::array<uint8_t, 32> &high, uint64_t taken, long &nonzero)
{
    const auto &table = image.tile[size_t(tile)].switch_entry;
    for (int k = 0; k < 6; k++) {
        uint32_t entry     = table[size_t(k)];
        unsigned partner   = (entry >> 21) & 7;
        unsigned reference = (entry >> 15) & 31;
        unsigned ref_sign  = (entry >> 20) & 1;
        int      m         = 0;
        if (((enable >> k) & 1) && partner <= 5 && (reference & 15) < 13) {
            uint32_t i = current[reference];
            if (((i >> 23) & 0xFF) != 0 && (i >> 31) == ref_sign) {
                unsigned gate = (table[partner] >> 2) & 31;
                m = ((levels >> gate) & 1) ? int(high[gate]) - 150 : int(high[gate]);
            }
        }
        uint32_t want = m < 0 ? (0x100u | uint32_t(-m)) : uint32_t(m);
        nonzero += m != 0;
        uint32_t got  = uint32_t(taken >> (9 * k)) & 0x1FF;
        if (got != want)
            return "part-step multiplier of entry " + std::to_string(k) + " is " + std::to_string(got) +
                   ", expected " + std::to_string(want) + " (code, sign at 256)";
    }
    return "";
}

// ============================================================================
// Probes
// ============================================================================

// Probe number q: nodes 0-11, slots 12-41, line ports 42-47. The probe port
// takes the decode of solver_core, lane pair and code of the six-lane tile.
struct Probe {
    unsigned pair, addr;
    int      field;   // index into the trace line after step and tile
};

Probe probe_of(int q)
{
    if (q < 12)
        return {unsigned(q) >> 2, ((unsigned(q) >> 1 & 1) << 4) | (unsigned(q) & 1), 2 + q};
    if (q < 42) {
        unsigned index = unsigned(q - 12), lane = index / 5, slot = index % 5;
        return {lane >> 1, ((lane & 1) << 4) | (9 + slot), 2 + 12 + int(index)};
    }
    unsigned port = unsigned(q - 42);
    return {port >> 1, ((port & 1) << 4) | 14, 2 + 12 + 30 + 30 + 12 + int(port)};
}

uint32_t trace_field(const std::string &line, int field)
{
    std::istringstream fields(line);
    std::string        value;
    for (int k = 0; k < 2 + field; k++)
        fields >> value;
    fields >> value;
    return uint32_t(std::stoul(value, nullptr, 16));
}

// ============================================================================
// Image
// ============================================================================

struct Write {
    uint32_t address;
    uint32_t value;
};

std::vector<Write> read_writes(const std::string &path)
{
    std::ifstream      input(path);
    std::vector<Write> writes;
    std::string        text;
    while (std::getline(input, text)) {
        if (text.empty() || text[0] == '#')
            continue;
        std::istringstream fields(text);
        std::string        address, value;
        fields >> address >> value;
        writes.push_back({uint32_t(std::stoul(address, nullptr, 16)), uint32_t(std::stoul(value, nullptr, 16))});
    }
    return writes;
}

}

int main(int argc, char **argv)
{
    std::vector<std::string> files;
    long        steps = -1;
    std::string out_path;
    long        pause_step = -1, again_step = -1;
    for (int k = 1; k < argc; k++) {
        std::string arg = argv[k];
        if (arg == "-n" && k + 1 < argc)
            steps = std::atol(argv[++k]);
        else if (arg == "--pause" && k + 1 < argc)
            pause_step = std::atol(argv[++k]);
        else if (arg == "--again" && k + 1 < argc)
            again_step = std::atol(argv[++k]);
        else if (arg == "-o" && k + 1 < argc)
            out_path = argv[++k];
        else if (!arg.empty() && arg[0] == '+')
            continue;
        else
            files.push_back(arg);
    }
    if (files.size() != 3 || steps <= 0) {
        std::fputs(USAGE, stderr);
        return 2;
    }

    // Model side: the image for the source channels, the stimulus, the trace
    auto image = std::make_unique<qemt::wide::Image>();
    qemt::GateStimulus stimulus;
    std::vector<std::string> expected;
    try {
        std::ifstream image_file(files[0]);
        std::ifstream gates_file(files[1]);
        std::ifstream trace_file(files[2]);
        if (!image_file || !gates_file || !trace_file) {
            std::fprintf(stderr, "tiles_wide_tb: cannot read an input file\n");
            return 1;
        }
        qemt::wide::load_image(*image, image_file, files[0]);
        stimulus.load(gates_file, files[1]);
        std::string line;
        while (std::getline(trace_file, line))
            if (!line.empty() && line[0] != '#')
                expected.push_back(line);
    } catch (const std::exception &error) {
        std::fprintf(stderr, "tiles_wide_tb: %s\n", error.what());
        return 1;
    }
    if (expected.size() < size_t(steps) * TILES) {
        std::fprintf(stderr, "tiles_wide_tb: the expected trace has %zu lines, %ld needed\n",
                     expected.size(), steps * TILES);
        return 1;
    }

    Verilated::commandArgs(argc, argv);
    Harness bench;
    auto   &top = bench.top;

    // Reset, image, clear and the zero fill
    top->rst = 1;
    top->run = 0;
    top->clear = 0;
    top->reg_we = 0;
    top->probe_none = 1;
    for (int k = 0; k < 8; k++)
        bench.tick();
    top->rst = 0;
    bench.tick();

    for (const Write &write : read_writes(files[0])) {
        unsigned tile = write.address >> 20;
        if (tile < 1 || tile > 4)
            continue;
        top->reg_we    = 1u << (tile - 1);
        top->reg_addr  = write.address & 0xFFFFF;
        top->reg_wdata = write.value;
        bench.tick();
    }
    top->reg_we = 0;

    // PARTSTEP is set at random in the RTL alone. The compiled programs have
    // no part-step words, so the multipliers are checked but add no term.
    std::mt19937 random(7);
    std::array<unsigned, TILES> partstep_enable{};
    for (int tile = 0; tile < TILES; tile++) {
        partstep_enable[tile] = unsigned(random() % 64);
        top->reg_we    = 1u << tile;
        top->reg_addr  = 0x7;
        top->reg_wdata = partstep_enable[tile];
        bench.tick();
    }
    top->reg_we = 0;

    top->clear = 1;
    bench.tick();
    top->clear = 0;
    for (int k = 0; k < FILL_CYCLES + 4; k++)
        bench.tick();

    // Run. The sources and gates of step n are set at its cycle 0, and the
    // taps are read in every cycle before its clock edge.
    std::array<TileRecord, TILES> records{};
    std::vector<std::array<uint32_t, TILES>> states;
    std::vector<std::array<uint64_t, TILES>> partsteps;
    std::vector<uint32_t>                    levels;
    std::vector<std::array<uint8_t, 32>>     highs;
    std::ofstream out;
    if (!out_path.empty())
        out.open(out_path);
    top->run = 1;

    long step        = -1;
    long checked     = 0;
    long multipliers = 0;
    long probes      = 0;
    long ended       = -1;   // last step that ran to its end
    long after_end   = 0;    // cycles since the end of that step
    long idle        = 0;    // cycles left with RUN clear
    bool again       = again_step >= 0;
    long guard_limit = (steps + (again ? again_step + 4 : 2)) * CYCLES + 1000;
    for (long guard = 0; guard < guard_limit && checked < steps; guard++) {
        top->eval();
        int cycle = top->cycle;

        // A pause clears RUN in the last cycle of a step, so the solver
        // stops at its end. The second run starts from CLEAR and the zero
        // fill, and its trace lines are checked from step 0 again.
        if (top->active && cycle == CYCLES - 1 && (step == pause_step || (again && step == again_step))) {
            top->run = 0;
            idle     = step == pause_step ? PAUSE_CYCLES : PAUSE_CYCLES + FILL_CYCLES + 8;
        } else if (!top->running && idle > 0) {
            idle--;
            bool restart = again && step == again_step;
            top->clear = restart && idle == FILL_CYCLES + 4;
            if (restart && idle == FILL_CYCLES + 4) {
                records = {};
                states.clear();
                partsteps.clear();
                levels.clear();
                highs.clear();
                std::ifstream gates_file(files[1]);
                stimulus = qemt::GateStimulus();
                stimulus.load(gates_file, files[1]);
                checked = 0;
                again   = false;
                step    = -1;
                std::printf("tiles_wide_tb: %s\n", "CLEAR after a stop, the case runs again from step 0");
            }
            if (idle == 0)
                top->run = 1;
            top->eval();
        }

        // The prologue before step 0 answers all low, as the model has before
        // step 0. After a pause the answer that decided the state is kept,
        // although the prologue asks for a new sample (section 18.7 leaves
        // that case open).
        if (top->running && !top->active && cycle == GATE_ANSWER && step < 0) {
            top->gate_levels = 0;
            for (int word = 0; word < 8; word++)
                top->gate_high[word] = 0;
            top->eval();
        }
        if (top->active && cycle == 0) {
            step++;
            for (int tile = 0; tile < TILES; tile++)
                for (int channel = 0; channel < 4; channel++)
                    top->src_values[4 * tile + channel] =
                        qemt::source_value(image->rest.source[tile][channel], uint64_t(step) + 1);
            top->eval();
        }
        // The gate unit answers the sample of cycle 80 and holds it until
        // the next answer, with random high counts beside the levels.
        if (top->active && cycle == GATE_ANSWER) {
            levels.push_back(stimulus.sample(uint64_t(step)));
            highs.push_back({});
            for (int input = 0; input < 32; input++)
                highs.back()[size_t(input)] = uint8_t(random() % 151);
            top->gate_levels = levels.back();
            for (int word = 0; word < 8; word++)
                top->gate_high[word] = uint32_t(highs.back()[4 * word]) | uint32_t(highs.back()[4 * word + 1]) << 8
                                       | uint32_t(highs.back()[4 * word + 2]) << 16
                                       | uint32_t(highs.back()[4 * word + 3]) << 24;
            top->eval();
        }
        take_results(bench, records);

        // Every probe of step n must be returned to the selects of cycles
        // 68 to 117 of step n, counted on through the next step or through
        // the drain after a stop. The tile reads its copy one cycle after
        // the select, which the harness drives directly. One probe is read
        // per cycle, and the probe of each select cycle moves on by one in
        // every step.
        long read_step = -1;
        int  select    = 0;
        if (top->active && cycle > PROBE_FIRST) {
            read_step = step;
            select    = cycle - 1;
        } else if (ended >= 0 && after_end <= PROBE_LAST + 1 - CYCLES) {
            read_step = ended;
            select    = CYCLES + int(after_end) - 1;
        }
        top->probe_none = 1;
        if (read_step >= 0) {
            int   q     = int((read_step + select) % 48);
            Probe probe = probe_of(q);
            top->probe_none    = 0;
            top->probe_source  = 0;
            top->probe_pair    = probe.pair;
            top->probe_addr    = probe.addr;
            top->eval();
            for (int tile = 0; tile < TILES; tile++) {
                uint32_t want = trace_field(expected[size_t(read_step) * TILES + size_t(tile)], probe.field);
                if (top->probe_value[tile] != want) {
                    std::fprintf(stderr, "tiles_wide_tb: step %ld tile %d cycle %d: probe %d reads %08x, "
                                 "trace %08x\n", read_step, tile, select, q, top->probe_value[tile], want);
                    return 1;
                }
            }
            probes++;
        }

        if (top->active && cycle == PARTSTEP_TAKE) {
            partsteps.push_back({});
            for (int tile = 0; tile < TILES; tile++) {
                uint64_t value = 0;
                for (int bit = 0; bit < 54; bit++) {
                    int at = 54 * tile + bit;
                    value |= uint64_t((top->tap_partstep[at / 32] >> (at % 32)) & 1) << bit;
                }
                partsteps.back()[tile] = value;
            }
        }

        if (top->active && cycle == STATE_TAKE) {
            states.push_back({});
            for (int tile = 0; tile < TILES; tile++)
                states.back()[tile] = (top->tap_state >> (6 * tile)) & 63;
        }
        if (top->active && cycle == TRACE_TAKE && step >= 1)
            for (int tile = 0; tile < TILES; tile++)
                records[tile].line = records[tile].trace;
        if (top->active && cycle == STATUS_TAKE && step >= 1) {
            long line_step = step - 1;
            for (int tile = 0; tile < TILES; tile++) {
                qemt::TileTrace trace = records[tile].line;
                trace.state  = states[size_t(line_step)][tile];
                trace.status = (top->tap_status >> (2 * tile)) & 3;
                std::string line = qemt::tile_trace_line(uint64_t(line_step), tile, trace);
                if (out.is_open())
                    out << line << "\n";
                std::string problem = check_partstep(*image, tile, partstep_enable[tile], want_trace(expected,
                                                     line_step, tile), line_step >= 1 ? levels[size_t(line_step) - 1] : 0,
                                                     line_step >= 1 ? highs[size_t(line_step) - 1] : std::array<uint8_t, 32>{},
                                                     partsteps[size_t(line_step)][tile], multipliers);
                if (!problem.empty()) {
                    std::fprintf(stderr, "tiles_wide_tb: step %ld tile %d: %s\n", line_step, tile, problem.c_str());
                    return 1;
                }
                const std::string &want = expected[size_t(line_step) * TILES + size_t(tile)];
                if (line != want) {
                    report_difference(line, want);
                    return 1;
                }
            }
            checked++;
        }

        if (top->active && cycle == CYCLES - 1) {
            ended     = step;
            after_end = 0;
        } else {
            after_end++;
        }
        bench.tick();
    }
    if (checked < steps) {
        std::fprintf(stderr, "tiles_wide_tb: %ld of %ld steps checked before the time-out\n", checked, steps);
        return 1;
    }
    std::printf("tiles_wide_tb: %ld steps, every trace field of the four tiles equal to the model, "
                "%ld nonzero part-step multipliers, %ld probe reads of four tiles\n", checked, multipliers, probes);
    return 0;
}
