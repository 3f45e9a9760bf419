// ============================================================================
// flash_tb.cpp  Flash update cases against the flash and boot models
// ============================================================================

#include <cstdarg>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <functional>
#include <map>
#include <memory>
#include <stdexcept>
#include <string>
#include <vector>

// The planted build renames the bench class
#ifdef FLASH_BENCH_OPEN
#include "Vflash_open.h"
typedef Vflash_open Vflash_bench;
#else
#include "Vflash_bench.h"
#endif
#include "verilated.h"

#ifdef FLASH_UNIT
#include "Vflash_golden.h"
#include "Vflash_update.h"
#endif

// ============================================================================
// Checks
// ============================================================================

struct Failure : std::runtime_error {
    using std::runtime_error::runtime_error;
};

static std::string format(const char* text, ...) __attribute__((format(printf, 1, 2)));

static std::string format(const char* text, ...) {
    char buffer[512];
    va_list arguments;
    va_start(arguments, text);
    vsnprintf(buffer, sizeof buffer, text, arguments);
    va_end(arguments);
    return buffer;
}

[[noreturn]] static void fail(const std::string& text) { throw Failure(text); }

static void check(bool condition, const std::string& text) {
    if (!condition) fail(text);
}

// ============================================================================
// Images
// ============================================================================

static const uint32_t DEVICE_ID   = 0x41113043;
static const uint32_t GOLDEN_BASE = 0x000000;
static const uint32_t SLOT_BASE   = 0x400000;
static const uint32_t STATUS_BASE = 0x800000;
static const uint32_t KIND_GOLDEN = 0x474F4C44;  // GOLD
static const uint32_t KIND_UPDATE = 0x55504454;  // UPDT

static uint32_t crc32(const uint8_t* data, size_t size, uint32_t crc = 0xFFFFFFFF) {
    for (size_t i = 0; i < size; i++) {
        crc ^= data[i];
        for (int b = 0; b < 8; b++) crc = (crc & 1) ? (crc >> 1) ^ 0xEDB88320 : crc >> 1;
    }
    return crc;
}

static uint32_t image_crc(const std::vector<uint8_t>& image) {
    return ~crc32(image.data(), image.size());
}

static void put_word(std::vector<uint8_t>& bytes, uint32_t value) {
    for (int shift = 24; shift >= 0; shift -= 8) bytes.push_back(uint8_t(value >> shift));
}

// Synthetic bitstream: preamble, VERIFY_ID with the device ID, boot address,
// payload length, payload (kind, version, filler) and the CRC of everything
// after the preamble.
static std::vector<uint8_t> make_image(uint32_t kind, uint32_t version, uint32_t boot,
                                       uint32_t payload = 2040, uint32_t id = DEVICE_ID) {
    std::vector<uint8_t> image;
    put_word(image, 0xFFFFBDB3);
    put_word(image, 0xE2000000);
    put_word(image, id);
    put_word(image, boot);
    put_word(image, payload);
    put_word(image, kind);
    put_word(image, version);
    uint32_t filler = version * 2654435761u + kind;
    while (image.size() < 20 + payload) {
        filler = filler * 1103515245u + 12345u;
        image.push_back(uint8_t(filler >> 16));
    }
    put_word(image, ~crc32(image.data() + 4, image.size() - 4));
    return image;
}

static std::string kind_name(uint32_t kind) {
    std::string name;
    for (int shift = 24; shift >= 0; shift -= 8) {
        char c = char(kind >> shift);
        name += (c >= 32 && c < 127) ? c : '?';
    }
    return name;
}

// ============================================================================
// Flash unit builds
// ============================================================================

struct DeviceIn {
    bool     clk_host = false;
    bool     rst_host = true;
    bool     req = false;
    bool     we = false;
    uint8_t  addr = 0;
    uint32_t wdata = 0;
    uint8_t  flash_io_in = 0xF;
    bool     clk_watchdog = false;
    bool     lock_a = false;
    bool     lock_b = false;
    bool     domains_ready = false;
};

struct DeviceOut {
    bool     ack = false;
    uint32_t rdata = 0;
    bool     err = false;
    bool     flash_clk = false;
    bool     flash_cs_n = true;
    uint8_t  flash_io_out = 0;
    uint8_t  flash_io_oe = 0;
    bool     programn_low = false;
};

struct Device {
    virtual ~Device() {}
    virtual DeviceOut eval(const DeviceIn& in) = 0;
};

