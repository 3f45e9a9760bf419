// ============================================================================
// flash_cases.h  Update, rejection and fall-back cases of the flash unit
// ============================================================================

// ============================================================================
// Registers
// ============================================================================

enum : uint8_t {
    FL_COMMAND    = 0x00,
    FL_STATUS     = 0x01,
    FL_ADDRESS    = 0x02,
    FL_LENGTH     = 0x03,
    FL_CRC        = 0x04,
    FL_CRC_RESULT = 0x05,
    WD_REMAINING  = 0x06,
    FL_PAGE       = 0x40
};

enum : uint32_t {
    COMMAND_ERASE   = 1,
    COMMAND_PROGRAM = 2,
    COMMAND_READ    = 3,
    COMMAND_COMMIT  = 4,
    COMMAND_CONFIRM = 5,
    COMMAND_ENABLE  = 6,
    COMMAND_JUMP    = 7
};

enum : uint32_t {
    ERROR_NONE     = 0,
    ERROR_OUTSIDE  = 1,
    ERROR_CRC      = 2,
    ERROR_IMAGE    = 3,
    ERROR_TIMEOUT  = 4,
    ERROR_BUSY     = 5,
    ERROR_NEAR     = 6,
    ERROR_NOT_RUNNING = 7,
    ERROR_DEVICE   = 8
};

static bool     status_busy(uint32_t s)      { return s & 1; }
static uint32_t status_error(uint32_t s)     { return (s >> 4) & 0xF; }
static bool     status_committed(uint32_t s) { return (s >> 8) & 1; }
static bool     status_confirmed(uint32_t s) { return (s >> 9) & 1; }
static uint32_t status_starts(uint32_t s)    { return (s >> 10) & 3; }
static bool     status_crc_failed(uint32_t s){ return (s >> 12) & 1; }
static bool     status_armed(uint32_t s)     { return (s >> 13) & 1; }
static bool     status_golden(uint32_t s)    { return (s >> 14) & 1; }

// Watchdog figures of the build under test (13.6), in watchdog cycles. The
// harness is built with the WATCHDOG_BITS of the unit libraries it links.
#ifndef FLASH_WATCHDOG_BITS
#define FLASH_WATCHDOG_BITS 25
#endif

struct Watchdog {
    uint64_t fire = 1ull << FLASH_WATCHDOG_BITS;
    uint64_t release = 1ull << (FLASH_WATCHDOG_BITS - 4);
    uint64_t near = 1ull << (FLASH_WATCHDOG_BITS - 3);
};

static Watchdog watchdog;

static uint64_t watchdog_cycles_to_host(uint64_t count) {
    return count * options.watchdog_ps / HOST_PS + 1;
}

// ============================================================================
// Register bus master: holds a request until it has seen the acknowledge
// ============================================================================

struct Answer {
    uint32_t data = 0;
    bool     err = false;
    bool     lost = false;
};

static Answer access(Sim& sim, bool we, uint8_t address, uint32_t data = 0, uint64_t limit = 4000) {
    Answer answer;
    check(sim.device != nullptr, format("access to 0x%02x with no image running", address));
    check(!sim.out.ack, "acknowledge without a request");
    sim.in.req = true;
    sim.in.we = we;
    sim.in.addr = address;
    sim.in.wdata = data;
    for (uint64_t i = 0; i < limit; i++) {
        sim.step();
        if (!sim.device) {
            answer.lost = true;
            return answer;
        }
        if (sim.out.ack) {
            answer.data = sim.out.rdata;
            answer.err = sim.out.err;
            sim.step();
            if (sim.device) check(!sim.out.ack, format("acknowledge of 0x%02x longer than one cycle", address));
            sim.in.req = false;
            return answer;
        }
    }
    fail(format("no acknowledge of %s 0x%02x within %llu cycles", we ? "write" : "read", address,
                (unsigned long long)limit));
}

static uint32_t read_register(Sim& sim, uint8_t address) {
    Answer answer = access(sim, false, address);
    check(!answer.lost, format("read of 0x%02x lost to a configuration", address));
    check(!answer.err, format("read of 0x%02x answered with hb_err", address));
    return answer.data;
}

static void write_register(Sim& sim, uint8_t address, uint32_t value) {
    Answer answer = access(sim, true, address, value);
    check(!answer.lost, format("write of 0x%02x lost to a configuration", address));
    check(!answer.err, format("write of 0x%08x to 0x%02x answered with hb_err", value, address));
}

static uint32_t wait_idle(Sim& sim, uint64_t limit = 200000000) {
    uint64_t start = sim.cycles;
    for (;;) {
        uint32_t status = read_register(sim, FL_STATUS);
        if (!status_busy(status)) return status;
        check(sim.cycles - start < limit, "engine stays busy");
        sim.run(64);
    }
}

// A command accepted and finished without an error code
static void command(Sim& sim, uint32_t code, const char* what) {
    write_register(sim, FL_COMMAND, code);
    uint32_t status = wait_idle(sim);
    check(status_error(status) == ERROR_NONE,
          format("%s ended with error %u (FL_STATUS 0x%04x)", what, status_error(status), status));
}

// A command refused at once with hb_err and the given error code
static void refused(Sim& sim, uint32_t code, uint32_t error, const char* what) {
    uint64_t programs = sim.bench->program_count, erases = sim.bench->erase_count;
    Answer answer = access(sim, true, FL_COMMAND, code);
    check(!answer.lost, format("%s: lost to a configuration", what));
    check(answer.err, format("%s: accepted, hb_err expected", what));
    uint32_t status = read_register(sim, FL_STATUS);
    check(status_error(status) == error,
          format("%s: error %u, %u expected (FL_STATUS 0x%04x)", what, status_error(status), error, status));
    sim.run(2000);
    check(sim.bench->program_count == programs && sim.bench->erase_count == erases,
          format("%s: the refused command reached the flash", what));
}

// ============================================================================
// Update sequence of 13.3
// ============================================================================

static void erase_slot(Sim& sim, size_t size) {
    for (uint32_t offset = 0; offset < size; offset += 4096) {
        write_register(sim, FL_ADDRESS, SLOT_BASE + offset);
        command(sim, COMMAND_ERASE, "ERASE");
    }
}

static void load_page(Sim& sim, const uint8_t* bytes, size_t size) {
    for (int word = 0; word < 64; word++) {
        uint32_t value = 0;
        for (int b = 0; b < 4; b++) {
            size_t index = size_t(word) * 4 + b;
            value |= uint32_t(index < size ? bytes[index] : 0xFF) << (8 * b);
        }
        write_register(sim, FL_PAGE + word, value);
    }
}

static void program_page(Sim& sim, uint32_t address, const uint8_t* bytes, size_t size) {
    load_page(sim, bytes, size);
    write_register(sim, FL_ADDRESS, address);
    command(sim, COMMAND_PROGRAM, "PROGRAM");
}

static void program_image(Sim& sim, const std::vector<uint8_t>& image, size_t size = 0) {
    size = size ? size : image.size();
    for (size_t offset = 0; offset < size; offset += 256)
        program_page(sim, SLOT_BASE + offset, image.data() + offset, std::min<size_t>(256, size - offset));
}

static std::vector<uint8_t> read_page(Sim& sim, uint32_t address) {
    write_register(sim, FL_ADDRESS, address);
    command(sim, COMMAND_READ, "READ");
    std::vector<uint8_t> bytes;
    for (int word = 0; word < 64; word++) {
        uint32_t value = read_register(sim, FL_PAGE + word);
        for (int b = 0; b < 4; b++) bytes.push_back(uint8_t(value >> (8 * b)));
    }
    return bytes;
}

static void verify_image(Sim& sim, const std::vector<uint8_t>& image) {
    for (size_t offset = 0; offset < image.size(); offset += 256) {
        std::vector<uint8_t> page = read_page(sim, SLOT_BASE + offset);
        size_t size = std::min<size_t>(256, image.size() - offset);
        page.resize(size);
        compare(page, std::vector<uint8_t>(image.begin() + offset, image.begin() + offset + size), "READ of the slot");
        compare(page, sim.peek(SLOT_BASE + offset, size), "READ against the flash");
    }
}

// Returns FL_STATUS after the COMMIT has finished
static uint32_t commit(Sim& sim, uint32_t length, uint32_t crc) {
    write_register(sim, FL_LENGTH, length);
    write_register(sim, FL_CRC, crc);
    write_register(sim, FL_COMMAND, COMMAND_COMMIT);
    return wait_idle(sim);
}

