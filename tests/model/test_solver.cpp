// ============================================================================
// test_solver.cpp  Element rules, frames, program checks and switches
// ============================================================================

#include <memory>

#include "builder.h"
#include "harness.h"
#include "reference.h"
#include "solver.h"

using namespace qemt;
using test::bits_of;
using test::error_of;
using test::exact_readout;
using test::exact_term;
using test::expect_contains;
using test::expect_eq;
using test::ImageBuilder;
using test::Program;
using test::Word;

namespace {

constexpr unsigned SOURCE0 = 32;

std::string program_error(const ImageBuilder &builder)
{
    auto image = builder.image();
    return error_of([&]() { Solver solver(*image); });
}

Word product_into(unsigned accumulator)
{
    return Word().p1(P1_COEFFICIENT, 31, 0).into(accumulator);
}

// Current readouts at 40 in lane 2 and 41 in lane 3, whose read port cycle is 34
void port_readouts(ImageBuilder &builder)
{
    builder.program(1, 2, 40, Word().ro(RO_CURRENT, 0));
    builder.program(1, 3, 41, Word().ro(RO_CURRENT, 0));
}

}

// ============================================================================
// Element rules
// ============================================================================

TEST(element_rules_over_eight_steps)
{
    // Ten elements from node 0 to node 1 in slots 0 to 4 of lanes 0 and 1,
    // on the template cycles, so the history readouts of slots 2 to 4 fall
    // into the next step. Node voltages come from two table sources.
    enum Rule { L_TRAPEZOIDAL, L_BACKWARD_EULER, C_TRAPEZOIDAL, C_BACKWARD_EULER };
    const char *names[] = {"L trapezoidal", "L backward Euler", "C trapezoidal", "C backward Euler"};
    const Rule  rules[2][5] = {{L_TRAPEZOIDAL, L_BACKWARD_EULER, C_TRAPEZOIDAL, C_BACKWARD_EULER, L_TRAPEZOIDAL},
                               {C_TRAPEZOIDAL, C_BACKWARD_EULER, L_TRAPEZOIDAL, L_BACKWARD_EULER, C_BACKWARD_EULER}};
    const uint64_t gain[2][5] = {{0x3E999999Aull, 0x3F8CCCCCDull, 0x4019999ABull, 0x3DA3D70A4ull, 0x3F0000001ull},
                                 {0x4019999ABull, 0x3DA3D70A4ull, 0x3E999999Aull, 0x3F8CCCCCDull, 0x41F123457ull}};
    const float    v0[]       = {1.0f, 2.5f, -0.75f, 3.1f, 0.0f, 1e-3f, -2.25f, 0.5f};
    const float    v1[]       = {0.25f, -1.5f, 0.125f, 0.0f, 2.0f, 1e-3f, 0.3f, -0.5f};
    const unsigned slot_frame = 272;

    Program program;
    program.at(0, 6).p1(P1_BUS, SOURCE0, 0).into(0);
    program.at(0, 7).p1(P1_BUS, SOURCE0 + 1, 0).into(1);
    program.at(0, 21).ro(RO_PLAIN, 0);
    program.at(0, 33).ro(RO_PLAIN, 1);

    ImageBuilder builder;
    builder.prepare(0);
    builder.control(0, 0x1, 1);
    builder.table(0, 0, v0, 8);
    builder.table(0, 1, v1, 8);
    for (int lane = 0; lane < 2; lane++) {
        for (int slot = 0; slot < 5; slot++) {
            unsigned index = 24 + slot;
            unsigned bank  = 4 + slot;
            builder.frame(0, lane, bank, slot_frame);
            builder.wide(0, 0x20000, lane * 32 + index, gain[lane][slot]);
            program.at(lane, 43 + 2 * slot).p1(P1_COEFFICIENT, index, 0).into(bank);
            program.at(lane, 44 + 2 * slot).p1(P1_COEFFICIENT, index, 1, true).into(bank);
            program.at(lane, 52 + 2 * slot + lane).ro(RO_CURRENT, slot);
            program.at(lane, (86 + 2 * slot + lane) % CYCLES).ro(RO_HISTORY, slot);

            // Second update: add G u, nothing, negate and add -G u, or
            // clear and add -G u
            Rule rule = rules[lane][slot];
            if (rule == L_TRAPEZOIDAL) {
                program.at(lane, 77 + 2 * slot).p1(P1_COEFFICIENT, index, 0).into(bank);
                program.at(lane, 78 + 2 * slot).p1(P1_COEFFICIENT, index, 1, true).into(bank);
            } else if (rule != L_BACKWARD_EULER) {
                unsigned operation = rule == C_TRAPEZOIDAL ? OP_NEGATE : OP_CLEAR;
                program.at(lane, 77 + 2 * slot).p1(P1_COEFFICIENT, index, 0, true).into(bank).op(operation);
                program.at(lane, 78 + 2 * slot).p1(P1_COEFFICIENT, index, 1).into(bank);
            }
        }
    }
    for (int lane = 0; lane < 2; lane++)
        for (int cycle = 0; cycle < CYCLES; cycle++)
            if (program.at(lane, cycle).bits)
                builder.program(0, lane, cycle, program.at(lane, cycle));
    auto   image = builder.image();
    Solver solver(*image);

    // Exact recurrence of the rules, in units of the slot frame
    int128  state[2][5]    = {};
    int64_t residual[2][5] = {};
    for (int step = 0; step < 8; step++) {
        solver.run_step(0);
        const TileTrace &trace = solver.trace(0);
        std::string      at    = "step " + std::to_string(step);
        expect_eq(trace.v[0], bits_of(v0[step]), at + " v0");
        expect_eq(trace.v[1], bits_of(v1[step]), at + " v1");

        for (int lane = 0; lane < 2; lane++) {
            for (int slot = 0; slot < 5; slot++) {
                uint64_t g   = gain[lane][slot];
                int128   g_u = exact_term(g, bits_of(v0[step]), slot_frame, false).value +
                             exact_term(g, bits_of(v1[step]), slot_frame, true).value;
                int128  &ih  = state[lane][slot];

                ih += g_u;
                uint32_t current = exact_readout(ih, slot_frame).result;
                switch (rules[lane][slot]) {
                case L_TRAPEZOIDAL:    ih += g_u; break;
                case L_BACKWARD_EULER: break;
                case C_TRAPEZOIDAL:    ih = -ih - g_u; break;
                case C_BACKWARD_EULER: ih = -g_u; break;
                }
                test::ExactReadout history = exact_readout(ih + residual[lane][slot], slot_frame);
                residual[lane][slot]       = history.residual;

                std::string what = at + " slot " + std::to_string(slot) + " of lane " + std::to_string(lane) +
                                   ", " + names[rules[lane][slot]];
                expect_eq(trace.i[5 * lane + slot], current, what + ", i(n)");
                expect_eq(trace.h[5 * lane + slot], history.result, what + ", Ih(n+1)");
            }
        }
        expect_eq(trace.status, 0u, at + " status");
    }
}