#ifdef FLASH_UNIT
template <class Model>
struct DeviceOf : Device {
    std::unique_ptr<Model> model;
    explicit DeviceOf(VerilatedContext* context) : model(new Model(context)) {}
    ~DeviceOf() override { model->final(); }
    DeviceOut eval(const DeviceIn& in) override {
        model->clk_host      = in.clk_host;
        model->rst_host      = in.rst_host;
        model->req           = in.req;
        model->we            = in.we;
        model->addr          = in.addr;
        model->wdata         = in.wdata;
        model->flash_io_in   = in.flash_io_in;
        model->clk_watchdog  = in.clk_watchdog;
        model->lock_a        = in.lock_a;
        model->lock_b        = in.lock_b;
        model->domains_held  = in.domains_ready ? 0 : 0x1F;
        model->eval();
        DeviceOut out;
        out.ack          = model->ack;
        out.rdata        = model->rdata;
        out.err          = model->err;
        out.flash_clk    = model->flash_clk;
        out.flash_cs_n   = model->flash_cs_n;
        out.flash_io_out = model->flash_io_out;
        out.flash_io_oe  = model->flash_io_oe;
        out.programn_low = model->programn_low;
        return out;
    }
};
#endif

// ============================================================================
// Simulation
// ============================================================================

static const uint64_t HOST_PS = 8000;

struct Environment {
    bool     pll = true;            // clk_host runs and both PLLs lock
    bool     chatter = false;       // locks and domain resets keep dropping
    uint64_t ready_cycles = 64;     // clk_host cycles from lock to domains_ready
};

struct Load {
    uint32_t kind;
    uint32_t version;
    uint32_t address;
};

struct Operation {
    int      kind;      // 1 program, 2 erase
    uint32_t address;
    uint64_t cycle;
};

class Sim {
public:
    VerilatedContext            context;
    std::unique_ptr<Vflash_bench> bench;
    std::unique_ptr<Device>     device;
    DeviceIn                    in;
    DeviceOut                   out;
    uint64_t                    now = 0;        // ps
    uint64_t                    cycles = 0;
    uint64_t                    watchdog_half;  // ps
    uint64_t                    next_watchdog;
    uint64_t                    boot_cycle = 0;
    bool                        was_user = false;
    bool                        allow_faults = false;
    uint64_t                    devices_created = 0;
    uint64_t                    watchdog_edges = 0;
    uint64_t                    created_edges = 0;
    std::vector<Operation>      operations;
    bool                        was_busy = false;
    bool                        trace = false;
    std::vector<Load>           boots;
    std::function<void(Sim&, const Load&)> on_boot;
    Environment                 environment;
    std::vector<uint8_t>        golden;

    // Pins played by the harness when no flash unit is built
    bool    master = false;
    bool    master_sck = false;
    bool    master_cs_n = true;
    uint8_t master_out = 0;
    uint8_t master_oe = 0;
    bool    master_programn = false;
    uint8_t seen_pad = 0xF;

    Sim(int argc, char** argv, uint64_t watchdog_ps) : watchdog_half(watchdog_ps / 2) {
        context.commandArgs(argc, argv);
        bench.reset(new Vflash_bench(&context));
        next_watchdog = watchdog_half;
        bench->power = 0;
        bench->clk = 0;
        bench->dut_cs_n = 1;
        bench->eval();
    }

    ~Sim() { bench->final(); }

    // ------------------------------------------------------------------------
    // Backdoor
    // ------------------------------------------------------------------------

    void poke(uint32_t address, const std::vector<uint8_t>& bytes) {
        for (size_t i = 0; i < bytes.size(); i++) {
            bench->poke = 1;
            bench->poke_address = (address + i) & 0xFFFFFF;
            bench->poke_data = bytes[i];
            bench->clk = 1;
            bench->eval();
            bench->clk = 0;
            bench->eval();
        }
        bench->poke = 0;
        bench->eval();
    }

    uint8_t peek(uint32_t address) {
        bench->peek_address = address & 0xFFFFFF;
        bench->eval();
        return bench->peek_data;
    }

    std::vector<uint8_t> peek(uint32_t address, size_t size) {
        std::vector<uint8_t> bytes(size);
        for (size_t i = 0; i < size; i++) bytes[i] = peek(address + i);
        return bytes;
    }

    // Manufacture: golden image at 0, everything else erased
    void manufacture(uint32_t version = 1, uint32_t payload = 2040) {
        golden = make_image(KIND_GOLDEN, version, SLOT_BASE, payload);
        poke(GOLDEN_BASE, golden);
    }

    void check_golden() {
        if (golden.empty()) return;
        for (size_t i = 0; i < golden.size(); i++)
            if (peek(GOLDEN_BASE + i) != golden[i])
                fail(format("golden region changed at 0x%06zx", GOLDEN_BASE + i));
        for (uint32_t i = golden.size(); i < 0x400000; i += 4093)
            if (peek(i) != 0xFF) fail(format("golden region changed at 0x%06x", i));
    }

    // ------------------------------------------------------------------------
    // Clocks
    // ------------------------------------------------------------------------

    bool host_clock_runs() const { return device && environment.pll; }

    // Last rise of programn_low: time, clk_host and clk_watchdog edges
    // before it, and whether a clk_watchdog edge raised it
    uint64_t host_edges = 0;
    uint64_t programn_rise_ps = 0;
    uint64_t programn_rise_host_edges = 0;
    uint64_t programn_rise_watchdog_edges = 0;
    bool     programn_rise_watchdog = false;

