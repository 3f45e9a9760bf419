// ============================================================================
// reference.h  Exact term and readout formulas for the tests
// ============================================================================

#pragma once

#include <cstdint>

#include "arith.h"

namespace test {

using qemt::int128;
using qemt::uint128;

struct ExactTerm {
    int      shift;
    uint64_t field;
    int128   value;
    bool     overflow;
};

struct ExactReadout {
    uint32_t result;
    int64_t  residual;
    bool     overflow;
};

// Rounds mx / 2^drop to nearest even, for drop >= 1.
inline uint64_t shifted_to_even(uint64_t mantissa, int drop)
{
    if (drop > 40)
        return 0;
    uint64_t whole     = mantissa >> drop;
    uint64_t remainder = mantissa - (whole << drop);
    uint64_t half      = uint64_t(1) << (drop - 1);
    if (remainder > half || (remainder == half && (whole & 1)))
        whole++;
    return whole;
}

inline ExactTerm exact_term(uint64_t coefficient, uint32_t operand, unsigned frame, bool negate)
{
    int      coefficient_exponent = int(coefficient >> 27 & 0xFF);
    int      operand_exponent     = int(operand >> 23 & 0xFF);
    uint64_t coefficient_mantissa = coefficient_exponent ? (coefficient & 0x7FFFFFF) | 1u << 27 : 0;
    uint64_t operand_mantissa     = operand_exponent ? (operand & 0x7FFFFF) | 1u << 23 : 0;

    ExactTerm term{int(frame) - coefficient_exponent - operand_exponent, 0, 0, false};
    if (!coefficient_mantissa || !operand_mantissa)
        return term;

    if (term.shift < 0) {
        term.field    = (uint64_t(1) << 36) - 1;
        term.overflow = true;
    } else if (term.shift <= 12) {
        term.field = operand_mantissa << (12 - term.shift);
    } else {
        term.field = shifted_to_even(operand_mantissa, term.shift - 12);
    }

    term.value    = int128(coefficient_mantissa) * int128(term.field);
    bool negative = ((coefficient >> 35) ^ (operand >> 31) ^ unsigned(negate)) & 1;
    if (negative)
        term.value = -term.value;
    return term;
}

inline ExactReadout exact_readout(int128 total, unsigned frame)
{
    if (total == 0)
        return {0, 0, false};

    uint32_t sign      = total < 0 ? 0x80000000u : 0;
    uint128  magnitude = total < 0 ? uint128(-total) : uint128(total);
    int      top       = 127;
    while (!(magnitude >> top & 1))
        top--;
    int exponent = top + int(frame) - 189;

    uint128 significand = magnitude;
    int128  residual    = 0;
    if (top >= 24) {
        int     drop      = top - 23;
        uint128 whole     = magnitude >> drop;
        uint128 remainder = magnitude - (whole << drop);
        uint128 half      = uint128(1) << (drop - 1);
        bool    up        = remainder > half || (remainder == half && (whole & 1));
        residual          = int128(remainder) - (up ? int128(1) << drop : 0);
        significand       = whole + up;
        if (significand >> 24) {
            significand >>= 1;
            exponent++;
        }
    } else {
        significand <<= 23 - top;
    }

    if (exponent >= 255)
        return {sign | 0x7F7FFFFFu, 0, true};
    if (exponent <= 0)
        return {sign, 0, false};
    uint32_t bits = sign | uint32_t(exponent) << 23 | (uint32_t(significand) & 0x7FFFFF);
    return {bits, int64_t(sign ? -residual : residual), false};
}

}
