// ============================================================================
// test_arith.cpp  Product, accumulator and readout tests
// ============================================================================

#include <cmath>
#include <cstring>
#include <random>

#include "arith.h"
#include "harness.h"

using namespace qemt;
using test::expect_eq;
using test::expect_near;

namespace {

int128 power(int exponent)
{
    return int128(1) << exponent;
}

struct Stored {
    bool     present = false;
    Extended term{0, 0, 0};
};

void pass(Accumulator &bank, uint32_t value, bool negate = false)
{
    Extended term = pass_value(value);
    if (negate)
        term = negated(term);
    Term aligned = align(term);
    accumulate(bank, &aligned, 1);
}

void add_product(Accumulator &bank, uint64_t coefficient, uint32_t operand)
{
    bool overflow = false;
    Term aligned  = align(product(coefficient, operand, overflow));
    accumulate(bank, &aligned, 1);
}

// Plain readout: the bank and the stored remainder, which it replaces
Readout plain(Accumulator &bank, Stored *remainder)
{
    Part parts[2];
    int  count = 0;
    if (bank.touched)
        parts[count++] = bank_part(bank, false, false);
    if (remainder && remainder->present)
        parts[count++] = term_part(remainder->term);
    bank.touched = false;
    Readout out  = merge_and_round(parts, count);
    if (remainder)
        *remainder = Stored{out.has_remainder, out.remainder};
    return out;
}

uint32_t bits_of(float value)
{
    uint32_t bits;
    std::memcpy(&bits, &value, 4);
    return bits;
}

double value_of(uint32_t bits)
{
    float value;
    std::memcpy(&value, &bits, 4);
    return value;
}

// Independent product reference: the 52-bit significand product is exact in
// a double, and nearbyint rounds to nearest even.
Extended reference_product(uint64_t coefficient, uint32_t operand)
{
    int    coefficient_exp = (coefficient >> 27) & 0xFF;
    int    operand_exp     = (operand >> 23) & 0xFF;
    double significands    = double((1u << 27) | (coefficient & 0x7FFFFFF)) *
                             double((1u << 23) | (operand & 0x7FFFFF));
    int    exponent        = coefficient_exp + operand_exp - 127;
    if (significands >= std::ldexp(1.0, 51)) {
        exponent++;
        significands = std::ldexp(significands, -24);
    } else {
        significands = std::ldexp(significands, -23);
    }
    double rounded = std::nearbyint(significands);
    if (rounded >= std::ldexp(1.0, 28)) {
        rounded = std::ldexp(rounded, -1);
        exponent++;
    }
    unsigned sign = ((coefficient >> 35) ^ (operand >> 31)) & 1;
    return Extended{sign, exponent, static_cast<uint32_t>(rounded)};
}

}

// ============================================================================
// Worked examples
// ============================================================================

TEST(worked_example_guard_block)
{
    Accumulator bank;
    Stored      remainder;
    pass(bank, 0x3F800000);
    pass(bank, 0x33800000);
    pass(bank, 0x33800000);
    expect_eq(bank.block, 7, "X");
    expect_eq(bank.value, power(58) + power(35), "A");
    expect_eq(plain(bank, &remainder).result, 0x3F800001u, "1 + 2^-23");
    expect_eq(remainder.present, false, "no remainder term");
}

TEST(worked_example_two_blocks)
{
    Accumulator bank;
    Stored      remainder;
    pass(bank, 0x40000000);
    pass(bank, 0x34E00000);
    expect_eq(bank.block, 8, "X");
    expect_eq(bank.value, power(43) + 7 * power(18), "A");
    expect_eq(plain(bank, &remainder).result, 0x40000002u, "2 + 2^-21");
    expect_eq(remainder.present, true, "remainder term");
    expect_eq(remainder.term.sign, 1u, "remainder sign");
    expect_eq(remainder.term.exponent, 104, "e_r");
    expect_eq(remainder.term.significand, 1u << 26, "m_r, -0.25 x 2^-22");
}