// ============================================================================
// Frames and pass coefficient
// ============================================================================

TEST(frame_table_sets_each_accumulator)
{
    // 1.0 + 2^-20 into acc 2 of lanes 0, 1 and 2. Frame 256 keeps both
    // terms, frame 272 drops 2^-20 (d = 38) and frame 250 cannot hold 1.0
    // (d = -4). Lane 1 uses entry 18, which must not be taken for lane 2.
    ImageBuilder builder;
    builder.dc(0, 0, 1.0f);
    builder.dc(0, 1, 0x1p-20f);
    for (int lane = 0; lane < 3; lane++) {
        builder.wide(0, 0x20000, lane * 32 + PASS_COEFFICIENT, BINARY36_ONE);
        builder.program(0, lane, 0, Word().p1(P1_BUS, SOURCE0, 0).p2(P2_BUS, SOURCE0 + 1).into(2));
        builder.program(0, lane, 72 + lane % 2, Word().ro(RO_PLAIN, 2));
    }
    builder.frame(0, 0, 2, 256);
    builder.frame(0, 1, 2, 272);
    builder.frame(0, 2, 2, 250);
    builder.dc(1, 0, 1.0f);
    builder.prepare(1);
    builder.program(1, 0, 0, Word().p1(P1_BUS, SOURCE0, 0).into(2));
    builder.program(1, 0, 72, Word().ro(RO_PLAIN, 2));
    auto   image = builder.image();
    Solver solver(*image);

    solver.run_step(0);
    expect_eq(solver.trace(0).j[0], 0x3F800008u, "frame 256 keeps 1 + 2^-20");
    expect_eq(solver.trace(0).j[2], 0x3F800000u, "frame 272 drops 2^-20");

    int128   saturated = int128(1u << 27) * int128((uint64_t(1) << 36) - 1);
    int128   small     = exact_term(BINARY36_ONE, bits_of(0x1p-20f), 250, false).value;
    uint32_t expected  = exact_readout(saturated + small, 250).result;
    expect_eq(solver.trace(0).j[4], expected, "frame 250 takes the saturated field");
    expect_eq(solver.trace(0).status & 1, 1u, "overflow bit of tile 0");
    expect_eq(solver.trace(1).j[0], 0x3F800000u, "tile 1 in frame 256");
    expect_eq(solver.trace(1).status & 1, 0u, "tile 1 has no overflow");
}