    void device_eval(bool watchdog_edge = false) {
        if (!device) return;
        bool was_low = out.programn_low;
        out = device->eval(in);
        if (out.programn_low && !was_low) {
            programn_rise_ps = now;
            programn_rise_host_edges = host_edges;
            programn_rise_watchdog_edges = watchdog_edges;
            programn_rise_watchdog = watchdog_edge;
        }
    }

    // Time of a rising clk_watchdog edge, counted from configuration
    uint64_t watchdog_edge_ps(uint64_t edge) const {
        uint64_t next = in.clk_watchdog ? next_watchdog + watchdog_half : next_watchdog;
        return next + (edge - (watchdog_edges - created_edges) - 1) * 2 * watchdog_half;
    }

    void advance(uint64_t until) {
        while (next_watchdog <= until) {
            now = next_watchdog;
            in.clk_watchdog = !in.clk_watchdog;
            if (in.clk_watchdog) watchdog_edges++;
            device_eval(in.clk_watchdog);
            next_watchdog += watchdog_half;
        }
        now = until;
    }

    // One bench cycle. The flash unit takes its edge first, then the bench
    // sees the pins as the unit's flops left them.
    void step() {
        advance(now + HOST_PS / 2);
        if (device) {
            environment_inputs();
            in.clk_host = host_clock_runs();
            if (in.clk_host) host_edges++;
            device_eval();
        }

        if (device) {
            bench->dut_clk = out.flash_clk;
            bench->dut_cs_n = out.flash_cs_n;
            bench->dut_io_out = out.flash_io_out;
            bench->dut_io_oe = out.flash_io_oe;
            bench->dut_programn_low = out.programn_low;
        } else if (master) {
            bench->dut_clk = master_sck;
            bench->dut_cs_n = master_cs_n;
            bench->dut_io_out = master_out;
            bench->dut_io_oe = master_oe;
            bench->dut_programn_low = master_programn;
        } else {
            bench->dut_clk = 0;
            bench->dut_cs_n = 1;
            bench->dut_io_oe = 0;
            bench->dut_programn_low = 0;
        }
        bench->clk = 1;
        bench->eval();
        seen_pad = bench->dut_io_in;
        if (device) {
            in.flash_io_in = bench->dut_io_in;
            device_eval();
        }

        advance(now + HOST_PS / 2);
        bench->clk = 0;
        bench->eval();
        if (device) {
            in.clk_host = false;
            device_eval();
        }
        cycles++;

        if (bench->busy && !was_busy) {
            operations.push_back({int(bench->operation), uint32_t(bench->operation_address), cycles});
            if (trace)
                printf("flash: %s at 0x%06x, cycle %llu\n", bench->operation == 1 ? "program" : "erase",
                       uint32_t(bench->operation_address), (unsigned long long)cycles);
        }
        was_busy = bench->busy;

        if (!allow_faults && (bench->flash_faults || bench->boot_faults))
            fail(format("model fault after %llu cycles", (unsigned long long)cycles));
        configuration();
    }

    void run(uint64_t count) {
        for (uint64_t i = 0; i < count; i++) step();
    }

    template <class Condition>
    bool run_until(Condition condition, uint64_t limit) {
        for (uint64_t i = 0; i < limit; i++) {
            if (condition()) return true;
            step();
        }
        return condition();
    }

    // ------------------------------------------------------------------------
    // Power and configuration
    // ------------------------------------------------------------------------

    void power(bool on) {
        if (!on) device.reset();
        bench->power = on;
        if (!on) {
            step();
            was_user = false;
        }
    }

    void power_cycle(uint64_t off_cycles = 100) {
        power(false);
        run(off_cycles);
        power(true);
    }

    void configuration() {
        bool user = bench->user_mode;
        if (user && !was_user) {
            Load load{bench->image_kind, bench->image_version, bench->load_address};
            boots.push_back(load);
            if (master) {
                // pins stay with the harness
            } else if (load.kind == KIND_GOLDEN || load.kind == KIND_UPDATE) {
                create(load.kind == KIND_GOLDEN);
            } else {
                fail(format("image of unknown kind %s loaded", kind_name(load.kind).c_str()));
            }
            if (on_boot) on_boot(*this, load);
        }
        if (!user && was_user) {
            device.reset();
            in.req = false;
        }
        was_user = user;
    }

    void create(bool golden_build) {
#ifdef FLASH_UNIT
        if (golden_build)
            device.reset(new DeviceOf<Vflash_golden>(&context));
        else
            device.reset(new DeviceOf<Vflash_update>(&context));
        in = DeviceIn();
        in.clk_watchdog = false;
        hold_reset = false;
        boot_cycle = cycles;
        created_edges = watchdog_edges;
        devices_created++;
        device_eval();
#else
        (void)golden_build;
        fail("flash_unit is not built (rtl/flash/flash_unit.sv missing)");
#endif
    }

