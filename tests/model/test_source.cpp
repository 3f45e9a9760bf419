// ============================================================================
// test_source.cpp  Source generator tests
// ============================================================================

#include <cmath>
#include <cstring>
#include <random>
#include <vector>

#include "arith.h"
#include "harness.h"
#include "source.h"

using namespace qemt;
using test::expect_eq;
using test::expect_near;

namespace {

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

long double cordic_gain()
{
    long double gain = 1;
    for (int i = 0; i < 20; i++)
        gain *= std::sqrt(1 + std::ldexp(1.0L, -2 * i));
    return gain;
}

}

// ============================================================================
// CORDIC
// ============================================================================

TEST(cordic_atan_table)
{
    const long double quarter_turn = std::acos(-1.0L) / 2;
    for (int i = 0; i < 20; i++) {
        long double angle = std::atan(std::ldexp(1.0L, -i)) / quarter_turn * 16777216.0L;
        expect_eq(CORDIC_ATAN[i], int32_t(std::llround(angle)), "ATAN[" + std::to_string(i) + "]");
    }
}

TEST(cordic_sine_within_2_to_minus_18)
{
    const long double two_pi = 2 * std::acos(-1.0L);
    const long double gain   = cordic_gain();

    std::vector<uint32_t> phases;
    for (uint32_t quadrant = 0; quadrant < 4; quadrant++)
        for (int64_t offset = -256; offset <= 256; offset += 64)
            phases.push_back(uint32_t((int64_t(quadrant) << 30) + offset));
    std::mt19937 random(2024);
    for (int trial = 0; trial < 100000; trial++)
        phases.push_back(random());

    for (uint32_t amplitude : {10188003u, 8388608u, 6000000u, 4194304u}) {
        long double peak  = amplitude * gain;
        long double worst = 0;
        for (uint32_t phase : phases) {
            long double exact = peak * std::sin(two_pi * phase / 4294967296.0L);
            long double error = std::fabs(cordic_sine(amplitude, phase) - exact) / peak;
            if (error > worst)
                worst = error;
        }
        expect_eq(worst <= std::ldexp(1.0L, -18), true,
                  "AMP " + std::to_string(amplitude) + " worst relative error " +
                      std::to_string(double(worst)));
    }
}

TEST(cordic_quadrants)
{
    uint32_t amplitude = 10188003;
    int32_t  peak      = cordic_sine(amplitude, 1u << 30);
    expect_eq(cordic_sine(amplitude, 2u << 30), -cordic_sine(amplitude, 0), "half turn negates");
    expect_eq(cordic_sine(amplitude, 3u << 30), -peak, "three quarters gives -x");
    expect_near(peak, amplitude * double(cordic_gain()), 64, "quarter turn peak");
}

// ============================================================================
// Channel modes
// ============================================================================

TEST(source_modes)
{
    SourceChannel channel;
    channel.value = bits_of(2.5f);
    expect_eq(source_value(channel, 7), 0u, "off gives +0");

    channel.mode = SOURCE_DC;
    expect_eq(source_value(channel, 7), bits_of(2.5f), "DC");

    channel.mode      = SOURCE_TABLE;
    channel.phase0    = 0xFF800000u;
    channel.increment = 0x00800000u;
    for (int entry = 0; entry < 512; entry++)
        channel.table[entry] = 0x1000 + entry;
    expect_eq(source_value(channel, 0), 0x1000u + 511, "phase0 selects entry 511");
    expect_eq(source_value(channel, 1), 0x1000u, "phase wraps modulo 2^32");
    expect_eq(source_value(channel, 5), 0x1004u, "entry P >> 23");

    channel.mode      = SOURCE_SINE;
    channel.phase0    = 0x12345678u;
    channel.increment = 0x01000000u;
    channel.amplitude = 10188003;
    channel.scale     = -20;
    uint32_t phase    = 0x12345678u + 3 * 0x01000000u;
    expect_eq(source_value(channel, 3), integer_to_binary32(cordic_sine(10188003, phase), -20),
              "sine is the converted CORDIC output");
    double expected = std::ldexp(16.0, 0) * std::sin(2 * M_PI * phase / 4294967296.0);
    expect_near(value_of(source_value(channel, 3)), expected, 16.0 * 1e-5, "sine amplitude 16");
}

TEST(integer_conversion)
{
    expect_eq(integer_to_binary32(0, 5), 0u, "zero gives +0");
    expect_eq(integer_to_binary32(16777217, 0), bits_of(16777216.0f), "tie to even, down");
    expect_eq(integer_to_binary32(16777219, 0), bits_of(16777220.0f), "tie to even, up");
    expect_eq(integer_to_binary32(-16777219, 0), bits_of(-16777220.0f), "negative");
    expect_eq(integer_to_binary32(3, -2), bits_of(0.75f), "scaled");
    expect_eq(integer_to_binary32(1, -126), 0x00800000u, "smallest normal");
    expect_eq(integer_to_binary32(1, -127), 0x00000000u, "below normal flushes");
    expect_eq(integer_to_binary32(-1, -127), 0x80000000u, "with its sign");
    expect_eq(integer_to_binary32(33554431, 103), 0x7F7FFFFFu, "rounding carry saturates");
    expect_eq(integer_to_binary32(-5, 200), 0xFF7FFFFFu, "saturates negative");
}
