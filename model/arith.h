// ============================================================================
// arith.h  Framed terms, accumulators and readout rounding
// ============================================================================

#pragma once

#include <cstdint>

namespace qemt {

using int128  = __int128;
using uint128 = unsigned __int128;

constexpr uint32_t BINARY32_MAX_BITS = 0x7F7FFFFFu;
constexpr uint64_t BINARY36_ONE      = 0x3F8000000ull;
constexpr int      ACCUMULATOR_BITS  = 70;
constexpr int      RESIDUAL_BITS     = 48;
constexpr int      FIELD_BITS        = 36;
constexpr unsigned FRAME_LIMIT       = 1024;

enum AccumulatorOp : uint8_t {
    OP_NONE   = 0,
    OP_NEGATE = 1,
    OP_CLEAR  = 2,
};

// ============================================================================
// Terms
// ============================================================================

// shift is d = Q - ec - ex from the raw exponent fields, also for a zero term.
struct Term {
    int      shift;
    uint64_t field;
    int128   value;
    bool     overflow;
};

Term make_term(uint64_t coefficient, uint32_t operand, unsigned frame, bool negate);
Term pass_term(uint32_t value, unsigned frame, bool negate);

// ============================================================================
// Accumulator
// ============================================================================

int128 wrap(int128 value, int bits);

// A' = op(A) + T1 + T2, wrapped to 70 bits. Returns true when the exact sum
// leaves -2^69 to 2^69 - 1.
bool accumulate(int128 &accumulator, unsigned op, const int128 *terms, int count);

// ============================================================================
// Readout
// ============================================================================

struct Readout {
    uint32_t result;
    int128   sum;
    int64_t  residual;
    bool     overflow;
};

// Rounds V = A + R once to binary32. The caller decides whether the new
// residual is stored and whether the bank is cleared.
Readout read_out(int128 accumulator, int64_t residual, unsigned frame);

// ============================================================================
// Binary32 conversions
// ============================================================================

uint32_t binary32_multiply(uint32_t a, uint32_t b);
int64_t  binary32_to_integer(uint32_t value);
uint32_t integer_to_binary32(int64_t value, int scale);
bool     binary32_less(uint32_t a, uint32_t b);
bool     binary32_is_zero(uint32_t value);

}
