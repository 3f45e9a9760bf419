// ============================================================================
// test_solver.cpp  Lane program timing, readouts, checks and switches
// ============================================================================

#include <memory>

#include "builder.h"
#include "harness.h"
#include "solver.h"

using namespace qemt;
using test::bits_of;
using test::error_of;
using test::expect_contains;
using test::expect_eq;
using test::ImageBuilder;
using test::Word;

namespace {

constexpr unsigned SOURCE0 = 32;

std::string program_error(const ImageBuilder &builder)
{
    auto image = builder.image();
    return error_of([&]() { Solver solver(*image); });
}

}

// ============================================================================
// Pipeline timing
// ============================================================================

TEST(readout_seen_from_eight_cycles_later)
{
    ImageBuilder builder;
    builder.dc(0, 0, 1.0f);
    builder.coefficient(0, 0, 0, 1.0f);
    builder.program(0, 0, 0, Word().p1(P1_BUS, SOURCE0, 0).into(0));
    builder.program(0, 0, 10, Word().ro(RO_PLAIN, 0));
    builder.program(0, 0, 17, Word().p1(P1_COEFFICIENT, 0, 0).into(2));
    builder.program(0, 0, 18, Word().p1(P1_COEFFICIENT, 0, 0).into(3));
    builder.program(0, 0, 40, Word().ro(RO_PLAIN, 2));
    builder.program(0, 0, 42, Word().ro(RO_PLAIN, 3));
    auto   image = builder.image();
    Solver solver(*image);

    solver.run_step(0);
    expect_eq(solver.trace(0).v[0], bits_of(1.0f), "v0 of step 0");
    expect_eq(solver.trace(0).j[0], 0u, "term at c+7 sees the old value");
    expect_eq(solver.trace(0).j[1], bits_of(1.0f), "term at c+8 sees the new value");

    solver.run_step(0);
    expect_eq(solver.trace(0).j[0], bits_of(1.0f), "old value is the previous step's");
}

TEST(readout_parts_read_at_c_plus_2)
{
    // Lane 0 reads Ih of slot 0 at 28, when the history readout at 20 is in
    // force, and lane 2 reads Ih of slot 10 at 27, when it is not.
    ImageBuilder builder;
    builder.dc(0, 0, 1.0f);
    for (int lane : {0, 2}) {
        builder.program(0, lane, 0, Word().p1(P1_BUS, SOURCE0, 0).into(4));
        builder.program(0, lane, 20, Word().ro(RO_HISTORY, 0));
    }
    builder.program(0, 0, 26, Word().ro(RO_CURRENT, 0));
    builder.program(0, 2, 25, Word().ro(RO_CURRENT, 0));
    auto   image = builder.image();
    Solver solver(*image);

    solver.run_step(0);
    expect_eq(solver.trace(0).h[0], bits_of(1.0f), "Ih(n+1) of slot 0");
    expect_eq(solver.trace(0).i[0], bits_of(1.0f), "current at 26 reads the new Ih");
    expect_eq(solver.trace(0).i[10], 0u, "current at 25 reads the old Ih");
}

TEST(element_readouts)
{
    // Slot 0 of lane 1 is a trapezoidal capacitor with h = -2, c = -1/2 and
    // s = -1 on v = 0.5. Slot 1 has s = 0 and takes a source term, and slots
    // 2 and 3 show the copy factors +1/2 and -1 on P = 0.5.
    ImageBuilder builder;
    builder.dc(0, 1, 0.25f);
    builder.dc(0, 2, 0.5f);
    builder.coefficient(0, 1, 24, -2.0f);
    builder.slot(0, 1, 0, 0xF);
    builder.program(0, 1, 0, Word().p1(P1_BUS, 34, 0).into(0));
    builder.program(0, 1, 22, Word().ro(RO_PLAIN, 0));
    builder.program(0, 1, 30, Word().p1(P1_BUS, 33, 0).into(5));
    builder.program(0, 1, 40, Word().ro(RO_HISTORY, 1));
    builder.slot(0, 1, 2, 0x9);
    builder.slot(0, 1, 3, 0x4);
    builder.program(0, 1, 44, Word().p1(P1_BUS, 34, 0).into(6));
    builder.program(0, 1, 45, Word().p1(P1_BUS, 34, 0).into(7));
    builder.program(0, 1, 54, Word().ro(RO_CURRENT, 2));
    builder.program(0, 1, 56, Word().ro(RO_CURRENT, 3));
    builder.program(0, 1, 50, Word().p1(P1_COEFFICIENT, 24, 2).into(4));
    builder.program(0, 1, 60, Word().ro(RO_CURRENT, 0));
    builder.program(0, 1, 81, Word().ro(RO_HISTORY, 0));
    auto   image = builder.image();
    Solver solver(*image);

    solver.run_step(0);
    expect_eq(solver.trace(0).v[2], bits_of(0.5f), "v of node 2");
    expect_eq(solver.trace(0).i[5], bits_of(0.5f), "i = -1/2 x -1 + Ih(0) = 0.5");
    expect_eq(solver.trace(0).h[5], bits_of(-1.0f), "Ih(1) = -1 - Ih(0)");
    expect_eq(solver.trace(0).h[6], bits_of(0.25f), "history of slot 6 from a source");
    expect_eq(solver.trace(0).i[7], bits_of(0.25f), "c = +1/2");
    expect_eq(solver.trace(0).i[8], bits_of(-0.5f), "c = -1");

    solver.run_step(0);
    expect_eq(solver.trace(0).i[5], bits_of(-0.5f), "i = 0.5 + Ih(1)");
    expect_eq(solver.trace(0).h[5], bits_of(0.0f), "Ih(2) = -1 + 1");
}