TEST(worked_example_cancel)
{
    Accumulator bank;
    Stored      remainder;
    pass(bank, 0x3F800000);
    pass(bank, 0xBF800000);
    expect_eq(bank.block, 7, "X");
    expect_eq(bank.value, int128(0), "A");
    expect_eq(plain(bank, &remainder).result, 0x00000000u, "+0");
    expect_eq(remainder.present, false, "no remainder term");
}

TEST(worked_example_tie_to_even)
{
    Accumulator bank;
    Stored      remainder;
    pass(bank, 0x33800000);
    pass(bank, 0x3F800000);
    expect_eq(bank.block, 7, "X");
    expect_eq(bank.value, power(58) + power(34), "A");
    expect_eq(plain(bank, &remainder).result, 0x3F800000u, "1.0");
    expect_eq(remainder.present, true, "remainder term");
    expect_eq(remainder.term.sign, 0u, "remainder sign");
    expect_eq(remainder.term.exponent, 103, "e_r");
    expect_eq(remainder.term.significand, 1u << 27, "m_r, 2^-24");
}

// ============================================================================
// Block boundaries
// ============================================================================

TEST(adjacent_blocks_keep_every_bit)
{
    Accumulator large_first, small_first;
    pass(large_first, 0x3F800000);
    pass(large_first, 0x37800001);
    pass(small_first, 0x37800001);
    pass(small_first, 0x3F800000);
    int128 expected = power(58) + ((power(27) + 16) << 15);
    expect_eq(large_first.value, expected, "large first");
    expect_eq(small_first.value, expected, "small first");
    expect_eq(small_first.block, 7, "X after a higher block");
    expect_eq(plain(large_first, nullptr).result, 0x3F800080u, "1 + 2^-16");
}

TEST(two_blocks_truncate_toward_minus_infinity)
{
    Accumulator positive, negative;
    pass(positive, 0x3F800000);
    pass(positive, 0x28000001);
    pass(negative, 0x3F800000);
    pass(negative, 0x28000001, true);
    expect_eq(positive.value, power(58) + power(11), "positive loses its low bits");
    expect_eq(negative.value, power(58) - power(11) - 1, "negative rounds down");
}

TEST(three_blocks_apart)
{
    Accumulator bank, low;
    pass(bank, 0x3F800000);
    pass(bank, 0x27800000);
    expect_eq(bank.value, power(58) + power(10), "2^-48 kept");

    pass(low, 0x3F800000);
    pass(low, 0x20000001, true);
    expect_eq(low.value, power(58) - 1, "a tiny negative term leaves -1");
}

TEST(four_blocks_apart_drop)
{
    Accumulator large_first, small_first;
    pass(large_first, 0x3F800000);
    pass(large_first, 0x1F800000);
    expect_eq(large_first.value, power(58), "small term dropped");
    expect_eq(large_first.block, 7, "X kept");

    pass(small_first, 0x1F800000);
    pass(small_first, 0x3F800000);
    expect_eq(small_first.value, power(58), "old sum dropped");
    expect_eq(small_first.block, 7, "X raised");
}

TEST(block_exponent_never_decreases)
{
    Accumulator bank;
    pass(bank, 0x57800000);
    pass(bank, 0x3F800001);
    pass(bank, 0x57800000, true);
    expect_eq(bank.block, 10, "X stays after cancelling");
    expect_eq(bank.value, power(10), "low bits lost to the block step");
    expect_eq(plain(bank, nullptr).result, 0x3F800000u, "1.0, not 1 + 2^-23");
}