static void write_update(Sim& sim, const std::vector<uint8_t>& image) {
    erase_slot(sim, image.size());
    program_image(sim, image);
    verify_image(sim, image);
    uint32_t status = commit(sim, image.size(), image_crc(image));
    check(status_error(status) == ERROR_NONE, format("COMMIT of a good image: error %u", status_error(status)));
    check(status_committed(status), "COMMIT of a good image: slot not committed");
    check(read_register(sim, FL_CRC_RESULT) == image_crc(image), "FL_CRC_RESULT after COMMIT");
}

// ============================================================================
// Flash operations seen by the model
// ============================================================================

static bool in_status(uint32_t address) { return address >= STATUS_BASE && address < STATUS_BASE + 0x2000; }

static int status_programs_since(Sim& sim, size_t from) {
    int count = 0;
    for (size_t i = from; i < sim.operations.size(); i++)
        count += sim.operations[i].kind == 1 && in_status(sim.operations[i].address);
    return count;
}

static int status_erases_since(Sim& sim, size_t from) {
    int count = 0;
    for (size_t i = from; i < sim.operations.size(); i++)
        count += sim.operations[i].kind == 2 && in_status(sim.operations[i].address);
    return count;
}

// Record positions of a status sector that do not read as erased
static int used_positions(Sim& sim, uint32_t sector) {
    int used = 0;
    std::vector<uint8_t> bytes = sim.peek(sector, 4096);
    for (size_t at = 0; at < bytes.size(); at += 16)
        for (size_t i = 0; i < 16; i++)
            if (bytes[at + i] != 0xFF) {
                used++;
                break;
            }
    return used;
}

// ============================================================================
// Boot helpers
// ============================================================================

// Long enough for a start check that also switches the status sector
static uint64_t quiet_cycles() {
    return 400000 + (2 * options.erase_ns + 12 * options.program_ns) * 1000 / HOST_PS;
}

// An update image must outlast its watchdog before it counts as settled
static uint64_t settle_cycles(Sim& sim) {
    bool update = sim.bench->user_mode && !sim.boots.empty() && sim.boots.back().kind == KIND_UPDATE;
    return update ? watchdog_cycles_to_host(watchdog.fire) + 100000 : quiet_cycles();
}

// Runs until the running image has stayed for the given number of cycles,
// or until the device is unconfigured. Returns the number of loads seen.
static void settle(Sim& sim, uint64_t quiet, uint64_t limit, bool outlast_watchdog = true) {
    uint64_t start = sim.cycles;
    uint32_t loads = sim.bench->loads;
    uint64_t since = sim.cycles;
    while (sim.cycles - start < limit) {
        if (sim.bench->dead) return;
        if (sim.bench->loads != loads || !sim.bench->user_mode) {
            loads = sim.bench->loads;
            since = sim.cycles;
        } else if (sim.cycles - since >= (outlast_watchdog ? std::max(quiet, settle_cycles(sim)) : quiet)) {
            return;
        }
        sim.step();
    }
    fail("configuration does not settle, boots: " + sim.describe_boots());
}

static uint64_t trial_limit() {
    return 4 * (watchdog_cycles_to_host(watchdog.fire) + 2 * quiet_cycles()) + 4000000;
}

static void expect_golden_stays(Sim& sim, const char* what) {
    check(!sim.boots.empty() && sim.boots.back().kind == KIND_GOLDEN,
          format("%s: the golden image does not run (%s)", what, sim.describe_boots().c_str()));
    expect_running(sim, KIND_GOLDEN, 1, 0);
    uint32_t status = read_register(sim, FL_STATUS);
    check(status_golden(status), format("%s: FL_STATUS golden bit clear in the golden image", what));
    check(!status_armed(status), format("%s: watchdog armed in the golden image", what));
    uint32_t loads = sim.bench->loads;
    sim.run(quiet_cycles());
    check(sim.bench->loads == loads && sim.bench->user_mode, format("%s: the golden image did not stay", what));
}

static void power_up(Sim& sim) {
    sim.power(true);
    settle(sim, quiet_cycles(), trial_limit());
}

// JUMP, then the image that it starts, before any watchdog timeout
static void jump(Sim& sim) {
    Answer answer = access(sim, true, FL_COMMAND, COMMAND_JUMP);
    check(!answer.err, "JUMP refused");
    settle(sim, quiet_cycles(), trial_limit(), false);
}

static std::vector<uint8_t> update_image(uint32_t version = 2, uint32_t payload = 2040) {
    return make_image(KIND_UPDATE, version, GOLDEN_BASE, payload);
}

static void unit_setup(Sim& sim) {
    sim.manufacture();
    power_up(sim);
    expect_golden_stays(sim, "first power-up");
}

// Writes, commits, starts and confirms version 2
static std::vector<uint8_t> install(Sim& sim) {
    std::vector<uint8_t> image = update_image();
    write_update(sim, image);
    jump(sim);
    expect_running(sim, KIND_UPDATE, 2, SLOT_BASE);
    uint32_t status = read_register(sim, FL_STATUS);
    check(status_armed(status) && !status_golden(status), format("trial image FL_STATUS 0x%04x", status));
    // Planted: the host forgets to confirm
    if (options.plant == "no_confirm") return image;
    command(sim, COMMAND_CONFIRM, "CONFIRM");
    status = read_register(sim, FL_STATUS);
    check(status_confirmed(status), format("CONFIRM: FL_STATUS 0x%04x", status));
    check(sim.run_until([&] { return read_register(sim, WD_REMAINING) == 0; }, 100000),
          "WD_REMAINING not 0 after CONFIRM");
    return image;
}

// The running image stays past the watchdog timeout
static void expect_stays_past_timeout(Sim& sim, uint32_t kind, uint32_t version, uint32_t address) {
    uint32_t loads = sim.bench->loads;
    sim.run(watchdog_cycles_to_host(watchdog.fire) + quiet_cycles());
    check(sim.bench->loads == loads, "reconfigured after the image was released: " + sim.describe_boots());
    expect_running(sim, kind, version, address);
}

static void expect_boots(Sim& sim, const std::string& pattern, const char* what) {
    std::string seen;
    for (const Load& load : sim.boots) seen += load.kind == KIND_GOLDEN ? 'G' : 'U';
    check(seen == pattern, format("%s: boots %s, expected %s (%s)", what, seen.c_str(), pattern.c_str(),
                                  sim.describe_boots().c_str()));
}

// JUMP when the slot must not start: the write is accepted, the golden
// image stays and FL_STATUS gives the reason (13.8): error 7 for a slot that
// is not committed or has three starts, error 2 and bit 12 for a CRC-32 that
// differs from the commit.
static void jump_stays(Sim& sim, const char* what) {
    uint32_t loads = sim.bench->loads;
    size_t before = sim.operations.size();
    Answer answer = access(sim, true, FL_COMMAND, COMMAND_JUMP);
    check(!answer.lost, format("%s: JUMP reconfigured the device", what));
    check(!answer.err, format("%s: JUMP refused with hb_err", what));
    uint32_t status = wait_idle(sim);
    sim.run(quiet_cycles());
    check(sim.bench->loads == loads, format("%s: JUMP started a load", what));
    check(status_programs_since(sim, before) == 0, format("%s: JUMP wrote a record", what));
    bool startable = status_committed(status) && status_starts(status) < 3;
    uint32_t expected = startable ? ERROR_CRC : ERROR_NOT_RUNNING;
    check(status_error(status) == expected && (!startable || status_crc_failed(status)),
          format("%s: FL_STATUS 0x%04x after JUMP, error %u expected", what, status, expected));
}

// ============================================================================
// Normal path
// ============================================================================

// New image written, committed, started, confirmed, then started by later
// power-ups without the host
CASE(update_normal) {
    unit_setup(sim);
    install(sim);
    expect_stays_past_timeout(sim, KIND_UPDATE, 2, SLOT_BASE);

    sim.power_cycle();
    settle(sim, quiet_cycles(), trial_limit());
    expect_running(sim, KIND_UPDATE, 2, SLOT_BASE);
    expect_stays_past_timeout(sim, KIND_UPDATE, 2, SLOT_BASE);

    sim.power_cycle();
    settle(sim, quiet_cycles(), trial_limit());
    expect_stays_past_timeout(sim, KIND_UPDATE, 2, SLOT_BASE);
    uint32_t status = read_register(sim, FL_STATUS);
    check(status_starts(status) == 0, format("unconfirmed starts %u after released starts", status_starts(status)));
}