TEST(decision_inputs_are_read_out_by_cycle_64)
{
    ImageBuilder builder;
    builder.program(0, 2, 65, Word().ro(RO_CURRENT, 1));
    auto image = builder.image();
    bool refused = false;
    try {
        Solver solver(*image);
    } catch (const ModelError &error) {
        refused = std::string(error.what()).find("seen after cycle 72") != std::string::npos;
    }
    expect_eq(refused, true, "a current readout at cycle 65 is refused");
}

TEST(line_value_reaches_partner_one_cycle_later)
{
    const float  values[] = {1, 2, 3, 4};
    ImageBuilder builder;
    builder.table(0, 0, values, 4);
    builder.program(0, 0, 0, Word().p1(P1_BUS, SOURCE0, 0).into(14));
    builder.program(0, 0, 50, Word().ro(RO_LINE));

    builder.control(1, 0x8, 1);
    builder.program(1, 0, 50, Word().ro(RO_LINE));
    builder.program(1, 0, 58, Word().p2(P2_LINE_IN, 0).into(2));
    builder.program(1, 0, 59, Word().p2(P2_LINE_IN, 0).into(3));
    builder.program(1, 0, 72, Word().ro(RO_PLAIN, 2));
    builder.program(1, 0, 76, Word().ro(RO_PLAIN, 3));
    auto   image = builder.image();
    Solver solver(*image);

    for (int step = 0; step < 3; step++) {
        solver.run_step(0);
        std::string at       = "step " + std::to_string(step) + ": ";
        float       previous = float(step);
        expect_eq(solver.trace(0).l[0], bits_of(float(step + 1)), at + "L(n) of tile 0");
        expect_eq(solver.trace(1).j[0], bits_of(previous), at + "line in at 58 is the old value");
        expect_eq(solver.trace(1).j[1], bits_of(float(step + 1)), at + "line in at 59 is L(n)");
        expect_eq(solver.trace(1).l[0], step ? bits_of(-previous) : 0u, at + "line readout subtracts Ihl(n)");
    }
    expect_eq(solver.trace(0).j[0], 0u, "tile 0 has no partner");
}

// ============================================================================
// Program checks
// ============================================================================

TEST(hazard_inside_readout_window)
{
    ImageBuilder builder;
    builder.program(2, 4, 70, Word().p2(P2_BUS, 33).into(2));
    builder.program(2, 4, 77, Word().ro(RO_PLAIN, 2).p1(P1_BUS, 34, 0).into(2));
    builder.program(2, 4, 69, Word().p2(P2_BUS, 33).into(2));
    builder.program(2, 4, 60, Word().p1(P1_BUS, 34, 0).into(5));
    builder.program(2, 4, 62, Word().ro(RO_CURRENT, 1));
    std::string error = program_error(builder);
    expect_contains(error, "step 0 tile 2 lane 4 cycle 77 (image line 4): port 2 term issued at cycle 70 "
                           "into accumulator 2 falls within the 7 cycles before its readout",
                    "term at c-7");
    expect_contains(error, "port 1 term issued at cycle 77", "term in the readout cycle");
    expect_eq(error.find("cycle 69"), std::string::npos, "term at c-8 is legal");
    expect_contains(error, "cycle 62 (image line 10): port 1 term issued at cycle 60 into accumulator 5",
                    "current readout reads its bank");
}

