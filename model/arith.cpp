// ============================================================================
// arith.cpp  Products, accumulators and readout rounding
// ============================================================================

#include "arith.h"

namespace qemt {

namespace {

int most_significant_bit(uint128 value)
{
    uint64_t high = static_cast<uint64_t>(value >> 64);
    if (high)
        return 127 - __builtin_clzll(high);
    return 63 - __builtin_clzll(static_cast<uint64_t>(value));
}

// Round value >> shift to nearest even.
uint128 round_shift(uint128 value, int shift)
{
    if (shift == 0)
        return value;
    uint128 kept = value >> shift;
    uint128 rest = value & ((uint128(1) << shift) - 1);
    uint128 half = uint128(1) << (shift - 1);
    if (rest > half || (rest == half && (kept & 1)))
        kept++;
    return kept;
}

Extended zero(unsigned sign)
{
    return Extended{sign, 0, 0};
}

}

// ============================================================================
// Extended values
// ============================================================================

Extended product(uint64_t coefficient, uint32_t operand, bool &overflow)
{
    unsigned coefficient_sign = (coefficient >> 35) & 1;
    int      coefficient_exp  = (coefficient >> 27) & 0xFF;
    unsigned operand_sign     = operand >> 31;
    int      operand_exp      = (operand >> 23) & 0xFF;
    unsigned sign             = coefficient_sign ^ operand_sign;

    if (coefficient_exp == 0 || operand_exp == 0)
        return zero(sign);

    uint64_t coefficient_sig = (uint64_t(1) << 27) | (coefficient & 0x7FFFFFF);
    uint64_t operand_sig     = (uint64_t(1) << 23) | (operand & 0x7FFFFF);
    uint64_t full            = coefficient_sig * operand_sig;
    int      exponent        = coefficient_exp + operand_exp - 127;

    int shift = 23;
    if (full >> 51) {
        shift = 24;
        exponent++;
    }
    uint64_t significand = static_cast<uint64_t>(round_shift(full, shift));
    if (significand >> 28) {
        significand >>= 1;
        exponent++;
    }

    if (exponent <= 0)
        return zero(sign);
    if (exponent >= 255) {
        overflow = true;
        return Extended{sign, 254, 0xFFFFFFF};
    }
    return Extended{sign, exponent, static_cast<uint32_t>(significand)};
}

Extended pass_value(uint32_t value)
{
    unsigned sign     = value >> 31;
    int      exponent = (value >> 23) & 0xFF;
    if (exponent == 0)
        return zero(sign);
    return Extended{sign, exponent, ((1u << 23) | (value & 0x7FFFFF)) << 4};
}

Extended negated(Extended value)
{
    value.sign ^= 1;
    return value;
}

// ============================================================================
// Accumulator
// ============================================================================

int128 wrap(int128 value, int bits)
{
    int unused = 128 - bits;
    return static_cast<int128>(static_cast<uint128>(value) << unused) >> unused;
}

Term align(const Extended &value)
{
    if (value.exponent == 0 || value.significand == 0)
        return Term{0, 0};

    int    block  = value.exponent >> 4;
    int    offset = value.exponent & 15;
    int128 field  = int128(value.significand) << offset;
    return Term{block, value.sign ? -field : field};
}

Part term_part(const Extended &value)
{
    Term term = align(value);
    return Part{term.block, term.value * 65536};
}

void accumulate(Accumulator &accumulator, const Term *terms, int count)
{
    Part operands[3];
    int  present = 0;
    if (accumulator.touched)
        operands[present++] = Part{accumulator.block, accumulator.value};
    for (int term = 0; term < count; term++)
        operands[present++] = Part{terms[term].block, terms[term].value * 65536};

    int top = 0;
    for (int operand = 0; operand < present; operand++)
        top = operands[operand].block > top ? operands[operand].block : top;

    int128 sum = 0;
    for (int operand = 0; operand < present; operand++) {
        int distance = top - operands[operand].block;
        if (distance <= 3)
            sum += operands[operand].value >> (16 * distance);
    }

    accumulator.block   = top;
    accumulator.value   = wrap(sum, 66);
    accumulator.touched = true;
}

// ============================================================================
// Readout
// ============================================================================

Part bank_part(const Accumulator &accumulator, bool half, bool negative)
{
    int128 value = accumulator.value;
    if (half)
        value >>= 1;
    if (negative)
        value = -value;
    return Part{accumulator.block, value};
}

Readout merge_and_round(const Part *parts, int count)
{
    // Merge
    int top = 0;
    for (int part = 0; part < count; part++)
        top = parts[part].block > top ? parts[part].block : top;
    int128 merged = 0;
    for (int part = 0; part < count; part++) {
        int distance = top - parts[part].block;
        if (distance <= 3)
            merged += parts[part].value >> (16 * distance);
    }

    Readout out{0, top, merged, false, false, Extended{0, 0, 0}};
    if (merged == 0)
        return out;

    // Round once
    unsigned sign      = merged < 0;
    uint128  magnitude = sign ? uint128(-merged) : uint128(merged);
    int      msb       = most_significant_bit(magnitude);
    int      biased    = msb + 16 * top - 43;
    int      exponent  = biased;

    uint128 significand;
    int128  discarded = 0;
    int     dropped   = msb - 23;
    if (dropped > 0) {
        significand = round_shift(magnitude, dropped);
        discarded   = int128(magnitude & ((uint128(1) << dropped) - 1));
        if ((significand << dropped) > magnitude)
            discarded -= int128(1) << dropped;
        if (significand >> 24) {
            significand >>= 1;
            exponent++;
        }
    } else {
        significand = magnitude << (23 - msb);
    }

    if (exponent >= 255) {
        out.result   = (sign << 31) | BINARY32_MAX_BITS;
        out.overflow = true;
        return out;
    }
    if (exponent <= 0) {
        out.result = sign << 31;
        return out;
    }
    out.result = (sign << 31) | (uint32_t(exponent) << 23) |
                 (static_cast<uint32_t>(significand) & 0x7FFFFF);

    // Remainder term, 28 bits below the last place
    if (discarded != 0) {
        uint128  size    = discarded < 0 ? uint128(-discarded) : uint128(discarded);
        uint128  field   = dropped >= 28 ? size >> (dropped - 28) : size << (28 - dropped);
        int      scale   = biased - 24;
        unsigned flipped = sign ^ unsigned(discarded < 0);
        if (field != 0 && scale >= 1) {
            out.has_remainder = true;
            out.remainder     = Extended{flipped, scale, static_cast<uint32_t>(field)};
        }
    }
    return out;
}

// ============================================================================
// Binary32 conversions
// ============================================================================

uint32_t binary32_multiply(uint32_t a, uint32_t b)
{
    uint32_t sign       = (a ^ b) & 0x80000000u;
    int      exponent_a = (a >> 23) & 0xFF;
    int      exponent_b = (b >> 23) & 0xFF;
    if (exponent_a == 0 || exponent_b == 0)
        return sign;

    uint64_t full     = uint64_t((1u << 23) | (a & 0x7FFFFF)) * ((1u << 23) | (b & 0x7FFFFF));
    int      exponent = exponent_a + exponent_b - 127;
    int      shift    = 23;
    if (full >> 47) {
        shift = 24;
        exponent++;
    }
    uint64_t significand = static_cast<uint64_t>(round_shift(full, shift));
    if (significand >> 24) {
        significand >>= 1;
        exponent++;
    }

    if (exponent <= 0)
        return sign;
    if (exponent >= 255)
        return sign | BINARY32_MAX_BITS;
    return sign | (uint32_t(exponent) << 23) | (static_cast<uint32_t>(significand) & 0x7FFFFF);
}

int64_t binary32_to_integer(uint32_t value)
{
    constexpr int64_t LOW  = -(int64_t(1) << 31);
    constexpr int64_t HIGH = (int64_t(1) << 31) - 1;

    int exponent = (value >> 23) & 0xFF;
    if (exponent == 0)
        return 0;
    bool     negative    = value >> 31;
    uint64_t significand = (1u << 23) | (value & 0x7FFFFF);
    int      shift       = exponent - 150;

    uint64_t magnitude;
    if (shift >= 9)
        magnitude = uint64_t(1) << 33;
    else if (shift >= 0)
        magnitude = significand << shift;
    else if (shift < -25)
        magnitude = 0;
    else
        magnitude = static_cast<uint64_t>(round_shift(significand, -shift));

    int64_t result = negative ? -int64_t(magnitude) : int64_t(magnitude);
    if (result < LOW)
        return LOW;
    if (result > HIGH)
        return HIGH;
    return result;
}

uint32_t integer_to_binary32(int64_t value, int scale)
{
    if (value == 0)
        return 0;

    uint32_t sign      = value < 0 ? 0x80000000u : 0;
    uint64_t magnitude = value < 0 ? uint64_t(0) - uint64_t(value) : uint64_t(value);
    int      msb       = 63 - __builtin_clzll(magnitude);
    int      exponent  = msb + 127 + scale;

    uint64_t significand;
    if (msb > 23) {
        significand = static_cast<uint64_t>(round_shift(magnitude, msb - 23));
        if (significand >> 24) {
            significand >>= 1;
            exponent++;
        }
    } else {
        significand = magnitude << (23 - msb);
    }

    if (exponent <= 0)
        return sign;
    if (exponent >= 255)
        return sign | BINARY32_MAX_BITS;
    return sign | (uint32_t(exponent) << 23) | (static_cast<uint32_t>(significand) & 0x7FFFFF);
}

bool binary32_is_zero(uint32_t value)
{
    return ((value >> 23) & 0xFF) == 0;
}

bool binary32_less(uint32_t a, uint32_t b)
{
    auto key = [](uint32_t value) -> int64_t {
        if (binary32_is_zero(value))
            return 0;
        int64_t magnitude = value & 0x7FFFFFFF;
        return (value >> 31) ? -magnitude : magnitude;
    };
    return key(a) < key(b);
}

}
