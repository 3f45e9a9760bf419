// ============================================================================
// image.cpp  Register-write decoding of the image file
// ============================================================================

#include "image.h"

#include <cctype>
#include <cstdio>

namespace qemt {

namespace {

[[noreturn]] void fail(const std::string &message)
{
    throw ModelError(message);
}

std::string hex(uint32_t value, int digits)
{
    char text[16];
    std::snprintf(text, sizeof text, "0x%0*x", digits, value);
    return text;
}

void require_width(uint32_t value, int bits, const char *name)
{
    if (bits < 32 && (value >> bits))
        fail(std::string(name) + " value " + hex(value, 8) + " does not fit its " +
             std::to_string(bits) + "-bit field");
}

// A signed field may be written plain or sign-extended to 32 bits.
int32_t signed_field(uint32_t value, int bits, const char *name)
{
    uint32_t upper = value >> (bits - 1);
    bool     plain = (value >> bits) == 0;
    bool     extended = upper == (0xFFFFFFFFu >> (bits - 1));
    if (!plain && !extended)
        fail(std::string(name) + " value " + hex(value, 8) + " does not fit its " +
             std::to_string(bits) + "-bit signed field");
    uint32_t field = value & ((1u << bits) - 1);
    return static_cast<int32_t>(field << (32 - bits)) >> (32 - bits);
}

void check_switch_entry(uint32_t value)
{
    unsigned anode     = (value >> 7) & 15;
    unsigned cathode   = (value >> 11) & 15;
    unsigned reference = (value >> 15) & 31;
    unsigned partner   = (value >> 21) & 7;

    if (value >> 24)
        fail("switch entry " + hex(value, 8) + " sets reserved bits 31:24");
    if ((anode >= NODES && anode != 15) || (cathode >= NODES && cathode != 15))
        fail("switch entry " + hex(value, 8) + " names a node above 11 other than ground (15)");
    if (reference == 30)
        fail("switch entry " + hex(value, 8) + " names reference slot 30");
    if (partner == 6)
        fail("switch entry " + hex(value, 8) + " names partner switch 6");
}

// ============================================================================
// Tile registers
// ============================================================================

void write_control(TileImage &tile, uint32_t offset, uint32_t value)
{
    switch (offset) {
    case 0x0:
        require_width(value, 6, "INIT_STATE");
        tile.init_state = value;
        return;
    case 0x1:
        tile.loaded_low = value;
        return;
    case 0x2:
        tile.loaded_high = value;
        return;
    case 0x3:
        // STATUS is cleared by CLEAR before the run, so a write has no effect
        require_width(value, 8, "STATUS");
        return;
    case 0x4:
        fail("STATE is read-only");
    case 0x5:
        fail("UNLOADED_CNT is read-only");
    default:
        break;
    }
    if (offset >= 0x8 && offset <= 0xD) {
        require_width(value, 3, "LINE_CFG");
        tile.line_config[offset - 0x8] = value;
        return;
    }
    fail("unknown tile control offset " + hex(offset, 5));
}

void write_wide(TileImage &tile, uint32_t offset, uint32_t value, int line)
{
    unsigned region = offset >> 16;
    uint32_t entry  = (offset & 0xFFFF) >> 1;

    // Entry range per region
    static const char *const names[]  = {"", "inverse", "coefficient", "program"};
    static const uint32_t    limits[] = {0, LANES * STATES * INVERSE_SLOTS, LANES * COEFFICIENTS,
                                         LANES * 128};
    if (entry >= limits[region])
        fail(std::string(names[region]) + " entry " + std::to_string(entry) + " out of range");
    if (region == 3 && (entry & 127) >= CYCLES)
        fail("program cycle " + std::to_string(entry & 127) + " beyond 89");

    if ((offset & 1) == 0) {
        tile.held = value;
        return;
    }

    require_width(value, 4, "bits 35:32");
    uint64_t word = (uint64_t(value) << 32) | tile.held;
    tile.held = 0;
    switch (region) {
    case 1:
        tile.inverse[entry / (STATES * INVERSE_SLOTS)][entry % (STATES * INVERSE_SLOTS)] = word;
        break;
    case 2:
        tile.coefficient[entry / COEFFICIENTS][entry % COEFFICIENTS] = word;
        break;
    default:
        tile.program[entry / 128][entry % 128]      = word;
        tile.program_line[entry / 128][entry % 128] = line;
        break;
    }
}

void write_tile(TileImage &tile, uint32_t offset, uint32_t value, int line)
{
    unsigned region = offset >> 16;
    uint32_t index  = offset & 0xFFFF;

    if (region == 0) {
        write_control(tile, index, value);
    } else if (region <= 3) {
        write_wide(tile, offset, value, line);
    } else if (region == 4 && index < SWITCHES) {
        check_switch_entry(value);
        tile.switch_entry[index] = value;
    } else if (region == 5 && index < LANES * ACCUMULATORS) {
        require_width(value, 10, "frame entry");
        tile.frame[index / ACCUMULATORS][index % ACCUMULATORS] = value;
    } else {
        fail("unknown tile offset " + hex(offset, 5));
    }
}

// ============================================================================
// Source, gate and DAC registers
// ============================================================================

void write_source(SourceChannel &channel, uint32_t offset, uint32_t value)
{
    if (offset >= 0x200) {
        channel.table[offset - 0x200] = value;
        return;
    }
    switch (offset) {
    case 0x0:
        require_width(value, 2, "MODE");
        channel.mode = value;
        return;
    case 0x1:
        channel.value = value;
        return;
    case 0x2:
        channel.phase0 = value;
        return;
    case 0x3:
        channel.increment = value;
        return;
    case 0x4:
        require_width(value, 24, "AMP");
        channel.amplitude = value;
        return;
    case 0x5:
        channel.scale = signed_field(value, 8, "AMP_EXP");
        return;
    default:
        fail("unknown source channel offset " + hex(offset, 3));
    }
}

void write_dac(Image &image, uint32_t address, uint32_t value)
{
    if (address >= 0x700100 && address < 0x700100 + PROBES) {
        require_width(value, 9, "PROBE");
        image.probe[address - 0x700100] = value;
        return;
    }
    if (address >= 0x700000 && address < 0x700000 + 4 * DAC_CHANNELS) {
        unsigned channel = (address >> 2) & 15;
        switch (address & 3) {
        case 0:
            require_width(value, 5, "DAC_PROBE");
            image.dac_probe[channel] = value;
            return;
        case 1:
            image.dac_gain[channel] = value;
            return;
        case 2:
            image.dac_offset[channel] = signed_field(value, 16, "DAC_OFFS");
            return;
        default:
            break;
        }
    }
    fail("unknown DAC mapper address " + hex(address, 6));
}

}

// ============================================================================
// Register map
// ============================================================================

void write_register(Image &image, uint32_t address, uint32_t value, int line)
{
    if (address >= 0x100000 && address < 0x500000) {
        write_tile(image.tile[(address >> 20) - 1], address & 0xFFFFF, value, line);
        return;
    }
    if (address >= 0x500000 && address < 0x504000) {
        unsigned tile    = (address >> 12) & 3;
        unsigned channel = (address >> 10) & 3;
        write_source(image.source[tile][channel], address & 0x3FF, value);
        return;
    }
    if (address == 0x600000) {
        if (value > 16)
            fail("FILTER value " + std::to_string(value) + " above 16 ticks");
        image.filter = value;
        return;
    }
    if (address == 0x600001)
        fail("LEVELS is read-only");
    if (address >= 0x700000 && address < 0x700200) {
        write_dac(image, address, value);
        return;
    }
    if (address < 0x100 || (address >= 0x800000 && address < 0x800100) ||
        (address >= 0x900000 && address < 0x900100))
        fail("register " + hex(address, 6) + " is not part of a circuit image");
    fail("unknown register address " + hex(address, 6));
}

void load_image(Image &image, std::istream &input, const std::string &name)
{
    std::string text;
    int         line = 0;

    while (std::getline(input, text)) {
        line++;
        while (!text.empty() && (text.back() == '\r' || text.back() == ' ' || text.back() == '\t'))
            text.pop_back();
        if (text.empty() || text[0] == '#')
            continue;

        // Address and value
        size_t space = text.find(' ');
        auto   is_hex = [](const std::string &field, size_t digits) {
            if (field.size() != digits)
                return false;
            for (char digit : field)
                if (!std::isxdigit(static_cast<unsigned char>(digit)))
                    return false;
            return true;
        };
        std::string address = space == std::string::npos ? text : text.substr(0, space);
        std::string value   = space == std::string::npos ? "" : text.substr(space + 1);
        if (!is_hex(address, 6) || !is_hex(value, 8))
            throw ModelError(name + ":" + std::to_string(line) +
                             ": expected a 24-bit address and a 32-bit value in hexadecimal");

        try {
            write_register(image, std::stoul(address, nullptr, 16), std::stoul(value, nullptr, 16),
                           line);
        } catch (const ModelError &error) {
            throw ModelError(name + ":" + std::to_string(line) + ": " + error.what());
        }
    }
}

}