TEST(hazard_across_step_boundary)
{
    ImageBuilder builder;
    builder.program(0, 5, 88, Word().p2(P2_BUS, 0).into(0));
    builder.program(0, 5, 2, Word().ro(RO_PLAIN, 0));
    std::string error = program_error(builder);
    expect_contains(error, "step 1 tile 0 lane 5 cycle 2 (image line 4): port 2 term issued at cycle 88 "
                           "of the previous step",
                    "wrapped window");

    ImageBuilder legal;
    legal.program(0, 5, 84, Word().p2(P2_BUS, 0).into(0));
    legal.program(0, 5, 2, Word().ro(RO_PLAIN, 0));
    expect_eq(program_error(legal), std::string(), "term at 84 is outside the window");
}

TEST(shared_bus_and_readout_conflicts)
{
    ImageBuilder builder;
    builder.program(0, 0, 30, Word().p1(P1_BUS, 32, 0).into(2));
    builder.program(0, 3, 30, Word().p1(P1_BUS, 33, 0).into(2));
    builder.program(1, 1, 31, Word().p2(P2_BUS, 3).into(2));
    builder.program(1, 4, 31, Word().p2(P2_BUS, 3).into(2));
    builder.program(1, 5, 31, Word().p2(P2_BUS, 4).into(2));
    builder.program(2, 0, 4, Word().p1(P1_INVERSE, 1, 1).into(0));
    builder.program(2, 2, 4, Word().p1(P1_INVERSE, 14, 2).into(0));
    builder.program(3, 2, 21, Word().ro(RO_PLAIN, 0));
    builder.program(3, 3, 21, Word().ro(RO_PLAIN, 0));
    builder.program(3, 4, 21, Word().ro(RO_PLAIN, 0));
    std::string error = program_error(builder);
    expect_contains(error, "tile 0 lane 3 cycle 30 (image line 4): A bus index 33 differs from index 32 of lane 0",
                    "bus A");
    expect_contains(error, "tile 1 lane 5 cycle 31 (image line 10): B bus index 4 differs from index 3 of lane 1",
                    "bus B");
    expect_eq(error.find("tile 1 lane 4"), std::string::npos, "same index is shared");
    expect_contains(error, "tile 2 lane 2 cycle 4 (image line 14): J bus index 2 differs", "J bus");
    expect_contains(error, "tile 3 lane 3 cycle 21 (image line 18): readout in the same cycle as lane 2",
                    "readout pair");
    expect_eq(error.find("tile 3 lane 4"), std::string::npos, "lane 4 pairs with lane 5");
}

TEST(remainder_readouts_too_close)
{
    ImageBuilder builder;
    builder.program(0, 0, 21, Word().ro(RO_PLAIN, 1));
    builder.program(0, 0, 27, Word().ro(RO_PLAIN, 1));
    builder.program(0, 0, 40, Word().ro(RO_HISTORY, 2));
    builder.program(0, 0, 45, Word().ro(RO_CURRENT, 2));
    std::string error = program_error(builder);
    expect_contains(error, "cycle 27 (image line 4): readout at cycle 21 keeps the remainder of accumulator 1",
                    "two plain readouts");
    expect_eq(error.find("cycle 45"), std::string::npos, "a current readout keeps no remainder");
}

TEST(malformed_program_words)
{
    ImageBuilder builder;
    builder.program(0, 0, 2, Word().p1(P1_INVERSE, 13, 0).into(0));
    builder.program(0, 0, 3, Word().p1(P1_INVERSE, 24, 0).into(0));
    builder.program(0, 0, 4, Word().p1(P1_COEFFICIENT, 32, 0).into(9));
    builder.program(0, 0, 5, Word().p1(P1_BUS, 30, 0).into(9));
    builder.program(0, 0, 6, Word().p2(P2_BUS, 36).into(9));
    builder.program(0, 0, 7, Word().p1(P1_COEFFICIENT, 0, 12).into(9));
    builder.program(0, 0, 8, Word().p2(3, 0).into(9));
    builder.program(0, 0, 9, Word().ro(5));
    builder.program(0, 0, 10, Word().ro(RO_PLAIN, 4));
    builder.program(0, 0, 11, Word().ro(RO_HISTORY, 5));
    Word reserved;
    reserved.bits = 0x4;
    builder.program(0, 0, 12, reserved);
    std::string error = program_error(builder);
    expect_contains(error, "cycle 2 (image line 2): p1_vector 0 differs from p1_index mod 12", "vector");
    expect_contains(error, "cycle 3 (image line 4): Ginv x J slot 24 above 23", "slot");
    expect_contains(error, "cycle 4 (image line 6): coefficient index 32 above 31", "coefficient");
    expect_contains(error, "cycle 5 (image line 8): bus A index 30 selects nothing", "bus A");
    expect_contains(error, "cycle 6 (image line 10): bus B index 36 selects nothing", "bus B");
    expect_contains(error, "cycle 7 (image line 12): v index 12 above 11", "v index");
    expect_contains(error, "cycle 8 (image line 14): p2_kind 3 is not defined", "p2_kind");
    expect_contains(error, "cycle 9 (image line 16): ro_kind 5 is not defined", "ro_kind");
    expect_contains(error, "cycle 10 (image line 18): ro_index 4 out of range", "plain index");
    expect_contains(error, "cycle 11 (image line 20): ro_index 5 out of range", "slot index");
    expect_contains(error, "cycle 12 (image line 22): reserved bits 2:0", "reserved");
}