TEST(bus_a_pass_uses_coefficient_31)
{
    ImageBuilder builder;
    builder.prepare(0);
    builder.dc(0, 0, 1.5f);
    builder.coefficient(0, 1, PASS_COEFFICIENT, 2.0f);
    for (int lane = 0; lane < 2; lane++) {
        builder.program(0, lane, 0, Word().p1(P1_BUS, SOURCE0, 0).into(2));
        builder.program(0, lane, 72 + lane, Word().ro(RO_PLAIN, 2));
    }
    auto   image = builder.image();
    Solver solver(*image);

    solver.run_step(0);
    expect_eq(solver.trace(0).j[0], bits_of(1.5f), "coefficient 1.0");
    expect_eq(solver.trace(0).j[2], bits_of(3.0f), "coefficient 2.0");
}

// ============================================================================
// Pipeline timing
// ============================================================================

TEST(readout_seen_from_eight_cycles_later)
{
    ImageBuilder builder;
    builder.prepare(0);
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

TEST(readout_takes_terms_up_to_c_minus_8)
{
    // The plain readout of v0 at 30 takes the term of 22 and clears the
    // bank, and the term of 38 is the first that the clear leaves in it.
    ImageBuilder builder;
    builder.prepare(0);
    builder.control(0, 0x1, 1);
    builder.dc(0, 0, 1.0f);
    builder.dc(0, 1, 4.0f);
    builder.coefficient(0, 0, 0, 1.0f);
    builder.program(0, 0, 22, Word().p1(P1_BUS, SOURCE0, 0).into(0));
    builder.program(0, 0, 30, Word().ro(RO_PLAIN, 0));
    builder.program(0, 0, 38, Word().p1(P1_BUS, SOURCE0 + 1, 0).into(0));
    builder.program(0, 0, 40, Word().p1(P1_COEFFICIENT, 0, 0).into(2));
    builder.program(0, 0, 50, Word().ro(RO_PLAIN, 0));
    builder.program(0, 0, 72, Word().ro(RO_PLAIN, 2));
    auto   image = builder.image();
    Solver solver(*image);

    solver.run_step(0);
    expect_eq(solver.trace(0).j[0], bits_of(1.0f), "v0 at 40 is the readout of 30");
    expect_eq(solver.trace(0).v[0], bits_of(4.0f), "the readout of 50 holds only the term of 38");
    expect_eq(solver.trace(0).status, 0u, "status");
}

TEST(history_readouts_keep_the_bank)
{
    // One term of 1.0 at step 0, then only readouts: the current readout
    // sees the bank, and history readouts read it again in every step.
    const float  values[] = {1.0f, 0.0f, 0.0f, 0.0f};
    ImageBuilder builder;
    builder.prepare(0);
    builder.table(0, 0, values, 4);
    builder.program(0, 0, 0, Word().p1(P1_BUS, SOURCE0, 0).into(4));
    builder.program(0, 0, 52, Word().ro(RO_CURRENT, 0));
    builder.program(0, 0, 60, Word().ro(RO_HISTORY, 0));
    auto   image = builder.image();
    Solver solver(*image);

    for (int step = 0; step < 4; step++) {
        solver.run_step(0);
        std::string at = "step " + std::to_string(step);
        expect_eq(solver.trace(0).i[0], bits_of(1.0f), at + " current");
        expect_eq(solver.trace(0).h[0], bits_of(1.0f), at + " history");
    }
}

TEST(decision_inputs_are_read_out_by_cycle_64)
{
    ImageBuilder late_current;
    late_current.program(0, 2, 65, Word().ro(RO_CURRENT, 1));
    expect_contains(program_error(late_current), "cycle 65", "a current readout at cycle 65 is refused");

    ImageBuilder late_voltage;
    late_voltage.program(0, 3, 65, Word().ro(RO_PLAIN, 1));
    expect_contains(program_error(late_voltage), "cycle 65", "a node voltage readout at cycle 65 is refused");

    ImageBuilder legal;
    legal.program(0, 2, 64, Word().ro(RO_CURRENT, 1));
    legal.program(0, 3, 65, Word().ro(RO_PLAIN, 2));
    legal.program(0, 4, 64, Word().ro(RO_PLAIN, 0));
    legal.program(0, 5, 65, Word().ro(RO_HISTORY, 0));
    expect_eq(program_error(legal), std::string(), "readouts at 64, and J or Ih readouts later");
}

TEST(line_value_reaches_partner_one_cycle_later)
{
    // Tile 0 sends the table value of each step. Tile 1 has v0 = 3 and
    // 2Y = 0.5, so its line readout is L(n) = -1.5 - Ihl(n), and it samples
    // line in at 58 and 59.
    const float  values[] = {1, 2, 3, 4};
    ImageBuilder builder;
    builder.prepare(0);
    builder.prepare(1);
    builder.table(0, 0, values, 4);
    builder.program(0, 0, 0, Word().p1(P1_BUS, SOURCE0, 0).into(14));
    builder.program(0, 0, 50, Word().ro(RO_LINE));

    builder.control(1, 0x8, 1);
    builder.dc(1, 1, 3.0f);
    builder.coefficient(1, 0, 29, 0.5f);
    builder.program(1, 0, 6, Word().p1(P1_BUS, SOURCE0 + 1, 0).into(0));
    builder.program(1, 0, 21, Word().ro(RO_PLAIN, 0));
    builder.program(1, 0, 42, Word().p1(P1_COEFFICIENT, 29, 0, true).p2(P2_LINE_IN, 0, true).into(14));
    builder.program(1, 0, 50, Word().ro(RO_LINE));
    builder.program(1, 0, 58, Word().p2(P2_LINE_IN, 0).into(2));
    builder.program(1, 0, 59, Word().p2(P2_LINE_IN, 0).into(3));
    builder.program(1, 0, 72, Word().ro(RO_PLAIN, 2));
    builder.program(1, 0, 76, Word().ro(RO_PLAIN, 3));
    auto   image = builder.image();
    Solver solver(*image);

    for (int step = 0; step < 4; step++) {
        solver.run_step(0);
        std::string at       = "step " + std::to_string(step);
        float       previous = float(step);
        expect_eq(solver.trace(0).l[0], bits_of(float(step + 1)), at + " L(n) of tile 0");
        expect_eq(solver.trace(1).j[0], bits_of(previous), at + " line in at 58 is the old value");
        expect_eq(solver.trace(1).j[1], bits_of(float(step + 1)), at + " line in at 59 is L(n)");
        expect_eq(solver.trace(1).l[0], bits_of(-1.5f - previous), at + " L(n) = -2Y v0 - Ihl(n) in tile 1");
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
    builder.program(2, 4, 80, Word().into(3).op(OP_NEGATE));
    builder.program(2, 4, 84, Word().ro(RO_PLAIN, 3));
    std::string error = program_error(builder);
    expect_contains(error, "step 0 tile 2 lane 4 cycle 77 (image line 4): port 2 term issued at cycle 70 "
                           "into accumulator 2",
                    "term at c-7");
    expect_contains(error, "port 1 term issued at cycle 77", "term in the readout cycle");
    expect_eq(error.find("cycle 69"), std::string::npos, "term at c-8 is legal");
    expect_contains(error, "cycle 62 (image line 10): port 1 term issued at cycle 60 into accumulator 5",
                    "current readout reads its bank");
    expect_contains(error, "cycle 84 (image line 14): acc_op issued at cycle 80 into accumulator 3",
                    "an accumulator operation counts as a term");
}

TEST(hazard_after_a_clearing_readout)
{
    // Plain and line readouts clear their bank, so a term in c+1 to c+7
    // would be lost. Current and history readouts do not clear.
    ImageBuilder builder;
    builder.program(1, 2, 72, Word().ro(RO_PLAIN, 2));
    builder.program(1, 2, 75, Word().p1(P1_BUS, 34, 0).into(2));
    builder.program(1, 2, 80, Word().p1(P1_BUS, 34, 0).into(2));
    builder.program(1, 2, 50, Word().ro(RO_LINE));
    builder.program(1, 2, 57, Word().p2(P2_BUS, 3).into(14).op(OP_NEGATE));
    builder.program(1, 2, 58, Word().p2(P2_BUS, 3).into(14));
    builder.program(1, 2, 52, Word().ro(RO_CURRENT, 0));
    builder.program(1, 2, 53, Word().p2(P2_BUS, 3).into(4));
    builder.program(1, 2, 60, Word().ro(RO_HISTORY, 1));
    builder.program(1, 2, 61, Word().p2(P2_BUS, 3).into(5));
    std::string error = program_error(builder);
    expect_contains(error, "tile 1 lane 2 cycle 72 (image line 2): port 1 term issued at cycle 75 into accumulator 2",
                    "term at c+3 after a plain readout");
    expect_contains(error, "tile 1 lane 2 cycle 50 (image line 8): port 2 term issued at cycle 57 into accumulator 14",
                    "term at c+7 after a line readout");
    expect_contains(error, "acc_op issued at cycle 57 into accumulator 14", "operation at c+7 after a line readout");
    expect_eq(error.find("cycle 80"), std::string::npos, "term at c+8 is legal");
    expect_eq(error.find("cycle 58"), std::string::npos, "line term at c+8 is legal");
    expect_eq(error.find("cycle 52"), std::string::npos, "a current readout clears nothing");
    expect_eq(error.find("cycle 60"), std::string::npos, "a history readout clears nothing");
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

    ImageBuilder after;
    after.program(0, 4, 86, Word().ro(RO_PLAIN, 3));
    after.program(0, 4, 1, Word().p2(P2_BUS, 0).into(3));
    expect_contains(program_error(after), "cycle 86 (image line 2): port 2 term issued at cycle 1 of the next step",
                    "term at c+5 in the next step after a clearing readout");

    ImageBuilder legal;
    legal.program(0, 5, 84, Word().p2(P2_BUS, 0).into(0));
    legal.program(0, 5, 2, Word().ro(RO_PLAIN, 0));
    legal.program(0, 4, 86, Word().ro(RO_HISTORY, 0));
    legal.program(0, 4, 1, Word().p2(P2_BUS, 0).into(4));
    expect_eq(program_error(legal), std::string(), "term at 84, and a term after a history readout");
}

TEST(template_history_readouts_wrap_into_the_next_step)
{
    // Slots 2 to 4 read out at cycles 0, 2 and 4 after the second update at
    // 81 to 86, and an odd lane one cycle later. None of it is a hazard.
    Program program;
    for (int lane = 0; lane < 2; lane++) {
        for (int slot = 0; slot < 5; slot++) {
            program.at(lane, 43 + 2 * slot).p1(P1_COEFFICIENT, 24 + slot, 0).into(4 + slot);
            program.at(lane, 44 + 2 * slot).p1(P1_COEFFICIENT, 24 + slot, 1, true).into(4 + slot);
            program.at(lane, 52 + 2 * slot + lane).ro(RO_CURRENT, slot);
            program.at(lane, 77 + 2 * slot).p1(P1_COEFFICIENT, 24 + slot, 0).into(4 + slot).op(OP_NEGATE);
            program.at(lane, 78 + 2 * slot).p1(P1_COEFFICIENT, 24 + slot, 1).into(4 + slot);
            program.at(lane, (86 + 2 * slot + lane) % CYCLES).ro(RO_HISTORY, slot);
        }
    }
    ImageBuilder builder;
    program.write(builder, 0);
    expect_eq(program_error(builder), std::string(), "template element slots");

    builder.program(0, 1, 88, Word().p1(P1_COEFFICIENT, 24, 0).into(6));
    expect_contains(program_error(builder), "cycle 88", "a term into acc 6 at 88 hits the readout at 1");
}

TEST(read_port_term_before_a_readout)
{
    ImageBuilder builder;
    port_readouts(builder);
    builder.program(1, 2, 34, product_into(9));
    builder.program(1, 3, 34, Word().p2(P2_BUS, SOURCE0).into(9));
    builder.program(1, 4, 60, Word().ro(RO_HISTORY, 1));
    builder.program(1, 4, 54, Word().into(10).op(OP_NEGATE));
    builder.program(1, 5, 61, Word().ro(RO_HISTORY, 1));
    builder.program(1, 5, 53, product_into(10));
    builder.program(1, 5, 54, product_into(11));
    std::string error = program_error(builder);
    expect_contains(error, "step 0 tile 1 lane 2 cycle 40 (image line 2): term issued at cycle 34 into accumulator 9 "
                           "reads the bank",
                    "even lane, term at c-6");
    expect_contains(error, "step 0 tile 1 lane 3 cycle 41 (image line 4): term issued at cycle 34 into accumulator 9 "
                           "reads the bank",
                    "odd lane, term at c-7");
    expect_contains(error, "tile 1 lane 4 cycle 60 (image line 10): term issued at cycle 54 into accumulator 10",
                    "an acc_op alone reads the bank");
    expect_contains(error, "tile 1 lane 5 cycle 61 (image line 14): term issued at cycle 54 into accumulator 11",
                    "the word before goes to another accumulator");

    ImageBuilder other;
    port_readouts(other);
    other.program(1, 2, 33, product_into(9));
    other.program(1, 2, 35, product_into(9));
    other.program(1, 3, 35, product_into(9));
    other.program(1, 3, 33, product_into(9));
    expect_eq(program_error(other), std::string(), "terms at c-7 and c-5 of the even lane, c-6 and c-8 of the odd");
}

TEST(read_port_across_step_boundary)
{
    ImageBuilder builder;
    builder.program(2, 0, 2, Word().ro(RO_HISTORY, 2));
    builder.program(2, 0, 86, product_into(9));
    builder.program(2, 1, 5, Word().ro(RO_HISTORY, 4));
    builder.program(2, 1, 88, product_into(9));
    std::string error = program_error(builder);
    expect_contains(error, "step 1 tile 2 lane 0 cycle 2 (image line 2): term issued at cycle 86 of the previous step "
                           "into accumulator 9 reads the bank",
                    "even lane, wrapped");
    expect_contains(error, "step 1 tile 2 lane 1 cycle 5 (image line 6): term issued at cycle 88 of the previous step "
                           "into accumulator 9 reads the bank",
                    "odd lane, wrapped");
}

TEST(read_port_exemptions)
{
    ImageBuilder previous;
    port_readouts(previous);
    previous.program(1, 2, 33, product_into(9));
    previous.program(1, 2, 34, product_into(9));
    previous.program(1, 3, 33, Word().into(9).op(OP_NEGATE));
    previous.program(1, 3, 34, product_into(9));
    expect_eq(program_error(previous), std::string(), "the word at c-1 has a term or acc_op into the same accumulator");

    ImageBuilder target_only;
    port_readouts(target_only);
    target_only.program(1, 2, 33, Word().into(9));
    target_only.program(1, 2, 34, product_into(9));
    expect_contains(program_error(target_only), "term issued at cycle 34 into accumulator 9 reads the bank",
                    "a word at c-1 with a target and no term");

    ImageBuilder clear;
    port_readouts(clear);
    clear.program(1, 2, 34, product_into(9).op(OP_CLEAR));
    clear.program(1, 3, 34, Word().into(9).op(OP_CLEAR));
    expect_eq(program_error(clear), std::string(), "own acc_op is clear");

    // Plain readouts clear acc 3 at 10 and acc 2 at 11, and nothing is added
    // to either before cycle 34.
    ImageBuilder cleared;
    port_readouts(cleared);
    cleared.program(1, 2, 10, Word().ro(RO_PLAIN, 3));
    cleared.program(1, 2, 34, product_into(3));
    cleared.program(1, 3, 11, Word().ro(RO_PLAIN, 2));
    cleared.program(1, 3, 34, product_into(2));
    expect_eq(program_error(cleared), std::string(), "accumulator cleared by a readout with no term since");

    cleared.program(1, 2, 20, product_into(3));
    cleared.program(1, 3, 30, Word().into(2).op(OP_NEGATE));
    std::string error = program_error(cleared);
    expect_contains(error, "lane 2 cycle 40 (image line 2): term issued at cycle 34 into accumulator 3 reads the bank",
                    "a term after the clear");
    expect_contains(error, "lane 3 cycle 41 (image line 4): term issued at cycle 34 into accumulator 2 reads the bank",
                    "an acc_op after the clear");

    // The clear of acc 1 at 33 is found in the step before.
    ImageBuilder wrapped;
    wrapped.program(0, 0, 21, Word().ro(RO_PLAIN, 0));
    wrapped.program(0, 0, 33, Word().ro(RO_PLAIN, 1));
    wrapped.program(0, 0, 15, product_into(1));
    expect_eq(program_error(wrapped), std::string(), "cleared in the step before");
    wrapped.program(0, 0, 10, product_into(1));
    expect_contains(program_error(wrapped),
                    "lane 0 cycle 21 (image line 2): term issued at cycle 15 into accumulator 1 reads the bank",
                    "a term at 10 after the clear of the step before");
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
    expect_contains(error, "cycle 27 (image line 4): readout at cycle 21 keeps the residual of accumulator 1",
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
    builder.program(0, 0, 13, Word().into(9).op(3));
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
    expect_contains(error, "cycle 12 (image line 22): reserved bit", "reserved bit 2");
    expect_contains(error, "cycle 13 (image line 24)", "acc_op 3 is not defined");

    ImageBuilder operations;
    operations.program(0, 0, 2, Word().into(4).op(OP_NEGATE));
    operations.program(0, 0, 3, Word().into(5).op(OP_CLEAR));
    expect_eq(program_error(operations), std::string(), "acc_op 1 and 2 are legal");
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

    // The element current of slot j is the source value, written into a
    // cleared accumulator in every step.
    ImageBuilder builder;
    builder.prepare(0);
    builder.table(0, 0, v0, 8);
    builder.table(0, 1, v1, 8);
    builder.table(0, 2, i0, 8);
    builder.table(0, 3, i1, 8);
    builder.program(0, 0, 0, Word().p1(P1_BUS, 32, 0).into(0));
    builder.program(0, 0, 1, Word().p1(P1_BUS, 33, 0).into(1));
    builder.program(0, 0, 3, Word().p1(P1_BUS, 34, 0).into(4).op(OP_CLEAR));
    builder.program(0, 0, 4, Word().p1(P1_BUS, 35, 0).into(5).op(OP_CLEAR));
    builder.program(0, 0, 21, Word().ro(RO_PLAIN, 0));
    builder.program(0, 0, 33, Word().ro(RO_PLAIN, 1));
    builder.program(0, 0, 52, Word().ro(RO_CURRENT, 0));
    builder.program(0, 0, 54, Word().ro(RO_CURRENT, 1));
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
    builder.prepare(1);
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
    builder.prepare(1);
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