TEST(two_terms_in_one_cycle_align_together)
{
    // 1 + 2^-27 leaves 2^31 below the block step to 9, and so does the
    // product (1 + 2^-12) x 2^-15, which has offset 0.
    bool     overflow = false;
    Extended small    = product(0x3F8008000ull, 0x38000000, overflow);
    Extended large    = pass_value(0x4F800000);
    expect_eq(align(small).block, 7, "product block");

    Accumulator together, apart;
    for (Accumulator *bank : {&together, &apart}) {
        pass(*bank, 0x3F800000);
        pass(*bank, 0x32000000);
    }
    expect_eq(together.value, power(58) + power(31), "A before the pair");

    Term pair[2] = {align(small), align(large)};
    accumulate(together, pair, 2);
    accumulate(apart, &pair[0], 1);
    accumulate(apart, &pair[1], 1);
    expect_eq(together.block, 9, "X of the pair");
    expect_eq(together.value, power(58) + power(26) + power(11), "both terms aligned to block 9");
    expect_eq(apart.value, power(58) + power(26) + power(11) + 1, "two cycles carry the low bits");

    Accumulator fresh;
    Term        terms[2] = {align(pass_value(0x33800000)), align(pass_value(0x3F800000))};
    accumulate(fresh, terms, 2);
    expect_eq(fresh.block, 7, "untouched bank takes the larger block");
    expect_eq(fresh.value, power(58) + power(34), "untouched bank sum");
}

TEST(headroom_holds_64_terms)
{
    Accumulator bank, negative;
    for (int term = 0; term < 64; term++)
        add_product(bank, 0x3FFFFFFFFull, 0x3F800000);
    int128 expected = (power(28) - 1) << 37;
    expect_eq(bank.block, 7, "X");
    expect_eq(bank.value, expected, "sum reaches bit 64");
    expect_eq(bank.value < power(65), true, "inside 66 bits");

    Readout out = plain(bank, nullptr);
    expect_eq(out.result, 0x43000000u, "rounding carries out to 128");
    expect_eq(out.overflow, false, "no overflow");

    for (int term = 0; term < 64; term++)
        add_product(negative, 0xBFFFFFFFFull, 0x3F800000);
    expect_eq(negative.value, -expected, "negative sum");

    add_product(negative, 0xBFFFFFFFFull, 0x3F800000);
    expect_eq(negative.value, -expected - ((power(28) - 1) << 31) + power(66),
              "a 65th term wraps in 66 bits");
}

// ============================================================================
// Products
// ============================================================================

TEST(product_tie_rounds_up_to_even)
{
    bool     overflow = false;
    Extended result   = product(0x3F8000001ull, 0x3FC00000, overflow);
    expect_eq(result.exponent, 127, "exponent");
    expect_eq(result.significand, 0xC000002u, "odd kept part rounds up");
}

TEST(product_tie_stays_even)
{
    bool     overflow = false;
    Extended result   = product(0x3F8000003ull, 0x3FC00000, overflow);
    expect_eq(result.exponent, 127, "exponent");
    expect_eq(result.significand, 0xC000004u, "even kept part stays");
}

TEST(product_tie_above_two)
{
    bool     overflow = false;
    Extended result   = product(0x3FC000002ull, 0x3FC00000, overflow);
    expect_eq(result.exponent, 128, "exponent plus one for a product of 2 or more");
    expect_eq(result.significand, 0x9000002u, "tie rounds to even");
}

TEST(product_rounding_carry)
{
    bool     overflow = false;
    Extended result   = product(0x3FFFFFFE0ull, 0x3F800001, overflow);
    expect_eq(result.exponent, 128, "carry adds one to the exponent");
    expect_eq(result.significand, 0x8000000u, "significand 1.0");
}

TEST(product_matches_double_reference)
{
    std::mt19937_64 random(12345);
    int             mismatches = 0;
    for (int trial = 0; trial < 200000; trial++) {
        uint64_t coefficient = (random() & 0x87FFFFFFFull) | (uint64_t(65 + random() % 125) << 27);
        uint32_t operand     = (random() & 0x807FFFFFu) | ((65 + random() % 125) << 23);
        bool     overflow    = false;
        Extended result      = product(coefficient, operand, overflow);
        Extended reference   = reference_product(coefficient, operand);
        if (result.sign != reference.sign || result.exponent != reference.exponent ||
            result.significand != reference.significand)
            mismatches++;
    }
    expect_eq(mismatches, 0, "products differing from the double reference");
}