// A second update replaces a confirmed one
CASE(update_twice) {
    unit_setup(sim);
    install(sim);
    sim.power_cycle();
    settle(sim, quiet_cycles(), trial_limit());
    expect_running(sim, KIND_UPDATE, 2, SLOT_BASE);

    // From the update image the host writes version 3 over its own slot
    std::vector<uint8_t> image = update_image(3, 3000);
    write_update(sim, image);
    sim.power_cycle();
    settle(sim, quiet_cycles(), trial_limit(), false);
    expect_running(sim, KIND_UPDATE, 3, SLOT_BASE);
    command(sim, COMMAND_CONFIRM, "CONFIRM of version 3");
    expect_stays_past_timeout(sim, KIND_UPDATE, 3, SLOT_BASE);
}

// ============================================================================
// Rejected images
// ============================================================================

// COMMIT refused with the error code, no record written
static void refuse_commit(Sim& sim, const std::vector<uint8_t>& written, uint32_t length, uint32_t crc,
                          const char* what, uint32_t error) {
    erase_slot(sim, std::max<size_t>(written.size(), length));
    program_image(sim, written);
    size_t before = sim.operations.size();
    uint32_t status = commit(sim, length, crc);
    check(status_error(status) == error, format("%s: COMMIT error %u, %u expected", what, status_error(status), error));
    check(!status_committed(status), format("%s: slot committed", what));
    check(status_programs_since(sim, before) == 0, format("%s: COMMIT wrote a record", what));
    check((read_register(sim, FL_CRC_RESULT) == crc) == (error != ERROR_CRC),
          format("%s: FL_CRC_RESULT against FL_CRC", what));
}

static void expect_rejected(Sim& sim, const std::vector<uint8_t>& written, uint32_t length, uint32_t crc,
                            const char* what, uint32_t error = ERROR_CRC) {
    refuse_commit(sim, written, length, crc, what, error);
    jump_stays(sim, what);
    expect_golden_stays(sim, what);
    sim.power_cycle();
    settle(sim, quiet_cycles(), trial_limit());
    expect_golden_stays(sim, what);
    expect_boots(sim, "GG", what);
}

CASE(corrupted_commit) {
    unit_setup(sim);
    std::vector<uint8_t> image = update_image();
    std::vector<uint8_t> written = image;
    written[1234] ^= 0x08;
    // Planted: the host supplies the CRC of the corrupted image
    uint32_t crc = options.plant == "matching_crc" ? image_crc(written) : image_crc(image);
    expect_rejected(sim, written, image.size(), crc, "flipped bit");
}

CASE(reject_short_image) {
    unit_setup(sim);
    std::vector<uint8_t> image = update_image();
    std::vector<uint8_t> written(image.begin(), image.begin() + 1024);
    expect_rejected(sim, written, image.size(), image_crc(image), "short image");
}

// An image for another device carries a consistent CRC-32, so COMMIT refuses
// it by its VERIFY_ID (13.3) and nothing starts
CASE(reject_wrong_identifier) {
    unit_setup(sim);
    // Planted: the image carries the LFE5U-85F ID after all
    uint32_t id = options.plant == "right_identifier" ? DEVICE_ID : 0x41112043;
    std::vector<uint8_t> image = make_image(KIND_UPDATE, 2, GOLDEN_BASE, 2040, id);
    expect_rejected(sim, image, image.size(), image_crc(image), "device ID 0x41112043", ERROR_DEVICE);
}

// Heads that the device check must refuse, each with a consistent CRC-32
CASE(reject_bitstream_heads) {
    unit_setup(sim);
    std::vector<uint8_t> image = update_image();

    std::vector<uint8_t> no_preamble = image;
    no_preamble[2] = 0xBC;
    refuse_commit(sim, no_preamble, image.size(), image_crc(no_preamble), "no preamble", ERROR_DEVICE);

    // Preamble ending at byte 256, one past the window
    std::vector<uint8_t> late(253, 0xFF);
    late.insert(late.end(), image.begin(), image.end());
    refuse_commit(sim, late, late.size(), image_crc(late), "late preamble", ERROR_DEVICE);

    // LSC_PROG_CNTRL0 ahead of VERIFY_ID
    std::vector<uint8_t> command = {0xFF, 0xFF, 0xBD, 0xB3, 0x22, 0x00, 0x00, 0x00, 0x40, 0x00, 0x00, 0x00};
    command.insert(command.end(), image.begin() + 4, image.end());
    refuse_commit(sim, command, command.size(), image_crc(command), "command before VERIFY_ID", ERROR_DEVICE);

    std::vector<uint8_t> short_head(image.begin(), image.begin() + 10);
    refuse_commit(sim, short_head, short_head.size(), image_crc(short_head), "head cut in VERIFY_ID", ERROR_DEVICE);

    jump_stays(sim, "JUMP after the refused heads");
    expect_golden_stays(sim, "refused heads");
    expect_boots(sim, "G", "refused heads");
}

static void accept_commit(Sim& sim, const std::vector<uint8_t>& image, const char* what) {
    erase_slot(sim, image.size());
    program_image(sim, image);
    size_t before = sim.operations.size();
    uint32_t status = commit(sim, image.size(), image_crc(image));
    check(status_error(status) == ERROR_NONE && status_committed(status),
          format("%s: FL_STATUS 0x%04x after COMMIT, committed expected", what, status));
    check(status_programs_since(sim, before) >= 1, format("%s: no COMMIT record", what));
}

// The head that ecppack writes (comment section, preamble, dummy bytes,
// SPI_MODE, LSC_RESET_CRC, VERIFY_ID) passes the device check
CASE(accept_bitstream_head) {
    unit_setup(sim);
    std::vector<uint8_t> image = {0xFF, 0x00};
    for (const char* text : {"Part: LFE5U-85F-8CABGA554", "Generated by the image flow"}) {
        image.insert(image.end(), text, text + strlen(text));
        image.push_back(0x00);
    }
    image.push_back(0xFF);
    for (uint8_t byte : {0xFF, 0xFF, 0xBD, 0xB3, 0xFF, 0xFF, 0xFF, 0xFF, 0x79, 0x6B, 0x00, 0x00,
                         0x3B, 0x00, 0x00, 0x00, 0xE2, 0x00, 0x00, 0x00, 0x41, 0x11, 0x30, 0x43, 0x22})
        image.push_back(byte);
    image.resize(2048, 0x5A);
    accept_commit(sim, image, "ecppack head");

    // Preamble ending at byte 255, the last of the window
    std::vector<uint8_t> late(252, 0xFF);
    std::vector<uint8_t> synthetic = update_image();
    late.insert(late.end(), synthetic.begin(), synthetic.end());
    accept_commit(sim, late, "preamble at the end of the window");
}

// ============================================================================
// Preamble search of each COMMIT
// ============================================================================

// Update image whose bitstream CRC ends in the given bytes. The four filler
// bytes ahead of the CRC are solved for by running the CRC register back
// from its target, so the image stays valid for the boot model.
static std::vector<uint8_t> update_image_ending(const std::vector<uint8_t>& tail) {
    std::vector<uint8_t> image = update_image();
    size_t end = image.size() - 4;
    uint32_t word = 0;
    for (size_t i = 0; i < 4; i++) word = (word << 8) | image[end + i];
    for (size_t i = 0; i < tail.size(); i++)
        word = (word & ~(0xFFu << (8 * i))) | uint32_t(tail[tail.size() - 1 - i]) << (8 * i);

    uint32_t state = ~word;
    for (int b = 0; b < 32; b++)
        state = (state & 0x80000000u) ? ((state ^ 0xEDB88320u) << 1) | 1u : state << 1;
    uint32_t filler = state ^ crc32(image.data() + 4, end - 8);
    for (size_t i = 0; i < 4; i++) {
        image[end - 4 + i] = uint8_t(filler >> (8 * i));
        image[end + i] = uint8_t(word >> (24 - 8 * i));
    }
    check(~crc32(image.data() + 4, end - 4) == word, "forced bitstream CRC does not hold");
    return image;
}