// ============================================================================
// Switches
// ============================================================================

TEST(switch_decision_rules)
{
    // Values of steps 0 to 7: v0, v1, i0, i1 and the gate levels
    const float    v0[]    = {1, 0, -1, -1, 2, 2, 0.25f, 0};
    const float    v1[]    = {0, 0, 0.5f, -2, 3, 3, 0, 0};
    const float    i0[]    = {0, 2, 2, 2, -2, 2, 0, 0};
    const float    i1[]    = {0, -3, 3, 0, 0, 0, 0, 0};
    const uint32_t gates[] = {0, 0x20, 0, 0x60, 0, 0, 0x40, 0};
    const uint32_t next[]  = {0x01, 0x14, 0x0A, 0x0D, 0x08, 0x0A, 0x09, 0x00};

    // i of slot j is P + Ih with P = source - Ih(n) and Ih(n+1) = P + Ih(n)
    ImageBuilder builder;
    builder.table(0, 0, v0, 8);
    builder.table(0, 1, v1, 8);
    builder.table(0, 2, i0, 8);
    builder.table(0, 3, i1, 8);
    builder.slot(0, 0, 0, 1);
    builder.slot(0, 0, 1, 1);
    builder.program(0, 0, 0, Word().p1(P1_BUS, 32, 0).into(0));
    builder.program(0, 0, 1, Word().p1(P1_BUS, 33, 0).into(1));
    builder.program(0, 0, 3, Word().p1(P1_BUS, 34, 0).p2(P2_BUS, 0, true).into(4));
    builder.program(0, 0, 4, Word().p1(P1_BUS, 35, 0).p2(P2_BUS, 1, true).into(5));
    builder.program(0, 0, 21, Word().ro(RO_PLAIN, 0));
    builder.program(0, 0, 33, Word().ro(RO_PLAIN, 1));
    builder.program(0, 0, 52, Word().ro(RO_CURRENT, 0));
    builder.program(0, 0, 54, Word().ro(RO_CURRENT, 1));
    builder.program(0, 0, 62, Word().ro(RO_HISTORY, 0));
    builder.program(0, 0, 64, Word().ro(RO_HISTORY, 1));
    builder.switch_entry(0, 0, 2, 0, 0, 1, 31, 0, 7);
    builder.switch_entry(0, 1, 2, 0, 15, 0, 0, 0, 2);
    builder.switch_entry(0, 2, 1, 5, 0, 0, 31, 0, 7);
    builder.switch_entry(0, 3, 3, 6, 1, 15, 1, 1, 7);
    builder.switch_entry(0, 4, 2, 0, 15, 15, 1, 1, 0);
    builder.control(0, 0x0, 0x21);
    builder.control(0, 0x1, 0xFFFFFFFF);
    builder.control(0, 0x2, 0xFFFFFFFF);
    auto   image = builder.image();
    Solver solver(*image);

    for (int step = 0; step < 8; step++) {
        solver.run_step(gates[step]);
        std::string at = "step " + std::to_string(step);
        expect_eq(solver.trace(0).state, step ? next[step - 1] : 0x21u, at + " state");
        expect_eq(solver.trace(0).i[0], bits_of(i0[step]), at + " i0");
        expect_eq(solver.trace(0).i[1], bits_of(i1[step]), at + " i1");
        expect_eq(solver.trace(0).status, 0u, at + " status");
    }
    solver.run_step(0);
    expect_eq(solver.trace(0).state, next[7], "step 8 state");
}

