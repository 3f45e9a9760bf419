// ============================================================================
// arith.h  Products, accumulators and readout rounding
// ============================================================================

#pragma once

#include <cstdint>

namespace qemt {

using int128  = __int128;
using uint128 = unsigned __int128;

constexpr uint32_t BINARY32_MAX_BITS = 0x7F7FFFFFu;
constexpr uint64_t BINARY36_ONE      = 0x3F8000000ull;

// ============================================================================
// Extended values
// ============================================================================

// A zero has exponent 0 and significand 0, and keeps its sign. A remainder
// term carries a significand below 2^27.
struct Extended {
    unsigned sign;
    int      exponent;
    uint32_t significand;
};

Extended product(uint64_t coefficient, uint32_t operand, bool &overflow);
Extended pass_value(uint32_t value);
Extended negated(Extended value);

// ============================================================================
// Accumulator
// ============================================================================

// Aligned term (k, T)
struct Term {
    int    block;
    int128 value;
};

// Operand of an add or a readout merge, at the scale of A
struct Part {
    int    block;
    int128 value;
};

struct Accumulator {
    int    block   = 0;
    int128 value   = 0;
    bool   touched = false;
};

int128 wrap(int128 value, int bits);
Term   align(const Extended &value);
Part   term_part(const Extended &value);

// Adds the terms of one cycle (one per port) together.
void accumulate(Accumulator &accumulator, const Term *terms, int count);

// ============================================================================
// Readout
// ============================================================================

struct Readout {
    uint32_t result;
    int      merged_block;
    int128   merged;
    bool     overflow;
    bool     has_remainder;
    Extended remainder;
};

// Bank part scaled by a copy factor of +-1/2 or +-1
Part    bank_part(const Accumulator &accumulator, bool half, bool negative);
Readout merge_and_round(const Part *parts, int count);

// ============================================================================
// Binary32 conversions
// ============================================================================

uint32_t binary32_multiply(uint32_t a, uint32_t b);
int64_t  binary32_to_integer(uint32_t value);
uint32_t integer_to_binary32(int64_t value, int scale);
bool     binary32_less(uint32_t a, uint32_t b);
bool     binary32_is_zero(uint32_t value);

}