// The 400-byte image of the check: the preamble without its first carried
// bytes, four dummy bytes, LSC_RESET_CRC and VERIFY_ID of the LFE5U-85F
static std::vector<uint8_t> image_missing_preamble(size_t carried) {
    static const uint8_t preamble[4] = {0xFF, 0xFF, 0xBD, 0xB3};
    std::vector<uint8_t> image(preamble + carried, preamble + 4);
    for (uint8_t byte : {0xFF, 0xFF, 0xFF, 0xFF, 0x3B, 0x00, 0x00, 0x00, 0xE2, 0x00, 0x00, 0x00,
                         0x41, 0x11, 0x30, 0x43})
        image.push_back(byte);
    std::vector<uint8_t> rest = pattern(400 - image.size(), 41);
    image.insert(image.end(), rest.begin(), rest.end());
    for (size_t at = 0; at + 4 <= 256; at++)
        check(!std::equal(preamble, preamble + 4, image.begin() + at), "test image carries a preamble");
    return image;
}

// The search starts with the first byte that COMMIT reads (13.3). Bytes
// left from the read before it must not complete a preamble that the image
// lacks.
static void refuse_missing_preamble(Sim& sim, size_t carried, const char* what) {
    std::vector<uint8_t> image = image_missing_preamble(carried);
    refuse_commit(sim, image, image.size(), image_crc(image), what, ERROR_DEVICE);
}

static std::vector<uint8_t> preamble_start(size_t carried) {
    std::vector<uint8_t> bytes = {0xFF, 0xFF, 0xBD};
    return std::vector<uint8_t>(bytes.begin(), bytes.begin() + carried);
}

static void window_after_commit(Sim& sim, size_t carried, const char* what) {
    unit_setup(sim);
    write_update(sim, update_image_ending(preamble_start(carried)));
    refuse_missing_preamble(sim, carried, what);
}

CASE(window_three_bytes) { window_after_commit(sim, 3, "FF FF BD left by a commit"); }
CASE(window_two_bytes) { window_after_commit(sim, 2, "FF FF left by a commit"); }
CASE(window_one_byte) { window_after_commit(sim, 1, "FF left by a commit"); }

CASE(window_after_crc_mismatch) {
    unit_setup(sim);
    std::vector<uint8_t> image = update_image_ending(preamble_start(3));
    refuse_commit(sim, image, image.size(), ~image_crc(image), "wrong CRC-32", ERROR_CRC);
    refuse_missing_preamble(sim, 3, "FF FF BD left by a CRC mismatch");
}

// Decayed slot, so that the start check reads it to the end and stays
static void decay_slot(Sim& sim) {
    write_update(sim, update_image_ending(preamble_start(3)));
    std::vector<uint8_t> byte = sim.peek(SLOT_BASE + 777, 1);
    byte[0] ^= 0x40;
    sim.poke(SLOT_BASE + 777, byte);
}

CASE(window_after_jump_check) {
    unit_setup(sim);
    decay_slot(sim);
    jump_stays(sim, "JUMP to a decayed slot");
    refuse_missing_preamble(sim, 3, "FF FF BD left by the start check of JUMP");
}

CASE(window_after_power_up_check) {
    unit_setup(sim);
    decay_slot(sim);
    sim.power_cycle();
    settle(sim, quiet_cycles(), trial_limit());
    expect_golden_stays(sim, "decayed slot at power-up");
    uint32_t status = read_register(sim, FL_STATUS);
    check(status_crc_failed(status), format("no start check at power-up (FL_STATUS 0x%04x)", status));
    refuse_missing_preamble(sim, 3, "FF FF BD left by the start check at power-up");
}

// ============================================================================
// Failed updates end in the golden image
// ============================================================================

// The bitstream CRC inside the image is wrong while the CRC-32 that the
// host supplies matches, so COMMIT and the start check pass and every start
// fails to load and falls back
CASE(slot_load_fails) {
    unit_setup(sim);
    std::vector<uint8_t> image = update_image();
    image.back() ^= 0x01;
    write_update(sim, image);
    jump(sim);
    expect_golden_stays(sim, "slot fails to load");
    uint32_t status = read_register(sim, FL_STATUS);
    check(status_starts(status) == 3, format("%u unconfirmed starts, 3 expected", status_starts(status)));
    check(sim.bench->loads == 1 + 3 * 2, format("%u loads, 7 expected", sim.bench->loads));
    jump_stays(sim, "JUMP after three failed starts");
}

// Slot corrupted after its commit: the start check of 13.5 refuses it
CASE(decayed_slot) {
    unit_setup(sim);
    std::vector<uint8_t> image = update_image();
    write_update(sim, image);
    std::vector<uint8_t> byte = sim.peek(SLOT_BASE + 777, 1);
    byte[0] ^= 0x40;
    sim.poke(SLOT_BASE + 777, byte);

    Answer answer = access(sim, true, FL_COMMAND, COMMAND_JUMP);
    settle(sim, quiet_cycles(), trial_limit());
    expect_golden_stays(sim, "corrupted slot after JUMP");
    uint32_t status = read_register(sim, FL_STATUS);
    check(status_crc_failed(status), format("FL_STATUS 0x%04x without the CRC failure bit", status));
    check(!answer.lost, "JUMP reconfigured the device");

    sim.power_cycle();
    settle(sim, quiet_cycles(), trial_limit());
    expect_golden_stays(sim, "corrupted slot at power-up");
    expect_boots(sim, "GG", "corrupted slot");
}

// Trial never confirmed: three starts, then the golden image stays
CASE(unconfirmed_trial) {
    unit_setup(sim);
    write_update(sim, update_image());
    jump(sim);
    settle(sim, quiet_cycles(), trial_limit());
    expect_golden_stays(sim, "unconfirmed trial");
    expect_boots(sim, "GUGUGUG", "unconfirmed trial");
    uint32_t status = read_register(sim, FL_STATUS);
    check(status_starts(status) == 3, format("%u unconfirmed starts, 3 expected", status_starts(status)));
}

// ENABLE is refused without a commit, and after three failed starts it
// clears the count so that JUMP starts the slot again
CASE(reenable) {
    unit_setup(sim);
    refused(sim, COMMAND_ENABLE, ERROR_NOT_RUNNING, "ENABLE without a committed slot");
    write_update(sim, update_image());
    jump(sim);
    settle(sim, quiet_cycles(), trial_limit());
    expect_golden_stays(sim, "three failed starts");
    jump_stays(sim, "JUMP after three failed starts");
    size_t before = sim.operations.size();
    command(sim, COMMAND_ENABLE, "ENABLE");
    check(status_starts(read_register(sim, FL_STATUS)) == 0, "ENABLE left the count");
    check(status_programs_since(sim, before) >= 1, "ENABLE wrote no record");
    jump(sim);
    expect_running(sim, KIND_UPDATE, 2, SLOT_BASE);
}

// A confirmed image whose start is cut by a power loss is tried again
CASE(confirmed_retry) {
    unit_setup(sim);
    install(sim);
    sim.power_cycle();
    check(sim.run_until([&] { return bool(sim.bench->user_mode) && sim.boots.size() >= 3 &&
                                     sim.boots.back().kind == KIND_UPDATE; }, trial_limit()),
          "confirmed image not started at power-up: " + sim.describe_boots());
    sim.run(1000);
    sim.power_cycle();
    settle(sim, quiet_cycles(), trial_limit());
    expect_running(sim, KIND_UPDATE, 2, SLOT_BASE);
    expect_stays_past_timeout(sim, KIND_UPDATE, 2, SLOT_BASE);
}

// A confirmed image that never gets its clocks or domains up
static void confirmed_start_fails(Sim& sim, void (*environment)(Environment&), const char* what) {
    unit_setup(sim);
    install(sim);
    size_t before = sim.boots.size();
    sim.on_boot = [environment](Sim& s, const Load& load) {
        s.environment = Environment();
        if (load.kind == KIND_UPDATE) environment(s.environment);
    };
    sim.power_cycle();
    settle(sim, quiet_cycles(), trial_limit());
    expect_golden_stays(sim, what);
    std::string pattern = "GUGUGUG";
    std::string seen;
    for (size_t i = before; i < sim.boots.size(); i++) seen += sim.boots[i].kind == KIND_GOLDEN ? 'G' : 'U';
    check(seen == pattern, format("%s: boots %s after the power cycle, expected %s", what, seen.c_str(), pattern.c_str()));
}