TEST(product_flush_to_zero)
{
    bool     overflow = false;
    Extended tiny     = product(0x8D8000000ull, 0x0D800000, overflow);
    expect_eq(tiny.exponent, 0, "underflow flushes");
    expect_eq(tiny.sign, 1u, "sign kept");
    expect_eq(align(tiny).value, int128(0), "zero term");
    expect_eq(align(tiny).block, 0, "zero term block");

    Extended below = product(0x1F8000000ull, 0x20000001, overflow);
    expect_eq(below.exponent, 0, "exponent 0 without a carry flushes");

    Extended carried = product(0x1FFFFFFE0ull, 0x20000001, overflow);
    expect_eq(carried.exponent, 1, "rounding carry lifts exponent 0 to 1");
    expect_eq(carried.significand, 0x8000000u, "smallest normal");

    Extended zero_input = product(0x3F8000000ull, 0x80000000, overflow);
    expect_eq(zero_input.sign, 1u, "zero operand keeps the product sign");
    expect_eq(overflow, false, "no overflow");
}

TEST(product_saturates)
{
    bool     overflow = false;
    Extended largest  = product(0x7F0000000ull, 0x3F800000, overflow);
    expect_eq(largest.exponent, 254, "exponent 254 is normal");
    expect_eq(overflow, false, "no overflow at 254");

    Extended carried = product(0x7F7FFFFE0ull, 0x3F800001, overflow);
    expect_eq(carried.exponent, 254, "carry to 255 saturates");
    expect_eq(carried.significand, 0xFFFFFFFu, "all-ones significand");
    expect_eq(overflow, true, "sticky overflow set");

    overflow = false;
    Extended huge = product(0xE40000000ull, 0x64000000, overflow);
    expect_eq(huge.sign, 1u, "sign of a saturated product");
    expect_eq(huge.exponent, 254, "saturated exponent");
    expect_eq(overflow, true, "overflow");
}

TEST(pass_terms)
{
    Extended one = pass_value(0x3F800000);
    expect_eq(one.significand, 0x8000000u, "pass term gains four zero bits");
    expect_eq(one.exponent, 127, "exponent");
    expect_eq(negated(one).sign, 1u, "negate");

    Extended subnormal = pass_value(0x80000001);
    expect_eq(subnormal.exponent, 0, "subnormal pass term is zero");
    expect_eq(subnormal.sign, 1u, "with its sign kept");

    bool     overflow = false;
    Extended through  = product(BINARY36_ONE, 0xC0490FDB, overflow);
    expect_eq(through.significand, pass_value(0xC0490FDB).significand, "x 1.0 keeps the significand");
    expect_eq(through.exponent, 128, "x 1.0 keeps the exponent");
    expect_eq(through.sign, 1u, "x 1.0 keeps the sign");
}

// ============================================================================
// Readout
// ============================================================================

TEST(readout_saturates)
{
    Accumulator bank;
    Stored      remainder{true, Extended{0, 100, 1}};
    pass(bank, 0x7F7FFFFF);
    pass(bank, 0x7F7FFFFF);
    Readout out = plain(bank, &remainder);
    expect_eq(out.result, 0x7F7FFFFFu, "largest finite");
    expect_eq(out.overflow, true, "overflow");
    expect_eq(remainder.present, false, "no remainder term");

    pass(bank, 0x7F7FFFFF, true);
    pass(bank, 0x7F7FFFFF, true);
    expect_eq(plain(bank, &remainder).result, 0xFF7FFFFFu, "negative largest finite");
}

TEST(readout_flushes_without_remainder)
{
    Accumulator bank;
    Stored      remainder;
    pass(bank, 0x00800000);
    pass(bank, 0x00800001, true);
    Readout out = plain(bank, &remainder);
    expect_eq(out.merged, -power(21), "M");
    expect_eq(out.result, 0x80000000u, "-0");
    expect_eq(out.overflow, false, "no overflow");
    expect_eq(remainder.present, false, "no remainder term");
}