    // PLL locks, domain resets and rst_host follow the environment
    void environment_inputs() {
        uint64_t age = cycles - boot_cycle;
        if (!environment.pll) {
            in.lock_a = in.lock_b = false;
            in.domains_ready = false;
            in.rst_host = true;
            return;
        }
        if (environment.chatter) {
            bool locked = (age / 3000) % 2 == 0;
            in.lock_a = true;
            in.lock_b = locked;
            in.domains_ready = locked && (age % 3000) > environment.ready_cycles;
        } else {
            in.lock_a = in.lock_b = age > 8;
            in.domains_ready = age > environment.ready_cycles;
        }
        if (age < 16) in.rst_host = true;
        else if (age == 16) in.rst_host = hold_reset;
        else in.rst_host = hold_reset;
    }

    bool hold_reset = false;

    const Load& running() {
        check(!boots.empty() && bench->user_mode, "no image runs");
        return boots.back();
    }

    std::string describe_boots() {
        std::string text;
        for (const Load& load : boots)
            text += format("%s%s v%u at 0x%06x", text.empty() ? "" : ", ",
                           kind_name(load.kind).c_str(), load.version, load.address);
        return text;
    }
};

// ============================================================================
// Harness SPI master for the model cases (clk / 4, mode 0)
// ============================================================================

class Master {
public:
    Sim& sim;
    int  sample_after = 3;   // cycles from the fall to the sample
    int  change_at = 0;      // cycle of the data change, 0 with the fall
    int  half = 2;           // cycles per SCK level

    explicit Master(Sim& s) : sim(s) {}

    void select() {
        sim.master_cs_n = false;
        sim.master_sck = false;
        sim.step();
    }

    void deselect(int high_cycles = 7) {
        sim.master_sck = false;
        sim.step();
        sim.master_cs_n = true;
        sim.master_oe = 0;
        sim.step();
        sim.run(high_cycles - 1);
    }

    uint8_t clock(uint8_t value, uint8_t oe) {
        uint8_t sampled = 0;
        for (int cycle = 0; cycle < 2 * half; cycle++) {
            sim.master_sck = cycle >= half;
            if (cycle == change_at) {
                sim.master_out = value;
                sim.master_oe = oe;
            }
            sim.step();
            if (cycle + 1 == sample_after) sampled = sim.seen_pad;
        }
        return sampled;
    }

    void send(uint8_t byte) {
        for (int b = 7; b >= 0; b--) clock((byte >> b) & 1, 0x1);
    }

    void send_quad(uint8_t byte) {
        clock(byte >> 4, 0xF);
        clock(byte & 0xF, 0xF);
    }

    uint8_t receive() {
        uint8_t value = 0;
        for (int b = 0; b < 8; b++) value = uint8_t(value << 1) | ((clock(0, 0) >> 1) & 1);
        return value;
    }

    uint8_t receive_quad() {
        uint8_t high = clock(0, 0) & 0xF;
        return uint8_t(high << 4) | (clock(0, 0) & 0xF);
    }

    void address(uint32_t where) {
        send(where >> 16);
        send(where >> 8);
        send(where);
    }

    void command(uint8_t code) {
        select();
        send(code);
        deselect();
    }

    uint8_t status() {
        select();
        send(0x05);
        uint8_t value = receive();
        deselect();
        return value;
    }

    uint64_t wait_ready(uint64_t limit = 100000000) {
        uint64_t start = sim.cycles;
        while (status() & 1) check(sim.cycles - start < limit, "flash stays busy");
        return sim.cycles - start;
    }

    void erase(uint32_t where) {
        command(0x06);
        select();
        send(0x20);
        address(where);
        deselect();
    }

    void program(uint32_t where, const std::vector<uint8_t>& bytes) {
        command(0x06);
        select();
        send(0x32);
        address(where);
        for (uint8_t byte : bytes) send_quad(byte);
        deselect();
    }

    std::vector<uint8_t> read_quad(uint32_t where, size_t size, uint8_t mode = 0x00) {
        std::vector<uint8_t> bytes;
        select();
        send(0xEB);
        for (int shift = 20; shift >= 0; shift -= 4) clock((where >> shift) & 0xF, 0xF);
        clock(mode >> 4, 0xF);
        clock(mode & 0xF, 0xF);
        for (int i = 0; i < 4; i++) clock(0, 0);
        for (size_t i = 0; i < size; i++) bytes.push_back(receive_quad());
        deselect();
        return bytes;
    }

    std::vector<uint8_t> read_single(uint32_t where, size_t size) {
        std::vector<uint8_t> bytes;
        select();
        send(0x03);
        address(where);
        for (size_t i = 0; i < size; i++) bytes.push_back(receive());
        deselect();
        return bytes;
    }
};