CASE(pll_never_locks) {
    confirmed_start_fails(sim, [](Environment& e) { e.pll = false; }, "PLL never locks");
}

CASE(lock_chatters) {
    confirmed_start_fails(sim, [](Environment& e) { e.chatter = true; }, "lock chatters");
}

CASE(image_hangs) {
    confirmed_start_fails(sim, [](Environment& e) { e.ready_cycles = ~0ull; }, "image hangs");
}

// Power lost during each of three trials
CASE(power_lost_during_trial) {
    unit_setup(sim);
    write_update(sim, update_image());
    Answer answer = access(sim, true, FL_COMMAND, COMMAND_JUMP);
    check(!answer.err, "JUMP refused");
    for (int trial = 0; trial < 3; trial++) {
        check(sim.run_until([&] { return bool(sim.bench->user_mode) && sim.boots.back().kind == KIND_UPDATE; },
                            trial_limit()), format("trial %d not started: %s", trial + 1, sim.describe_boots().c_str()));
        sim.run(5000);
        sim.power_cycle();
    }
    settle(sim, quiet_cycles(), trial_limit());
    expect_golden_stays(sim, "power lost during three trials");
}

// Power cut in the flash operation that matches, part way through
static void cut_power_in(Sim& sim, int operation, uint32_t low, uint32_t high, int skip, double fraction) {
    int seen = 0;
    bool was_busy = false;
    for (;;) {
        bool busy = sim.bench->busy && sim.bench->operation == operation &&
                    sim.bench->operation_address >= low && sim.bench->operation_address <= high;
        if (busy && !was_busy) seen++;
        was_busy = busy;
        if (busy && seen > skip && sim.bench->operation_elapsed >= fraction * sim.bench->operation_total) break;
        check(sim.device != nullptr, "image ended before the cut");
        sim.step();
    }
    sim.power(false);
    sim.run(100);
    sim.power(true);
}

// Power loss while the host writes the slot, then at each power-up
static void power_lost_writing(Sim& sim, int operation, bool over_confirmed) {
    unit_setup(sim);
    if (over_confirmed) {
        install(sim);
        sim.power_cycle();
        settle(sim, quiet_cycles(), trial_limit());
    }
    std::vector<uint8_t> image = update_image(3, 3000);
    if (operation == 2) {
        write_register(sim, FL_ADDRESS, SLOT_BASE + 4096);
        write_register(sim, FL_COMMAND, COMMAND_ERASE);
    } else {
        erase_slot(sim, image.size());
        program_page(sim, SLOT_BASE, image.data(), 256);
        load_page(sim, image.data() + 256, 256);
        write_register(sim, FL_ADDRESS, SLOT_BASE + 256);
        write_register(sim, FL_COMMAND, COMMAND_PROGRAM);
    }
    cut_power_in(sim, operation, SLOT_BASE, SLOT_BASE + 0x3FFFFF, 0, 0.5);
    settle(sim, quiet_cycles(), trial_limit());
    expect_golden_stays(sim, "power lost during the update");
    uint32_t status = read_register(sim, FL_STATUS);
    check(!status_committed(status), format("slot committed after a cut update (FL_STATUS 0x%04x)", status));

    // The host repeats the update and it completes
    write_update(sim, image);
    jump(sim);
    expect_running(sim, KIND_UPDATE, 3, SLOT_BASE);
}

CASE(power_lost_during_program) { power_lost_writing(sim, 1, false); }
CASE(power_lost_during_erase) { power_lost_writing(sim, 2, false); }
CASE(power_lost_erasing_confirmed_slot) { power_lost_writing(sim, 2, true); }

// Power lost during COMMIT: in the read-back and in the record itself
CASE(power_lost_during_commit_readback) {
    unit_setup(sim);
    std::vector<uint8_t> image = update_image();
    erase_slot(sim, image.size());
    program_image(sim, image);
    write_register(sim, FL_LENGTH, image.size());
    write_register(sim, FL_CRC, image_crc(image));
    write_register(sim, FL_COMMAND, COMMAND_COMMIT);
    sim.run(2000);
    check(sim.bench->program_count == 0 || !sim.bench->busy, "record written within 2000 cycles");
    sim.power_cycle();
    settle(sim, quiet_cycles(), trial_limit());
    expect_golden_stays(sim, "power lost in the COMMIT read-back");
    check(!status_committed(read_register(sim, FL_STATUS)), "slot committed");
}

CASE(power_lost_during_commit_record) {
    unit_setup(sim);
    std::vector<uint8_t> image = update_image();
    erase_slot(sim, image.size());
    program_image(sim, image);
    write_register(sim, FL_LENGTH, image.size());
    write_register(sim, FL_CRC, image_crc(image));
    write_register(sim, FL_COMMAND, COMMAND_COMMIT);
    cut_power_in(sim, 1, STATUS_BASE, STATUS_BASE + 0x1FFF, 0, 0.5);
    settle(sim, quiet_cycles(), trial_limit());
    expect_golden_stays(sim, "power lost in the COMMIT record");
    check(!status_committed(read_register(sim, FL_STATUS)), "slot committed by a cut record");
}

// Power lost while the golden image writes its START record
CASE(power_lost_during_start_record) {
    unit_setup(sim);
    write_update(sim, update_image());
    write_register(sim, FL_COMMAND, COMMAND_JUMP);
    cut_power_in(sim, 1, STATUS_BASE, STATUS_BASE + 0x1FFF, 0, 0.5);
    settle(sim, quiet_cycles(), trial_limit(), false);
    check(!sim.bench->dead, "device unconfigured");
    // The cut START is not counted, so the golden image tries the slot
    expect_running(sim, KIND_UPDATE, 2, SLOT_BASE);
}

// ============================================================================
// Refused commands
// ============================================================================

CASE(golden_protected) {
    unit_setup(sim);
    const uint32_t targets[] = {0x000000, 0x3FF000, 0x3FFF00, 0x800000, 0x801000, 0x802000, 0xFFF000};
    for (uint32_t target : targets) {
        write_register(sim, FL_ADDRESS, target);
        refused(sim, COMMAND_ERASE, ERROR_OUTSIDE, format("ERASE at 0x%06x", target).c_str());
        refused(sim, COMMAND_PROGRAM, ERROR_OUTSIDE, format("PROGRAM at 0x%06x", target).c_str());
    }
    refused(sim, COMMAND_CONFIRM, ERROR_IMAGE, "CONFIRM in the golden image");

    // The same from the update image
    install(sim);
    for (uint32_t target : targets) {
        write_register(sim, FL_ADDRESS, target);
        refused(sim, COMMAND_ERASE, ERROR_OUTSIDE, format("ERASE at 0x%06x (update image)", target).c_str());
        refused(sim, COMMAND_PROGRAM, ERROR_OUTSIDE, format("PROGRAM at 0x%06x (update image)", target).c_str());
    }
    refused(sim, COMMAND_JUMP, ERROR_IMAGE, "JUMP in the update image");
}

CASE(command_while_busy) {
    unit_setup(sim);
    write_register(sim, FL_ADDRESS, SLOT_BASE);
    write_register(sim, FL_COMMAND, COMMAND_ERASE);
    Answer answer = access(sim, true, FL_COMMAND, COMMAND_ERASE);
    check(answer.err, "second ERASE while busy accepted");
    uint32_t status = read_register(sim, FL_STATUS);
    check(status_busy(status) && status_error(status) == ERROR_BUSY,
          format("FL_STATUS 0x%04x after a command while busy", status));
    wait_idle(sim);
}

// ============================================================================
// Resets of clk_host alone
// ============================================================================