TEST(remainder_term_rules)
{
    // The remainder is truncated to 28 bits below the last place
    Accumulator bank;
    Stored      remainder;
    pass(bank, 0x3F800000);
    pass(bank, 0x33800000);
    pass(bank, 0x22800000);
    expect_eq(bank.value, power(58) + power(34) + 1, "A");
    expect_eq(plain(bank, &remainder).result, 0x3F800001u, "rounds up");
    expect_eq(remainder.term.sign, 1u, "negative discarded part");
    expect_eq(remainder.term.exponent, 103, "e_r");
    expect_eq(remainder.term.significand, 0x7FFFFFFu, "m_r truncated");

    // The next readout adds it as a term part
    pass(bank, 0x3F800000);
    Readout next = plain(bank, &remainder);
    expect_eq(next.merged, power(58) - power(34) + 128, "remainder merged");
    expect_eq(next.result, 0x3F7FFFFFu, "1 - 2^-24");

    // A rounding carry keeps e_r at E0 - 24
    Accumulator carry;
    Stored      below;
    pass(carry, 0x40000000);
    pass(carry, 0x33000000, true);
    expect_eq(plain(carry, &below).result, 0x40000000u, "2 - 2^-25 rounds to 2.0");
    expect_eq(below.term.sign, 1u, "remainder sign");
    expect_eq(below.term.exponent, 103, "e_r from E0, before the carry");
    expect_eq(below.term.significand, 1u << 26, "m_r, 2^-25");

    // No remainder term below exponent 1
    Accumulator tiny;
    Stored      none;
    pass(tiny, 0x0C000000);
    pass(tiny, 0x04000001);
    expect_eq(plain(tiny, &none).result, 0x0C000080u, "tiny sum with E0 = 24");
    expect_eq(none.present, false, "e_r of 0 keeps nothing");

    // An exact readout leaves no block behind
    Accumulator later;
    Stored      exact;
    pass(later, 0x40000000);
    plain(later, &exact);
    pass(later, 0x2B812345);
    expect_eq(plain(later, &exact).result, 0x2B812345u, "small value after a large one");
}

TEST(readout_copy_factor_and_term_parts)
{
    // Current readout: c x bank plus Ih
    Accumulator bank;
    add_product(bank, 0xC00000000ull, 0x3F000000);
    Part    parts[2] = {bank_part(bank, true, true), term_part(pass_value(0x3E800000))};
    Readout current  = merge_and_round(parts, 2);
    expect_eq(current.result, 0x3F400000u, "-1 x -1/2 + 0.25");

    // Halving floors an odd A before the negation
    Accumulator odd;
    pass(odd, 0x3F800000);
    add_product(odd, 0x3F8000001ull, 0x30000000);
    expect_eq(odd.value, power(58) + power(27) + 1, "odd A");
    expect_eq(bank_part(odd, true, false).value, power(57) + power(26), "half floors");
    expect_eq(bank_part(odd, true, true).value, -(power(57) + power(26)), "then negates");
    expect_eq(bank_part(odd, false, true).value, -(power(58) + power(27) + 1), "negation alone");
    expect_eq(bank_part(odd, true, true).block, 7, "block kept");

    Accumulator negative;
    pass(negative, 0x3F800000, true);
    add_product(negative, 0xBF8000001ull, 0x30000000);
    expect_eq(bank_part(negative, true, false).value, -(power(57) + power(26)) - 1,
              "half floors a negative A");
}

TEST(readout_drops_parts_four_blocks_below)
{
    Accumulator bank;
    pass(bank, 0x3F800000);
    Part parts[2] = {bank_part(bank, false, false), term_part(negated(pass_value(0x1F800000)))};
    expect_eq(merge_and_round(parts, 2).merged, power(58), "part four blocks below is dropped");

    parts[1] = term_part(negated(pass_value(0x27800000)));
    expect_eq(merge_and_round(parts, 2).merged, power(58) - power(10), "three blocks below is shifted in");
    expect_eq(merge_and_round(parts, 0).merged_block, 0, "no part gives Xm 0");
}