// ============================================================================
// Case helpers
// ============================================================================

struct Options {
    std::string plant;
    bool trace = false;
    uint64_t watchdog_ps = 413000;
    uint64_t program_ns = 400000;     // as the flash model, from its plusargs
    uint64_t erase_ns = 45000000;
    uint64_t limit = 400000000;
    unsigned seed = 1;
};

static Options options;

static void boot_golden(Sim& sim) {
    sim.power(true);
    check(sim.run_until([&] { return bool(sim.bench->user_mode) || bool(sim.bench->dead); }, 2000000),
          "no configuration after power-up");
    check(!sim.bench->dead, "device unconfigured after power-up");
}

static void pulse_programn(Sim& sim, int cycles) {
    sim.master_programn = true;
    sim.run(cycles);
    sim.master_programn = false;
    sim.step();
}

static void wait_configured(Sim& sim) {
    check(sim.run_until([&] { return !sim.bench->user_mode; }, 100), "PROGRAMN did not start a load");
    check(sim.run_until([&] { return bool(sim.bench->user_mode) || bool(sim.bench->dead); }, 2000000),
          "load did not finish");
}

static void expect_running(Sim& sim, uint32_t kind, uint32_t version, uint32_t address) {
    check(!sim.bench->dead, "device unconfigured, boots: " + sim.describe_boots());
    const Load& load = sim.running();
    check(load.kind == kind && load.version == version && load.address == address,
          format("running %s v%u at 0x%06x, expected %s v%u at 0x%06x",
                 kind_name(load.kind).c_str(), load.version, load.address,
                 kind_name(kind).c_str(), version, address));
}

static std::vector<uint8_t> pattern(size_t size, unsigned seed) {
    std::vector<uint8_t> bytes(size);
    for (size_t i = 0; i < size; i++) {
        seed = seed * 1103515245u + 12345u;
        bytes[i] = uint8_t(seed >> 16);
    }
    return bytes;
}

static void compare(const std::vector<uint8_t>& got, const std::vector<uint8_t>& want,
                    const char* what) {
    check(got.size() == want.size(), format("%s: %zu bytes, %zu expected", what, got.size(), want.size()));
    for (size_t i = 0; i < got.size(); i++)
        check(got[i] == want[i], format("%s: byte %zu is 0x%02x, 0x%02x expected", what, i, got[i], want[i]));
}

// ============================================================================
// Model cases: the flash model and the boot model alone
// ============================================================================

typedef std::function<void(Sim&)> Case;

static std::map<std::string, Case>& cases() {
    static std::map<std::string, Case> table;
    return table;
}

struct Register {
    Register(const char* name, Case body) { cases()[name] = body; }
};

#define CASE(name) \
    static void case_##name(Sim& sim); \
    static Register register_##name(#name, case_##name); \
    static void case_##name(Sim& sim)

static void model_setup(Sim& sim) {
    sim.master = true;
    sim.manufacture();
    boot_golden(sim);
}

// Power-up loads address 0, PROGRAMN the boot address of the running image
CASE(model_boot_jump) {
    model_setup(sim);
    expect_running(sim, KIND_GOLDEN, 1, 0);
    check(sim.bench->boot_address == SLOT_BASE, "golden image boot address");

    sim.poke(SLOT_BASE, make_image(KIND_UPDATE, 2, 0));
    pulse_programn(sim, 10);
    wait_configured(sim);
    expect_running(sim, KIND_UPDATE, 2, SLOT_BASE);

    pulse_programn(sim, 10);
    wait_configured(sim);
    expect_running(sim, KIND_GOLDEN, 1, 0);
    check(sim.bench->loads == 3, format("%u loads, 3 expected", sim.bench->loads));
}

// A bad slot image falls back to address 0 after one failed load
static void fallback_case(Sim& sim, std::vector<uint8_t> slot, unsigned result, const char* what) {
    model_setup(sim);
    sim.poke(SLOT_BASE, slot);
    pulse_programn(sim, 10);
    wait_configured(sim);
    expect_running(sim, KIND_GOLDEN, 1, 0);
    unsigned log = sim.bench->result_log & 0xFF;
    check(log == (result << 4), format("%s: load results 0x%02x, expected a failure %u then a load", what, log, result));
    check(sim.bench->loads == 3, format("%s: %u loads, 3 expected", what, sim.bench->loads));
}

CASE(model_reject_erased) {
    fallback_case(sim, std::vector<uint8_t>(64, 0xFF), 1, "erased slot");
}

CASE(model_reject_flipped_bit) {
    std::vector<uint8_t> image = make_image(KIND_UPDATE, 2, 0);
    image[700] ^= 0x10;
    fallback_case(sim, image, 4, "flipped bit");
}

CASE(model_reject_wrong_id) {
    std::vector<uint8_t> image = make_image(KIND_UPDATE, 2, 0, 2040, 0x41112043);
    fallback_case(sim, image, 2, "wrong ID");
}