// rst_host pulsed while the engine works on the given command, then a read
// of FL_STATUS in the first cycle after the release (and the next ones)
static void reset_during(Sim& sim, uint32_t code, int operation) {
    unit_setup(sim);
    std::vector<uint8_t> image = update_image();
    if (code != COMMAND_ERASE) erase_slot(sim, image.size());
    if (code == COMMAND_COMMIT) program_image(sim, image);

    for (int gap = 0; gap <= 8; gap++) {
        if (code == COMMAND_PROGRAM) load_page(sim, image.data(), 256);
        if (code == COMMAND_COMMIT) {
            write_register(sim, FL_LENGTH, image.size());
            write_register(sim, FL_CRC, image_crc(image));
        }
        write_register(sim, FL_ADDRESS, SLOT_BASE);
        write_register(sim, FL_COMMAND, code);
        if (operation) check(sim.run_until([&] { return sim.bench->busy && sim.bench->operation == operation; },
                                           2000000), "operation not started");
        else sim.run(300 + 97 * gap);
        sim.hold_reset = true;
        sim.run(20);
        sim.hold_reset = false;
        sim.run(gap);
        Answer answer = access(sim, false, FL_STATUS);
        check(!answer.lost, "first access lost");
        sim.run(10);
        uint32_t status = wait_idle(sim);
        check(!status_busy(status), "busy after the reset");
    }

    // The update completes afterwards
    write_update(sim, image);
    jump(sim);
    expect_running(sim, KIND_UPDATE, 2, SLOT_BASE);
}

CASE(reset_during_erase) { reset_during(sim, COMMAND_ERASE, 2); }
CASE(reset_during_program) { reset_during(sim, COMMAND_PROGRAM, 1); }
CASE(reset_during_commit) { reset_during(sim, COMMAND_COMMIT, 0); }

// ============================================================================
// Status area read back from the flash (13.4)
// ============================================================================

// Section 13.4 gives neither the byte order nor the four characters of each
// kind. They are taken as the flash shows them: words little-endian, kinds
// HEAD, COMT, INVL, STRT, CONF, STED and ENAB in flash order.
struct StatusView {
    bool     valid = false;
    bool     committed = false;
    bool     confirmed = false;
    uint32_t starts = 0;
    uint32_t committed_crc = 0;
};

static uint32_t little(const std::vector<uint8_t>& bytes, size_t at) {
    return bytes[at] | bytes[at + 1] << 8 | bytes[at + 2] << 16 | uint32_t(bytes[at + 3]) << 24;
}

static StatusView read_status_area(Sim& sim) {
    StatusView best;
    uint32_t best_generation = 0;
    for (uint32_t sector : {STATUS_BASE, STATUS_BASE + 4096}) {
        std::vector<uint8_t> bytes = sim.peek(sector, 4096);
        StatusView view;
        uint32_t generation = 0;
        for (size_t at = 0; at + 16 <= bytes.size(); at += 16) {
            if (~crc32(bytes.data() + at, 12) != little(bytes, at + 12)) continue;
            std::string kind(bytes.begin() + at, bytes.begin() + at + 4);
            uint32_t crc = little(bytes, at + 4);
            if (at == 0 && kind == "HEAD") {
                view.valid = true;
                generation = little(bytes, at + 8);
            } else if (!view.valid) {
                break;
            } else if (kind == "COMT") {
                view.committed = true;
                view.confirmed = false;
                view.committed_crc = crc;
                view.starts = 0;
            } else if (kind == "INVL") {
                view.committed = false;
                view.confirmed = false;
            } else if (kind == "CONF" && crc == view.committed_crc) {
                view.confirmed = true;
                view.starts = 0;
            } else if (kind == "STRT") {
                view.starts++;
            } else if ((kind == "STED" || kind == "ENAB") && crc == view.committed_crc) {
                view.starts = 0;
            }
        }
        if (view.valid && (!best.valid || generation > best_generation)) {
            best = view;
            best_generation = generation;
        }
    }
    return best;
}

static void check_status_area(Sim& sim, const char* what) {
    StatusView view = read_status_area(sim);
    uint32_t status = read_register(sim, FL_STATUS);
    check(view.valid, format("%s: no valid status sector in the flash", what));
    check(view.committed == status_committed(status) && view.confirmed == status_confirmed(status) &&
              std::min<uint32_t>(view.starts, 3) == status_starts(status),
          format("%s: flash holds committed %d confirmed %d starts %u, FL_STATUS 0x%04x", what,
                 view.committed, view.confirmed, view.starts, status));
}

// FL_STATUS agrees with the records in the flash at each step
CASE(status_area) {
    unit_setup(sim);
    check(read_register(sim, FL_STATUS) & 0x8000, "blank status area without FL_STATUS bit 15");
    std::vector<uint8_t> image = update_image();
    write_update(sim, image);
    check_status_area(sim, "after COMMIT");
    jump(sim);
    check_status_area(sim, "trial");
    command(sim, COMMAND_CONFIRM, "CONFIRM");
    check_status_area(sim, "after CONFIRM");
    sim.power_cycle();
    settle(sim, quiet_cycles(), trial_limit());
    check_status_area(sim, "after a released start");
    erase_slot(sim, 4096);
    check_status_area(sim, "after the first ERASE of a new update");
    check(!status_committed(read_register(sim, FL_STATUS)), "slot still committed after an ERASE");
}

// ============================================================================
// Cases of the model check (13.11)
// ============================================================================

// A committed slot whose start check fails, so the golden image stays at
// every power-up and records can be added with ENABLE
static void commit_decayed(Sim& sim) {
    write_update(sim, update_image());
    std::vector<uint8_t> byte = sim.peek(SLOT_BASE + 100, 1);
    byte[0] ^= 0x01;
    sim.poke(SLOT_BASE + 100, byte);
}

static uint32_t state_bits(uint32_t status) { return status & 0x0F00; }

// ENABLE until the given sector holds the given number of records
static void fill_sector(Sim& sim, uint32_t sector, int used) {
    for (int guard = 0; used_positions(sim, sector) < used; guard++) {
        check(guard < 300, "status sector does not fill");
        size_t before = sim.operations.size();
        command(sim, COMMAND_ENABLE, "ENABLE");
        check(status_erases_since(sim, before) == 0, "status sector switched before it was full");
    }
}

CASE(invalidate_first) {
    unit_setup(sim);
    for (uint32_t code : {COMMAND_ERASE, COMMAND_PROGRAM}) {
        write_update(sim, update_image());
        size_t before = sim.operations.size();
        write_register(sim, FL_ADDRESS, code == COMMAND_ERASE ? SLOT_BASE + 0x10000 : SLOT_BASE + 0x20000);
        if (code == COMMAND_PROGRAM) load_page(sim, pattern(256, 7).data(), 256);
        command(sim, code, code == COMMAND_ERASE ? "ERASE" : "PROGRAM");
        check(sim.operations.size() >= before + 2, "no record ahead of the command");
        const Operation& first = sim.operations[before];
        check(first.kind == 1 && in_status(first.address),
              format("first operation after COMMIT is %s at 0x%06x, a status record expected",
                     first.kind == 1 ? "a program" : "an erase", first.address));
        const Operation& last = sim.operations.back();
        check(!in_status(last.address) && last.kind == int(code == COMMAND_ERASE ? 2 : 1),
              "slot operation not after the record");
        check(!status_committed(read_register(sim, FL_STATUS)), "slot still committed");
    }
}

// Y committed from the running image X: CONFIRM is refused
CASE(confirm_other_image) {
    unit_setup(sim);
    install(sim);
    write_update(sim, update_image(3, 3000));
    refused(sim, COMMAND_CONFIRM, ERROR_NOT_RUNNING, "CONFIRM of an image that is not running");
    check(!status_confirmed(read_register(sim, FL_STATUS)), "new commit reads confirmed");
}

// No erase or program in the last 2^22 watchdog cycles
CASE(near_guard) {
    unit_setup(sim);
    write_update(sim, update_image());
    jump(sim);
    expect_running(sim, KIND_UPDATE, 2, SLOT_BASE);
    check(sim.run_until([&] { return read_register(sim, WD_REMAINING) < watchdog.near - 64; },
                        watchdog_cycles_to_host(watchdog.fire)), "WD_REMAINING never below the near mark");
    write_register(sim, FL_ADDRESS, SLOT_BASE + 0x10000);
    refused(sim, COMMAND_ERASE, ERROR_NEAR, "ERASE near the timeout");
    load_page(sim, pattern(256, 8).data(), 256);
    refused(sim, COMMAND_PROGRAM, ERROR_NEAR, "PROGRAM near the timeout");
}