TEST(remainder_rule_slow_capacitor)
{
    const int steps = 1000;
    uint32_t  load  = bits_of(0.06f);

    Accumulator bank;
    Stored      remainder;
    int128      readout_sum = 0;
    int128      step_sum    = 0;
    double      average     = 0;
    int         moved       = 0;
    for (int step = 0; step < steps; step++) {
        pass(bank, bits_of(3276800.0f));
        pass(bank, bits_of(1638400.0f), true);
        pass(bank, load, true);
        step_sum    = bank.value;
        Readout out = plain(bank, &remainder);
        if (step == 0)
            expect_eq(out.result, bits_of(1638400.0f), "first readout rounds to 1,638,400");
        if (out.result != bits_of(1638400.0f))
            moved++;
        expect_eq(out.merged_block, 9, "Xm");
        readout_sum += int128(std::ldexp(value_of(out.result), 26));
        average += value_of(out.result) / steps;
    }

    // Units of 2^-26 at block 9
    Part   carried = term_part(remainder.term);
    int128 left    = remainder.present ? carried.value >> (16 * (9 - carried.block)) : 0;
    expect_eq(moved > 0, true, "the injection moves");
    expect_eq(readout_sum + left, int128(steps) * step_sum,
              "readouts and the last remainder add up to the sums");
    expect_near(average, 3276800.0 - 1638400.0 - value_of(load), 1e-4, "time average");

    Accumulator plain_bank;
    for (int step = 0; step < 10; step++) {
        pass(plain_bank, bits_of(3276800.0f));
        pass(plain_bank, bits_of(1638400.0f), true);
        pass(plain_bank, load, true);
        expect_eq(plain(plain_bank, nullptr).result, bits_of(1638400.0f),
                  "without the remainder the injection never moves");
    }
}

// ============================================================================
// Binary32 helpers
// ============================================================================

TEST(binary32_multiply_rounding)
{
    expect_eq(binary32_multiply(bits_of(1.5f), bits_of(3.0f)), bits_of(4.5f), "exact");
    expect_eq(binary32_multiply(0x3F800001, 0x3FC00000), bits_of(1.5f * value_of(0x3F800001)),
              "tie to even");
    expect_eq(binary32_multiply(0x3F800003, 0x3FC00000), bits_of(1.5f * value_of(0x3F800003)),
              "tie to even, upward");
    expect_eq(binary32_multiply(0x00800000, 0x3F000000), 0x00000000u, "result below normal flushes");
    expect_eq(binary32_multiply(0x80800000, 0x3F000000), 0x80000000u, "with its sign");
    expect_eq(binary32_multiply(0x00000001, 0x7F000000), 0x00000000u, "subnormal input is zero");
    expect_eq(binary32_multiply(0x7F000000, 0x40800000), 0x7F7FFFFFu, "saturates");
    expect_eq(binary32_multiply(0x7F000000, 0xC0800000), 0xFF7FFFFFu, "saturates negative");
}

TEST(binary32_to_integer_ties_to_even)
{
    expect_eq(binary32_to_integer(bits_of(2.5f)), int64_t(2), "2.5");
    expect_eq(binary32_to_integer(bits_of(3.5f)), int64_t(4), "3.5");
    expect_eq(binary32_to_integer(bits_of(-2.5f)), int64_t(-2), "-2.5");
    expect_eq(binary32_to_integer(bits_of(0.5f)), int64_t(0), "0.5");
    expect_eq(binary32_to_integer(bits_of(0.75f)), int64_t(1), "0.75");
    expect_eq(binary32_to_integer(bits_of(-1e10f)), int64_t(-2147483648LL), "limit low");
    expect_eq(binary32_to_integer(bits_of(3e9f)), int64_t(2147483647LL), "limit high");
    expect_eq(binary32_to_integer(bits_of(16777215.0f)), int64_t(16777215), "large exact");
}

TEST(binary32_compare)
{
    expect_eq(binary32_less(0x80000000, 0x00000000), false, "-0 < +0");
    expect_eq(binary32_less(0x00000000, 0x80000000), false, "+0 < -0");
    expect_eq(binary32_less(bits_of(-1.0f), 0x00000000), true, "-1 < 0");
    expect_eq(binary32_less(bits_of(-2.0f), bits_of(-1.0f)), true, "-2 < -1");
    expect_eq(binary32_less(bits_of(1.0f), bits_of(2.0f)), true, "1 < 2");
    expect_eq(binary32_less(0x00000000, 0x00000001), false, "subnormal reads as zero");
}