CASE(model_reject_short) {
    std::vector<uint8_t> image = make_image(KIND_UPDATE, 2, 0);
    image.resize(image.size() / 2);
    fallback_case(sim, image, 4, "short image");
}

// Both images bad: the device stays unconfigured until the next power cycle
CASE(model_dead) {
    sim.master = true;
    std::vector<uint8_t> image = make_image(KIND_GOLDEN, 1, SLOT_BASE);
    image[40] ^= 1;
    sim.poke(0, image);
    sim.power(true);
    check(sim.run_until([&] { return bool(sim.bench->user_mode) || bool(sim.bench->dead); }, 2000000),
          "no outcome");
    check(sim.bench->dead && !sim.bench->user_mode, "corrupted golden image was started");
}

// Erase, quad program, quad and single reads, page wrap, bit clearing
CASE(model_flash_commands) {
    model_setup(sim);
    Master spi(sim);
    const uint32_t sector = 0x412000;

    sim.poke(sector, pattern(4096, 3));
    spi.erase(sector);
    uint64_t erase_cycles = spi.wait_ready();
    compare(spi.read_quad(sector, 4096), std::vector<uint8_t>(4096, 0xFF), "erased sector");

    std::vector<uint8_t> data = pattern(256, 5);
    spi.program(sector, data);
    uint64_t program_cycles = spi.wait_ready();
    compare(spi.read_quad(sector, 256), data, "programmed page (EBh)");
    compare(spi.read_single(sector, 256), data, "programmed page (03h)");

    // Program clears bits only
    std::vector<uint8_t> second = pattern(256, 9);
    spi.program(sector, second);
    spi.wait_ready();
    std::vector<uint8_t> anded(256);
    for (int i = 0; i < 256; i++) anded[i] = data[i] & second[i];
    compare(spi.read_quad(sector, 256), anded, "program over programmed bytes");
    check(sim.bench->overwrite_count > 0, "overwrite of programmed bits not counted");

    // Eight bytes from offset 252 wrap to the start of the same page
    spi.program(sector + 256 + 252, {1, 2, 3, 4, 5, 6, 7, 8});
    spi.wait_ready();
    compare(spi.read_quad(sector + 256, 4), {5, 6, 7, 8}, "page wrap, start of page");
    compare(spi.read_quad(sector + 256 + 252, 4), {1, 2, 3, 4}, "page wrap, end of page");
    compare(spi.read_quad(sector + 512, 1), {0xFF}, "page wrap, next page");

    // Program without write enable is ignored
    uint32_t ignored = sim.bench->ignored_count;
    spi.select();
    spi.send(0x32);
    spi.address(sector + 1024);
    spi.send_quad(0x00);
    spi.deselect();
    check(!(spi.status() & 1), "program without write enable started");
    check(sim.bench->ignored_count == ignored + 1, "ignored program not counted");
    compare(spi.read_quad(sector + 1024, 1), {0xFF}, "program without write enable");

    // A program cut off in mid-byte is not executed
    spi.command(0x06);
    spi.select();
    spi.send(0x32);
    spi.address(sector + 1024);
    spi.clock(0x0, 0xF);
    spi.deselect();
    check(spi.status() == 0x02, "cut program executed or write enable lost");
    compare(spi.read_quad(sector + 1024, 1), {0xFF}, "program cut in mid-byte");
    spi.command(0x04);

    // Continuous read mode: the next select starts with the address
    spi.read_quad(sector, 1, 0xA0);
    check(sim.bench->continuous_mode, "M5-4 = 10 did not enter continuous read mode");
    spi.select();
    for (int shift = 20; shift >= 0; shift -= 4) spi.clock((sector >> shift) & 0xF, 0xF);
    spi.clock(0xF, 0xF);
    spi.clock(0xF, 0xF);
    for (int i = 0; i < 4; i++) spi.clock(0, 0);
    uint8_t first = spi.receive_quad();
    spi.deselect();
    check(first == anded[0], "continuous read returned wrong data");
    check(!sim.bench->continuous_mode, "M5-4 = 11 did not leave continuous read mode");

    // JEDEC ID
    spi.select();
    spi.send(0x9F);
    uint32_t id = uint32_t(spi.receive()) << 16;
    id |= uint32_t(spi.receive()) << 8;
    id |= spi.receive();
    spi.deselect();
    check(id == 0xEF4018, format("JEDEC ID 0x%06x", id));

    check(sim.bench->min_sck_period == 4, format("SCK period %u samples", sim.bench->min_sck_period));
    printf("erase %llu cycles, program %llu cycles\n", (unsigned long long)erase_cycles,
           (unsigned long long)program_cycles);
    sim.check_golden();
}