// Trial with stable locks and no CONFIRM: PROGRAMN at 2^25 cycles
CASE(trial_no_release) {
    unit_setup(sim);
    write_update(sim, update_image());
    write_register(sim, FL_COMMAND, COMMAND_JUMP);
    check(sim.run_until([&] { return sim.device && sim.bench->user_mode && sim.boots.back().kind == KIND_UPDATE; },
                        trial_limit()), "trial not started");
    size_t before = sim.operations.size();
    uint64_t start = sim.created_edges;
    check(sim.run_until([&] { return sim.device && sim.out.programn_low; },
                        watchdog_cycles_to_host(watchdog.fire) + 100000), "no PROGRAMN from the watchdog");
    uint64_t fired = sim.watchdog_edges - start;
    // Planted: a watchdog that fires 16 cycles early
    if (options.plant == "early_fire") fired -= 16;
    check(fired >= watchdog.fire && fired <= watchdog.fire + 8,
          format("PROGRAMN after %llu watchdog cycles, %llu expected", (unsigned long long)fired,
                 (unsigned long long)watchdog.fire));
    check(status_programs_since(sim, before) == 0, "the trial image wrote a record");
}

// Confirmed image, stable locks: STARTED, then the release
CASE(started_release) {
    unit_setup(sim);
    install(sim);
    sim.power_cycle();
    check(sim.run_until([&] { return sim.device && sim.bench->user_mode && sim.boots.back().kind == KIND_UPDATE; },
                        trial_limit()), "confirmed image not started");
    size_t before = sim.operations.size();
    uint64_t start = sim.created_edges;
    check(sim.run_until([&] { return !status_armed(read_register(sim, FL_STATUS)); },
                        watchdog_cycles_to_host(watchdog.fire)), "no release");
    check(read_register(sim, WD_REMAINING) == 0, "WD_REMAINING not 0 after the release");
    uint64_t released = sim.watchdog_edges - start;
    check(released >= watchdog.release, format("released after %llu watchdog cycles, before %llu", (unsigned long long)released,
                 (unsigned long long)watchdog.release));
    check(status_programs_since(sim, before) >= 1, "released without a STARTED record");
    uint64_t record_cycle = sim.operations.back().cycle;
    check(record_cycle < sim.cycles, "record after the release");
    check(status_starts(read_register(sim, FL_STATUS)) == 0, "count not cleared by STARTED");
    expect_stays_past_timeout(sim, KIND_UPDATE, 2, SLOT_BASE);
}

// A full sector switches: erase, state records, HEAD last
CASE(status_switch) {
    unit_setup(sim);
    commit_decayed(sim);
    uint32_t before_status = state_bits(read_register(sim, FL_STATUS));
    size_t start = sim.operations.size();
    for (int guard = 0; status_erases_since(sim, start) == 0; guard++) {
        check(guard < 300, "no sector switch after 300 records");
        command(sim, COMMAND_ENABLE, "ENABLE");
    }
    size_t erase = start;
    while (!(sim.operations[erase].kind == 2 && in_status(sim.operations[erase].address))) erase++;
    uint32_t sector = sim.operations[erase].address;
    uint32_t head = 0;
    for (size_t i = erase + 1; i < sim.operations.size(); i++)
        if (sim.operations[i].address == sector) head = uint32_t(i);
    check(head != 0, "no HEAD written in the new sector");
    for (size_t i = erase + 1; i < head; i++)
        check(sim.operations[i].address > sector && sim.operations[i].address < sector + 4096,
              format("switch wrote 0x%06x before its HEAD", sim.operations[i].address));
    check(state_bits(read_register(sim, FL_STATUS)) == before_status, "FL_STATUS changed by the switch");
    sim.power_cycle();
    settle(sim, quiet_cycles(), trial_limit());
    check(state_bits(read_register(sim, FL_STATUS)) == before_status, "state lost over the switch");
    printf("switch to 0x%06x after %zu operations\n", sector, head - erase + 1);
}

// Power lost at each step of a switch
CASE(status_switch_cut) {
    unit_setup(sim);
    commit_decayed(sim);
    uint32_t before_status = state_bits(read_register(sim, FL_STATUS));
    fill_sector(sim, STATUS_BASE, 255);
    for (size_t step = 0; step < 40; step++) {
        size_t start = sim.operations.size();
        write_register(sim, FL_COMMAND, COMMAND_ENABLE);

        // Cut half way through operation number step of this command, or
        // let it finish when it has fewer operations
        bool cut = false;
        uint64_t idle = 0;
        while (idle < 50000) {
            if (sim.bench->busy && sim.operations.size() == start + step + 1 &&
                2 * sim.bench->operation_elapsed >= sim.bench->operation_total) {
                cut = true;
                break;
            }
            idle = sim.bench->busy ? 0 : idle + 1;
            sim.step();
        }
        if (!cut) {
            check(status_erases_since(sim, 0) > 0, "ENABLE on a full sector did not switch");
            printf("switch completed after %zu cut steps\n", step);
            check(state_bits(wait_idle(sim)) == before_status, "state after the switch");
            return;
        }
        const Operation& target = sim.operations.back();
        printf("cut in step %zu: %s at 0x%06x\n", step, target.kind == 1 ? "program" : "erase", target.address);
        sim.power(false);
        sim.run(100);
        sim.power(true);
        settle(sim, quiet_cycles(), trial_limit());
        expect_golden_stays(sim, "switch cut");
        uint32_t status = read_register(sim, FL_STATUS);
        check(state_bits(status) == before_status,
              format("state after a cut in step %zu of a switch: FL_STATUS 0x%04x", step, status));
    }
    fail("switch not completed after 40 cut steps");
}

// Two unconfirmed starts carried across a switch
CASE(status_starts_copied) {
    unit_setup(sim);
    write_update(sim, update_image());
    sim.run(quiet_cycles());
    size_t start = sim.operations.size();
    fill_sector(sim, STATUS_BASE, 255);
    jump(sim);
    expect_running(sim, KIND_UPDATE, 2, SLOT_BASE);
    sim.power_cycle();
    check(sim.run_until([&] { return sim.device && sim.bench->user_mode && sim.boots.back().kind == KIND_UPDATE &&
                                     sim.boots.size() >= 4; }, trial_limit()),
          "second start not made: " + sim.describe_boots());
    sim.run(2000);
    check(status_erases_since(sim, start) >= 1, "no sector switch around the starts");
    uint32_t status = read_register(sim, FL_STATUS);
    check(status_starts(status) == 2, format("%u unconfirmed starts after the switch, 2 expected", status_starts(status)));
}

// clk_host reset while a record is programmed: the record counts. The
// record is the INVALIDATE ahead of an ERASE, appended to a sector that
// already has its HEAD.
CASE(status_reset_busy) {
    unit_setup(sim);
    write_update(sim, update_image());
    size_t before = sim.operations.size();
    write_register(sim, FL_ADDRESS, SLOT_BASE + 0x10000);
    write_register(sim, FL_COMMAND, COMMAND_ERASE);
    check(sim.run_until([&] { return sim.operations.size() > before && sim.bench->busy; }, 2000000),
          "no record program after ERASE");
    check(in_status(sim.operations.back().address), "ERASE began without its record");
    sim.hold_reset = true;
    sim.run(20);
    sim.hold_reset = false;
    Answer answer = access(sim, false, FL_STATUS);
    check(!answer.lost, "first access after the reset lost");
    uint32_t status = wait_idle(sim);
    check(!status_committed(status), format("INVALIDATE in the flash but FL_STATUS 0x%04x", status));
    check_status_area(sim, "after the reset");
    expect_golden_stays(sim, "reset during a record");
}

// Record cut weak, then a different record over it is read back and moved
CASE(status_weak_record) {
    unit_setup(sim);
    commit_decayed(sim);
    size_t before = sim.operations.size();
    write_register(sim, FL_COMMAND, COMMAND_ENABLE);
    check(sim.run_until([&] { return sim.operations.size() > before && sim.bench->busy; }, 2000000),
          "no record program");
    uint32_t weak = sim.operations.back().address;
    sim.run(2);
    sim.bench->cut_mode = 2;
    sim.power(false);
    sim.run(100);
    sim.bench->cut_mode = 0;
    sim.power(true);
    settle(sim, quiet_cycles(), trial_limit());
    compare(sim.peek(weak, 16), std::vector<uint8_t>(16, 0xFF), "weak record");

    // ERASE appends an INVALIDATE where the weak ENABLE was
    before = sim.operations.size();
    write_register(sim, FL_ADDRESS, SLOT_BASE + 0x10000);
    command(sim, COMMAND_ERASE, "ERASE over a weak record");
    std::vector<uint32_t> places;
    for (size_t i = before; i < sim.operations.size(); i++)
        if (sim.operations[i].kind == 1 && in_status(sim.operations[i].address))
            places.push_back(sim.operations[i].address);
    check(places.size() >= 2 && places[0] == weak && places[1] == weak + 16,
          format("ERASE programmed %zu records, first at 0x%06x; the weak one at 0x%06x must be followed by a rewrite",
                 places.size(), places.empty() ? 0 : places[0], weak));
    check(!status_committed(read_register(sim, FL_STATUS)), "INVALIDATE lost");
    check_status_area(sim, "after the rewrite");
    sim.power_cycle();
    settle(sim, quiet_cycles(), trial_limit());
    check(!status_committed(read_register(sim, FL_STATUS)), "INVALIDATE lost at power-up");
}

