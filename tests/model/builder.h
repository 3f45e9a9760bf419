// ============================================================================
// builder.h  Register-write images for solver unit tests
// ============================================================================

#pragma once

#include <cstdint>
#include <cstdio>
#include <cstring>
#include <memory>
#include <sstream>
#include <string>

#include "arith.h"
#include "image.h"

namespace test {

inline uint32_t bits_of(float value)
{
    uint32_t bits;
    std::memcpy(&bits, &value, 4);
    return bits;
}

inline uint64_t binary36(float value)
{
    return uint64_t(bits_of(value)) << 4;
}

struct Word {
    uint64_t bits = 0;

    Word &p1(unsigned kind, unsigned index, unsigned vector, bool negate = false)
    {
        bits |= uint64_t(kind) << 34 | uint64_t(index) << 28 | uint64_t(vector) << 24 |
                uint64_t(negate) << 23;
        return *this;
    }

    Word &p2(unsigned kind, unsigned index, bool negate = false)
    {
        bits |= uint64_t(kind) << 21 | uint64_t(index) << 15 | uint64_t(negate) << 14;
        return *this;
    }

    Word &into(unsigned target)
    {
        bits |= uint64_t(target) << 10;
        return *this;
    }

    Word &ro(unsigned kind, unsigned index = 0)
    {
        bits |= uint64_t(kind) << 7 | uint64_t(index) << 3;
        return *this;
    }

    Word &op(unsigned operation)
    {
        bits |= uint64_t(operation);
        return *this;
    }
};

class ImageBuilder {
public:
    void write(uint32_t address, uint32_t value)
    {
        char line[24];
        std::snprintf(line, sizeof line, "%06x %08x\n", address, value);
        text_ += line;
        lines_++;
    }

    void wide(int tile, uint32_t region, uint32_t entry, uint64_t word)
    {
        uint32_t address = 0x100000u * (tile + 1) + region + 2 * entry;
        write(address, static_cast<uint32_t>(word));
        write(address + 1, static_cast<uint32_t>(word >> 32));
    }

    void program(int tile, int lane, int cycle, const Word &word)
    {
        wide(tile, 0x30000, lane * 128 + cycle, word.bits);
    }

    void coefficient(int tile, int lane, int index, float value)
    {
        wide(tile, 0x20000, lane * 32 + index, binary36(value));
    }

    void inverse(int tile, int lane, int state, int slot, float value)
    {
        wide(tile, 0x10000, lane * 1536 + state * 24 + slot, binary36(value));
    }

    void control(int tile, uint32_t offset, uint32_t value)
    {
        write(0x100000u * (tile + 1) + offset, value);
    }

    void switch_entry(int tile, int index, unsigned kind, unsigned gate, unsigned anode,
                      unsigned cathode, unsigned reference, unsigned ref_sign, unsigned partner)
    {
        write(0x100000u * (tile + 1) + 0x40000 + index,
              kind | gate << 2 | anode << 7 | cathode << 11 | reference << 15 | ref_sign << 20 |
                  partner << 21);
    }

    void frame(int tile, int lane, int accumulator, uint32_t value)
    {
        write(0x100000u * (tile + 1) + 0x50000 + lane * 16 + accumulator, value);
    }

    // Every accumulator of a tile in one frame, and 1.0 for bus A passes
    void prepare(int tile, uint32_t value = 256)
    {
        for (int lane = 0; lane < qemt::LANES; lane++) {
            for (int accumulator = 0; accumulator < qemt::ACCUMULATORS; accumulator++)
                frame(tile, lane, accumulator, value);
            wide(tile, 0x20000, lane * 32 + qemt::PASS_COEFFICIENT, qemt::BINARY36_ONE);
        }
    }

    void source(int tile, int channel, uint32_t offset, uint32_t value)
    {
        write(0x500000u + 0x1000u * tile + 0x400u * channel + offset, value);
    }

    void dc(int tile, int channel, float value)
    {
        source(tile, channel, 0, 1);
        source(tile, channel, 1, bits_of(value));
    }

    // Table channel whose value in step n is entry n + 1
    void table(int tile, int channel, const float *values, int count)
    {
        source(tile, channel, 0, 3);
        source(tile, channel, 3, 0x00800000);
        for (int entry = 0; entry < count; entry++)
            source(tile, channel, 0x200 + entry + 1, bits_of(values[entry]));
    }

    const std::string &text() const { return text_; }
    int                lines() const { return lines_; }

    std::unique_ptr<qemt::Image> image() const
    {
        auto               image = std::make_unique<qemt::Image>();
        std::istringstream input(text_);
        qemt::load_image(*image, input, "built");
        return image;
    }

private:
    std::string text_;
    int         lines_ = 0;
};

// Program words of one tile, merged field by field before they are written,
// because readouts share their words with terms.
class Program {
public:
    Word &at(int lane, int cycle) { return words_[lane][cycle]; }

    void write(ImageBuilder &builder, int tile) const
    {
        for (int lane = 0; lane < qemt::LANES; lane++)
            for (int cycle = 0; cycle < qemt::CYCLES; cycle++)
                if (words_[lane][cycle].bits)
                    builder.program(tile, lane, cycle, words_[lane][cycle]);
    }

private:
    Word words_[qemt::LANES][qemt::CYCLES];
};

}