// Power lost in a program or an erase leaves a partial result
static void cut_case(Sim& sim, bool erase, bool random_bits) {
    model_setup(sim);
    Master spi(sim);
    const uint32_t sector = 0x420000;
    std::vector<uint8_t> before = pattern(4096, 21);
    std::vector<uint8_t> data = pattern(256, 22);
    if (erase) {
        sim.poke(sector, before);
        spi.erase(sector);
    } else {
        spi.program(sector, data);
    }
    check(sim.run_until([&] { return bool(sim.bench->busy); }, 10), "operation not started");
    sim.bench->cut_mode = random_bits ? 1 : 0;
    check(sim.run_until([&] { return !sim.bench->busy ||
                                     2 * sim.bench->operation_elapsed >= sim.bench->operation_total; },
                        100000000), "operation does not progress");
    check(sim.bench->busy, "operation ended before the cut");
    uint32_t elapsed = sim.bench->operation_elapsed;
    sim.power(false);
    sim.run(10);
    std::vector<uint8_t> after = sim.peek(sector, erase ? 4096 : 256);
    size_t done = 0, untouched = 0, partial = 0;
    for (size_t i = 0; i < after.size(); i++) {
        uint8_t old_value = erase ? before[i] : 0xFF;
        uint8_t target = erase ? 0xFF : data[i];
        if (after[i] == target && old_value != target) done++;
        else if (after[i] == old_value && old_value != target) untouched++;
        else if (old_value != target) {
            partial++;
            uint8_t moved = after[i] ^ old_value;
            check((moved & ~(old_value ^ target)) == 0, format("byte %zu changed a bit it should not", i));
        }
    }
    printf("cut after %u samples: %zu done, %zu partial, %zu untouched\n", elapsed, done, partial, untouched);
    check(done > 0 && untouched > 0, "cut left no partial result");
    if (!random_bits) {
        check(partial <= 1, "address order cut left more than one partial byte");
        for (size_t i = 0; i + 1 < after.size(); i++) {
            uint8_t old_value = erase ? before[i] : 0xFF;
            uint8_t target = erase ? 0xFF : data[i];
            if (after[i] != target && old_value != target) {
                for (size_t j = i + 1; j < after.size(); j++) {
                    uint8_t later_old = erase ? before[j] : 0xFF;
                    check(after[j] == later_old, "address order cut is not a prefix");
                }
                break;
            }
        }
    }
    sim.power(true);
    boot_golden(sim);
    sim.check_golden();
}

// A weak cut reads as erased, and the next program of the bytes loses the
// bits that the cut program had started to clear
CASE(model_cut_program_weak) {
    model_setup(sim);
    Master spi(sim);
    const uint32_t page = 0x421000;
    std::vector<uint8_t> first = pattern(16, 31), second = pattern(16, 32);
    spi.program(page, first);
    sim.bench->cut_mode = 2;
    check(sim.run_until([&] { return bool(sim.bench->busy); }, 10), "program not started");
    sim.run(10);
    sim.power(false);
    sim.run(10);
    sim.bench->cut_mode = 0;
    compare(sim.peek(page, 16), std::vector<uint8_t>(16, 0xFF), "weak record");
    boot_golden(sim);
    spi.program(page, second);
    spi.wait_ready();
    std::vector<uint8_t> expected(16);
    for (int i = 0; i < 16; i++) expected[i] = first[i] & second[i];
    compare(spi.read_quad(page, 16), expected, "program over a weak record");
    check(expected != second, "pattern leaves no weak bit");
}

CASE(model_cut_program_order) { cut_case(sim, false, false); }

// Outside the strict setting a busy device ignores a read and the pull-ups
// answer it
CASE(model_busy_read_ones) {
    model_setup(sim);
    Master spi(sim);
    spi.erase(0x450000);
    std::vector<uint8_t> bytes = spi.read_single(0x000000, 4);
    compare(bytes, std::vector<uint8_t>(4, 0xFF), "read while busy");
    check(sim.bench->busy_read_count == 1, "read while busy not counted");
    spi.wait_ready();
    compare(spi.read_single(0x000000, 4), std::vector<uint8_t>(sim.golden.begin(), sim.golden.begin() + 4), "read when idle");
}
CASE(model_cut_program_random) { cut_case(sim, false, true); }
CASE(model_cut_erase_order) { cut_case(sim, true, false); }
CASE(model_cut_erase_random) { cut_case(sim, true, true); }

// ============================================================================
// Planted faults: each must end in its own message
// ============================================================================

CASE(plant_golden_program) {
    model_setup(sim);
    Master spi(sim);
    spi.program(0x3FFF00, {0x00});
    spi.wait_ready();
}

CASE(plant_golden_erase) {
    model_setup(sim);
    Master spi(sim);
    spi.erase(0x3FF000);
    spi.wait_ready();
}

// Run against a model built without its golden check: the end check of
// the golden region must still catch the write.
CASE(plant_golden_unchecked) {
    model_setup(sim);
    Master spi(sim);
    spi.program(0x000100, {0x00});
    spi.wait_ready();
    sim.check_golden();
}