TEST(unloaded_state_and_state_timing)
{
    ImageBuilder builder;
    builder.dc(1, 0, 1.0f);
    builder.inverse(1, 0, 0, 0, 0.5f);
    builder.inverse(1, 0, 1, 0, 0.25f);
    builder.inverse(1, 0, 0, 1, 0.125f);
    builder.inverse(1, 0, 1, 1, 0.0625f);
    builder.program(1, 0, 2, Word().p1(P1_INVERSE, 0, 0).into(0));
    builder.program(1, 0, 21, Word().ro(RO_PLAIN, 0));
    builder.program(1, 0, 33, Word().ro(RO_PLAIN, 1));
    builder.program(1, 0, 60, Word().p1(P1_BUS, SOURCE0, 0).into(2));
    builder.program(1, 0, 61, Word().p1(P1_BUS, SOURCE0, 0).into(3));
    builder.program(1, 0, 72, Word().ro(RO_PLAIN, 2));
    builder.program(1, 0, 76, Word().ro(RO_PLAIN, 3));
    builder.program(1, 0, 88, Word().p1(P1_INVERSE, 1, 1).into(1));
    builder.switch_entry(1, 0, 1, 0, 0, 0, 31, 0, 7);
    builder.switch_entry(1, 1, 1, 1, 0, 0, 31, 0, 7);
    builder.control(1, 0x1, 0x3);
    auto   image = builder.image();
    Solver solver(*image);

    const uint32_t gates[]    = {0, 1, 2, 3, 0, 0};
    const uint32_t states[]   = {0, 0, 1, 1, 1, 0};
    const uint32_t statuses[] = {0, 0, 2, 2, 2, 2};
    const uint32_t counts[]   = {0, 0, 1, 2, 2, 2};
    const float    v0[]       = {0, 0.5f, 0.25f, 0.25f, 0.25f, 0.5f};
    const float    v1[]       = {0, 0.125f, 0.0625f, 0.0625f, 0.0625f, 0.125f};
    for (int step = 0; step < 6; step++) {
        solver.run_step(gates[step]);
        std::string at = "step " + std::to_string(step);
        expect_eq(solver.trace(1).state, states[step], at + " state");
        expect_eq(solver.trace(1).status, statuses[step], at + " status");
        expect_eq(solver.unloaded_count(1), counts[step], at + " UNLOADED_CNT");
        expect_eq(solver.trace(1).v[0], bits_of(v0[step]), at + " v0 uses state(n)");
        expect_eq(solver.trace(1).v[1], bits_of(v1[step]), at + " term at 88 uses state(n+1)");
        expect_eq(solver.trace(2).status, 2u, at + " empty tile with nothing loaded");
    }
    expect_eq(solver.unloaded_count(2), 6u, "empty tile counts every step");
}

// ============================================================================
// DAC mapper
// ============================================================================

TEST(dac_codes)
{
    ImageBuilder builder;
    builder.dc(1, 0, 1.0f);
    builder.inverse(1, 0, 0, 0, 0.25f);
    builder.program(1, 0, 2, Word().p1(P1_INVERSE, 0, 0).into(0));
    builder.program(1, 0, 21, Word().ro(RO_PLAIN, 0));
    builder.program(1, 0, 60, Word().p1(P1_BUS, SOURCE0, 0).into(2));
    builder.program(1, 0, 72, Word().ro(RO_PLAIN, 2));
    builder.control(1, 0x1, 1);
    builder.write(0x700100, 0x080);
    builder.write(0x700101, 0x0C0);
    builder.write(0x700102, 0x094);
    builder.write(0x700000, 0);
    builder.write(0x700001, bits_of(1000.0f));
    builder.write(0x700002, 0xFF9C);
    builder.write(0x700004, 1);
    builder.write(0x700005, bits_of(-20000.0f));
    builder.write(0x700008, 0);
    builder.write(0x700009, bits_of(10.0f));
    builder.write(0x70000C, 2);
    builder.write(0x70000D, bits_of(1.0f));
    builder.write(0x70000E, 0x7FFF);
    auto   image = builder.image();
    Solver solver(*image);

    solver.run_step(0);
    expect_eq(solver.dac_code(0), 0x3F9Cu, "-100 in 14 bits");
    expect_eq(solver.dac_code(1), 0x2000u, "saturates at -8192");
    expect_eq(solver.dac_code(2), 0u, "zero");
    expect_eq(solver.dac_code(3), 0x1FFFu, "index out of range reads 0, offset saturates");
    expect_eq(solver.dac_code(4), 0u, "unused channel");

    solver.run_step(0);
    expect_eq(solver.dac_code(0), 150u, "0.25 x 1000 - 100");
    expect_eq(solver.dac_code(2), 2u, "2.5 rounds to even");
}