// WD_REMAINING reads 0 only once the watchdog is released (13.8)
CASE(watchdog_remaining) {
    unit_setup(sim);
    write_update(sim, update_image());
    write_register(sim, FL_COMMAND, COMMAND_JUMP);
    check(sim.run_until([&] { return sim.device && sim.bench->user_mode && sim.boots.back().kind == KIND_UPDATE; },
                        trial_limit()), "trial not started");
    uint32_t previous = ~0u;
    for (int i = 0; i < 200; i++) {
        uint32_t remaining = read_register(sim, WD_REMAINING);
        uint32_t status = read_register(sim, FL_STATUS);
        uint64_t edges = sim.watchdog_edges - sim.created_edges;
        check(!status_armed(status) || remaining != 0,
              format("WD_REMAINING reads 0 while armed, %llu watchdog cycles after configuration",
                     (unsigned long long)edges));
        check(remaining <= previous, "WD_REMAINING rose");
        check(remaining <= watchdog.fire - std::min<uint64_t>(edges, watchdog.fire) + 32,
              format("WD_REMAINING %u after %llu watchdog cycles", remaining, (unsigned long long)edges));
        previous = remaining;
        sim.run(i < 20 ? 4 : 5000);
    }
}

// The fire is a level from clk_watchdog to clk_host, which section 6.5
// passes through two clk_host flops. The second flop takes it at the second
// clk_host edge after the fire at the earliest and the read register one
// edge later, so a read taken at the first or second edge must still show
// the watchdog armed. programn_low follows the expired flop at once (13.6),
// so its rise marks the fire.
//
// Reads follow each other every second edge. Each trial shifts the
// oscillator by a random part of a clk_host period. The first trial starts
// the reads on a random edge and gives the clk_watchdog edge of the fire,
// from which the second and third place a read on the first and on the
// second edge after it.
CASE(fire_crossing) {
    unit_setup(sim);
    write_update(sim, update_image());
    sim.on_boot = [](Sim& s, const Load&) { s.next_watchdog += uint64_t(rand()) % HOST_PS; };
    write_register(sim, FL_COMMAND, COMMAND_JUMP);

    uint64_t fire_edge = 0;
    std::string covered;
    for (int trial = 1; trial <= 3; trial++) {
        check(sim.run_until([&] { return sim.device && sim.bench->user_mode && sim.boots.back().kind == KIND_UPDATE; },
                            trial_limit()), format("trial %d not started: %s", trial, sim.describe_boots().c_str()));
        sim.run(32);

        // Step whose clk_host edge is the first at or after the fire
        bool shift = rand() % 2;
        if (fire_edge) {
            uint64_t rise = sim.now + HOST_PS / 2;
            uint64_t fire_step = (sim.watchdog_edge_ps(fire_edge) - rise + HOST_PS - 1) / HOST_PS;
            shift = fire_step % 2 != trial % 2;
        }
        if (shift) sim.step();

        uint64_t start = sim.now;
        uint64_t limit = sim.cycles + watchdog_cycles_to_host(watchdog.fire) + 100000;
        uint64_t checked = 0, first_clear = 0;
        sim.in.req = true;
        sim.in.we = false;
        sim.in.addr = FL_STATUS;
        while (sim.device) {
            check(sim.cycles < limit, format("trial %d: no watchdog fire", trial));
            sim.step();
            if (!sim.device || !sim.out.ack) continue;
            bool fired = sim.programn_rise_ps >= start;
            uint64_t edge = fired ? sim.host_edges - sim.programn_rise_host_edges : 0;
            uint32_t status = sim.out.rdata;
            if (edge == 0) {
                check(status_armed(status), format("trial %d: FL_STATUS 0x%04x before the fire", trial, status));
            } else if (edge <= 2) {
                check(status_armed(status),
                      format("trial %d: FL_STATUS 0x%04x read at clk_host edge %llu after the fire, "
                             "bit 13 must stay set up to edge 2", trial, status, (unsigned long long)edge));
                checked = edge;
            } else if (!status_armed(status) && !first_clear) {
                first_clear = edge;
            }
        }
        check(sim.programn_rise_ps >= start, format("trial %d: configuration without programn_low", trial));
        check(sim.programn_rise_watchdog, format("trial %d: programn_low rose at a clk_host edge", trial));
        check(checked != 0, format("trial %d: no read at the first two clk_host edges after the fire", trial));
        if (!fire_edge) fire_edge = sim.programn_rise_watchdog_edges - sim.created_edges;
        covered += char('0' + checked);
        printf("trial %d: fire at %llu ps, read at edge %llu armed, bit 13 clear from edge %llu\n",
               trial, (unsigned long long)sim.programn_rise_ps, (unsigned long long)checked,
               (unsigned long long)first_clear);
    }
    check(covered.substr(1) == "12", format("reads at edges %s after the fire, the last two trials must "
                                            "give 1 and 2", covered.c_str()));
    settle(sim, quiet_cycles(), trial_limit());
    expect_boots(sim, "GUGUGUG", "three trials that the watchdog ends");
}

// A confirmed start appends START and one STARTED, as 13.11 update_normal
// expects, and each record is programmed once
CASE(started_once) {
    unit_setup(sim);
    install(sim);
    sim.power_cycle();
    size_t before = sim.operations.size();
    settle(sim, quiet_cycles(), trial_limit());
    expect_running(sim, KIND_UPDATE, 2, SLOT_BASE);
    std::string kinds;
    for (size_t i = before; i < sim.operations.size(); i++) {
        const Operation& operation = sim.operations[i];
        if (operation.kind != 1 || !in_status(operation.address)) continue;
        std::vector<uint8_t> record = sim.peek(operation.address, 4);
        kinds += format("%s%c%c%c%c at 0x%06x", kinds.empty() ? "" : ", ", record[0], record[1], record[2],
                        record[3], operation.address);
    }
    check(status_programs_since(sim, before) == 2, "records of a confirmed start: " + kinds);
}

// Counterexample of fire_after_record (13.10): the lock rule of a confirmed
// image completes inside the last 2^22 watchdog cycles. No STARTED may be
// begun there, so the watchdog fires, the start counts, and after three
// such starts the golden image stays.
CASE(fire_after_record) {
    unit_setup(sim);
    install(sim);
    sim.on_boot = [](Sim& s, const Load& load) {
        s.environment = Environment();
        // Planted: the rule completes before the near window instead
        int64_t shift = int64_t(watchdog.near / 64) * (options.plant == "early_ready" ? -1 : 1);
        if (load.kind == KIND_UPDATE)
            s.environment.ready_cycles =
                watchdog_cycles_to_host(watchdog.fire - watchdog.near - watchdog.release + shift);
    };
    size_t before = sim.boots.size();
    size_t operations = sim.operations.size();
    sim.power_cycle();
    settle(sim, quiet_cycles(), trial_limit());
    expect_golden_stays(sim, "lock rule inside the near window");
    std::string seen;
    for (size_t i = before; i < sim.boots.size(); i++) seen += sim.boots[i].kind == KIND_GOLDEN ? 'G' : 'U';
    check(seen == "GUGUGUG", format("boots %s after the power cycle, expected GUGUGUG", seen.c_str()));
    int starts = 0;
    for (size_t i = operations; i < sim.operations.size(); i++)
        if (sim.operations[i].kind == 1 && in_status(sim.operations[i].address)) {
            std::vector<uint8_t> kind = sim.peek(sim.operations[i].address, 4);
            check(std::string(kind.begin(), kind.end()) != "STED", "STARTED written inside the near window");
            starts += std::string(kind.begin(), kind.end()) == "STRT";
        }
    check(starts == 3, format("%d START records, 3 expected", starts));
}