CASE(plant_early_sample) {
    model_setup(sim);
    Master spi(sim);
    std::vector<uint8_t> data = pattern(256, 5);
    spi.erase(0x430000);
    spi.wait_ready();
    spi.program(0x430000, data);
    spi.wait_ready();
    spi.sample_after = 2;
    compare(spi.read_quad(0x430000, 256), data, "read back");
}

CASE(plant_setup) {
    model_setup(sim);
    Master spi(sim);
    spi.change_at = 2;
    spi.status();
}

CASE(plant_hold) {
    model_setup(sim);
    Master spi(sim);
    spi.change_at = 3;
    spi.status();
}

CASE(plant_contention) {
    model_setup(sim);
    Master spi(sim);
    spi.select();
    spi.send(0x05);
    spi.clock(0x2, 0x2);
    spi.deselect();
}

CASE(plant_read_rate) {
    model_setup(sim);
    Master spi(sim);
    spi.select();
    spi.send(0x03);
    spi.half = 1;
    spi.address(0x000000);
}

CASE(plant_unknown_command) {
    model_setup(sim);
    Master spi(sim);
    spi.command(0xB9);
}

CASE(plant_mode3) {
    model_setup(sim);
    sim.master_sck = true;
    sim.step();
    sim.master_cs_n = false;
    sim.step();
}

CASE(plant_busy_read) {
    model_setup(sim);
    Master spi(sim);
    spi.erase(0x440000);
    spi.read_quad(0x440000, 4);
}

CASE(plant_deselect_time) {
    model_setup(sim);
    Master spi(sim);
    spi.select();
    spi.send(0x06);
    spi.deselect(2);
    spi.status();
}

CASE(plant_short_programn) {
    model_setup(sim);
    pulse_programn(sim, 3);
    sim.run(10);
}

// ============================================================================
// Flash unit cases
// ============================================================================

#ifdef FLASH_UNIT
#include "flash_cases.h"
#endif

// ============================================================================
// Main
// ============================================================================

// Records of both status sectors, up to the first erased position
static void dump_status(Sim& sim) {
    for (uint32_t sector : {STATUS_BASE, STATUS_BASE + 4096})
        for (uint32_t at = 0; at < 4096; at += 16) {
            std::vector<uint8_t> record = sim.peek(sector + at, 16);
            if (record == std::vector<uint8_t>(16, 0xFF)) break;
            printf("0x%06x:", sector + at);
            for (uint8_t byte : record) printf(" %02x", byte);
            printf("  %c%c%c%c\n", record[0], record[1], record[2], record[3]);
        }
}

int main(int argc, char** argv) {
    std::string name;
    for (int i = 1; i < argc; i++) {
        std::string argument = argv[i];
        if (argument == "--case" && i + 1 < argc) name = argv[++i];
        else if (argument == "--watchdog-ps" && i + 1 < argc) options.watchdog_ps = strtoull(argv[++i], nullptr, 0);
        else if (argument == "--trace") options.trace = true;
        else if (argument.rfind("+flash_program_ns=", 0) == 0) options.program_ns = strtoull(argv[i] + 18, nullptr, 0);
        else if (argument.rfind("+flash_erase_ns=", 0) == 0) options.erase_ns = strtoull(argv[i] + 16, nullptr, 0);
        else if (argument == "--plant" && i + 1 < argc) options.plant = argv[++i];
        else if (argument == "--seed" && i + 1 < argc) options.seed = unsigned(strtoul(argv[++i], nullptr, 0));
        else if (argument == "--list") {
            for (auto& entry : cases()) printf("%s\n", entry.first.c_str());
            return 0;
        }
    }
    auto found = cases().find(name);
    if (found == cases().end()) {
        fprintf(stderr, "FAIL unknown case '%s'\n", name.c_str());
        return 2;
    }
    srand(options.seed);
    Sim sim(argc, argv, options.watchdog_ps);
    sim.trace = options.trace;
    try {
        found->second(sim);
        sim.check_golden();

        // Engine-wide rules of 13.2 and 13.4
        if (sim.devices_created) {
            check(sim.bench->min_sck_period >= 4,
                  format("SCK period of %u clk_host cycles, 4 expected", sim.bench->min_sck_period));
            check(sim.bench->overwrite_count == 0,
                  format("%u bytes programmed over programmed bits", sim.bench->overwrite_count));
        }
    } catch (const Failure& failure) {
        if (options.trace) dump_status(sim);
        printf("FAIL %s: %s (after %llu cycles, %.3f ms)\n", name.c_str(), failure.what(),
               (unsigned long long)sim.cycles, sim.now / 1e9);
        return 1;
    }
    if (options.trace) dump_status(sim);
    printf("PASS %s (%llu cycles, %.3f ms, boots: %s)\n", name.c_str(), (unsigned long long)sim.cycles,
           sim.now / 1e9, sim.describe_boots().c_str());
    return 0;
}
