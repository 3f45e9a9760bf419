// ============================================================================
// acc_tb.cpp  Lane arithmetic against the accumulator model
// ============================================================================

#include "Vacc_top.h"
#include "verilated.h"
#if VM_COVERAGE
#include "verilated_cov.h"
#endif

#include <algorithm>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <fstream>
#include <memory>
#include <random>
#include <sstream>
#include <string>
#include <vector>

typedef unsigned __int128 uint128;

[[noreturn]] static void fail(const std::string &message)
{
    fprintf(stderr, "FAIL: %s\n", message.c_str());
    exit(2);
}

static std::string hex(uint64_t value, int digits)
{
    char text[24];
    snprintf(text, sizeof text, "%0*llx", digits, (unsigned long long)value);
    return text;
}

// Two's complement in 68 bits, 17 hex digits, of a value of 'bits' bits
static std::string signed_hex(uint128 value, int bits)
{
    if (bits < 128 && (value >> (bits - 1) & 1))
        value |= ~uint128(0) << bits;
    value &= (uint128(1) << 68) - 1;
    return hex(uint64_t(value >> 64), 1) + hex(uint64_t(value), 16);
}

// ============================================================================
// Term lists
// ============================================================================

enum Kind { CYCLE, READOUT };
enum ReadoutKind { PLAIN = 1, CURRENT = 2, HISTORY = 3, LINE = 4 };

// One line of qemt_acc input: a cycle with one or two terms, or a readout.
struct Command {
    Kind     kind = CYCLE;
    bool     has_p1 = false, has_p2 = false;
    uint64_t coef = 0;
    uint32_t x = 0, y = 0;
    bool     negate1 = false, negate2 = false;
    int      readout = PLAIN;
    int      factor = 2;         // current: c as 2c (2, -2, 1, -1), history: s (1, -1, 0)
    uint32_t term = 0;           // IH or IHL
};

struct Sequence {
    std::string              name;
    std::vector<Command>     commands;
    std::vector<std::string> expect;   // "# expect" lines: command index, then items
};

static std::string factor_text(const Command &command)
{
    if (command.readout == CURRENT) {
        switch (command.factor) {
        case 2:  return "1";
        case -2: return "-1";
        case 1:  return "1/2";
        default: return "-1/2";
        }
    }
    return std::to_string(command.factor);
}

static std::string command_text(const Command &command)
{
    if (command.kind == READOUT) {
        switch (command.readout) {
        case PLAIN:   return "readout plain";
        case CURRENT: return "readout current " + factor_text(command) + " " + hex(command.term, 8);
        case HISTORY: return "readout history " + factor_text(command) + " " + hex(command.term, 8);
        default:      return "readout line " + hex(command.term, 8);
        }
    }
    std::string text;
    if (command.has_p1)
        text = "p1 " + hex(command.coef, 9) + " " + hex(command.x, 8) + (command.negate1 ? " neg" : "");
    if (command.has_p2)
        text += std::string(text.empty() ? "" : " ") + "p2 " + hex(command.y, 8)
                + (command.negate2 ? " neg" : "");
    return text;
}

static uint32_t parse32(const std::string &text, const std::string &where)
{
    char *end;
    unsigned long value = strtoul(text.c_str(), &end, 16);
    if (*end || text.empty() || text.size() > 8)
        fail(where + ": bad value '" + text + "'");
    return value;
}

static std::vector<Sequence> read_terms(const std::string &path)
{
    std::ifstream in(path);
    if (!in)
        fail("cannot open " + path);

    std::vector<Sequence> sequences(1);
    sequences[0].name = path + ":1";
    std::vector<std::string> pending;
    std::string line;
    for (int number = 1; std::getline(in, line); number++) {
        std::istringstream stream(line);
        std::vector<std::string> fields;
        for (std::string field; stream >> field;)
            fields.push_back(field);
        std::string where = path + ":" + std::to_string(number);
        if (fields.empty())
            continue;
        if (fields[0] == "#" && fields.size() > 1 && fields[1] == "expect") {
            pending.push_back(line.substr(line.find("expect") + 7));
            continue;
        }
        if (fields[0][0] == '#')
            continue;
        if (fields[0] == "clear") {
            if (!sequences.back().commands.empty()) {
                sequences.emplace_back();
            }
            sequences.back().name = where;
            continue;
        }

        Command command;
        size_t k = 0;
        if (fields[0] == "readout") {
            command.kind = READOUT;
            std::string kind = fields.size() > 1 ? fields[1] : "plain";
            if (kind == "plain" && fields.size() <= 2) {
                command.readout = PLAIN;
            } else if (kind == "current" && fields.size() == 4) {
                command.readout = CURRENT;
                const std::string &c = fields[2];
                command.factor = c == "1" ? 2 : c == "-1" ? -2 : c == "1/2" ? 1 : c == "-1/2" ? -1 : 9;
                if (command.factor == 9)
                    fail(where + ": copy factor " + c);
                command.term = parse32(fields[3], where);
            } else if (kind == "history" && fields.size() == 4) {
                command.readout = HISTORY;
                command.factor = std::stoi(fields[2]);
                command.term = parse32(fields[3], where);
            } else if (kind == "line" && fields.size() == 3) {
                command.readout = LINE;
                command.term = parse32(fields[2], where);
            } else {
                fail(where + ": bad readout line");
            }
            k = fields.size();
        }
        if (k < fields.size() && fields[k] == "p1") {
            if (fields.size() < k + 3)
                fail(where + ": bad p1");
            command.has_p1 = true;
            command.coef = std::stoull(fields[k + 1], nullptr, 16);
            command.x = parse32(fields[k + 2], where);
            k += 3;
            if (k < fields.size() && fields[k] == "neg") {
                command.negate1 = true;
                k++;
            }
        }
        if (k < fields.size() && fields[k] == "p2") {
            if (fields.size() < k + 2)
                fail(where + ": bad p2");
            command.has_p2 = true;
            command.y = parse32(fields[k + 1], where);
            k += 2;
            if (k < fields.size() && fields[k] == "neg") {
                command.negate2 = true;
                k++;
            }
        }
        if (k != fields.size())
            fail(where + ": unknown line '" + line + "'");

        Sequence &sequence = sequences.back();
        sequence.commands.push_back(command);
        if (command.kind == READOUT) {
            for (const std::string &text : pending)
                sequence.expect.push_back(std::to_string(sequence.commands.size() - 1) + " " + text);
            pending.clear();
        }
    }
    if (sequences.back().commands.empty())
        sequences.pop_back();
    return sequences;
}

// ============================================================================
// Generated cases
// ============================================================================

class Generator {
public:
    explicit Generator(uint32_t seed) : random(seed) {}

    uint32_t bits(int count) { return count >= 32 ? random() : random() & ((1u << count) - 1); }
    int      range(int low, int high) { return std::uniform_int_distribution<int>(low, high)(random); }
    bool     chance(double p) { return std::uniform_real_distribution<double>(0, 1)(random) < p; }

    static uint32_t binary32(unsigned sign, int exp, uint32_t fraction)
    {
        return sign << 31 | uint32_t(exp) << 23 | (fraction & 0x7fffff);
    }

    static uint64_t binary36(unsigned sign, int exp, uint32_t fraction)
    {
        return uint64_t(sign) << 35 | uint64_t(exp) << 27 | (fraction & 0x7ffffff);
    }

    static const uint64_t ONE = 0x3f8000000ull;

    static int clamp(int exp) { return exp < 1 ? 1 : exp > 254 ? 254 : exp; }

    uint32_t value_near(int center, int spread)
    {
        if (chance(0.03))
            return bits(1) << 31;
        return binary32(bits(1), clamp(center + range(-spread, spread)), bits(23));
    }

    uint64_t coefficient_near(int center, int spread)
    {
        if (chance(0.02))
            return uint64_t(bits(1)) << 35;
        if (chance(0.1))
            return ONE;
        return binary36(bits(1), clamp(center + range(-spread, spread)), bits(27));
    }

    static Command p1(uint64_t coef, uint32_t x, bool negate = false)
    {
        Command command;
        command.has_p1 = true; command.coef = coef; command.x = x; command.negate1 = negate;
        return command;
    }

    static Command p2(uint32_t y, bool negate = false)
    {
        Command command;
        command.has_p2 = true; command.y = y; command.negate2 = negate;
        return command;
    }

    static Command both(uint64_t coef, uint32_t x, bool negate1, uint32_t y, bool negate2)
    {
        Command command = p1(coef, x, negate1);
        command.has_p2 = true; command.y = y; command.negate2 = negate2;
        return command;
    }

    static Command readout(int kind = PLAIN, int factor = 2, uint32_t term = 0)
    {
        Command command;
        command.kind = READOUT; command.readout = kind; command.factor = factor; command.term = term;
        return command;
    }

    // A readout of a random kind, with a random factor and term
    Command any_readout(int kind)
    {
        static const int factors[4] = { 2, -2, 1, -1 };
        if (kind == CURRENT)
            return readout(CURRENT, factors[range(0, 3)], value_near(range(60, 190), 30));
        if (kind == HISTORY)
            return readout(HISTORY, range(-1, 1), value_near(range(60, 190), 30));
        if (kind == LINE)
            return readout(LINE, 2, value_near(range(60, 190), 30));
        return readout(PLAIN);
    }

    Sequence start(const std::string &name)
    {
        Sequence sequence;
        sequence.name = name;
        return sequence;
    }

    // ------------------------------------------------------------------------
    // Block boundaries
    // ------------------------------------------------------------------------

    // Terms whose blocks are 0 to 5 apart in either order, with offsets at
    // both edges of a block, one after the other and both in one cycle.
    void block_cases(std::vector<Sequence> &out)
    {
        const int offsets[] = { 0, 15, 7 };
        for (int distance = -5; distance <= 5; distance++) {
            for (int first_offset : offsets) {
                for (int second_offset : offsets) {
                    for (int form = 0; form < 4; form++) {
                        int block = range(3, 11);
                        uint32_t a = binary32(bits(1), clamp(16 * block + first_offset), bits(23));
                        uint32_t b = binary32(bits(1), clamp(16 * (block + distance) + second_offset),
                                              bits(23));
                        Sequence sequence = start("block distance " + std::to_string(distance));
                        if (form < 2) {
                            sequence.commands.push_back(p2(a));
                            sequence.commands.push_back(form ? p1(ONE, b) : p2(b));
                        } else {
                            sequence.commands.push_back(both(ONE, a, false, b, false));
                        }
                        if (chance(0.5)) {
                            uint32_t c = binary32(bits(1), clamp(16 * (block + range(-5, 5)) + range(0, 15)),
                                                  bits(23));
                            sequence.commands.push_back(form == 3 ? both(ONE, c, false, a, true) : p2(c));
                        }
                        sequence.commands.push_back(readout());
                        out.push_back(sequence);
                    }
                }
            }
        }
    }

    // ------------------------------------------------------------------------
    // Sixty-four terms into one accumulator
    // ------------------------------------------------------------------------

    void full_cases(std::vector<Sequence> &out, int count)
    {
        for (int n = 0; n < count; n++) {
            Sequence sequence = start("64 terms");
            int center = range(60, 190);
            int spread = n % 2 ? 4 : 60;
            bool same_sign = n % 4 < 2;
            bool pairs = n % 3 != 0;
            for (int k = 0; k < (pairs ? 32 : 64); k++) {
                uint64_t coef = coefficient_near(127, spread / 2);
                uint32_t x = value_near(center, spread), y = value_near(center, spread);
                if (same_sign) {
                    coef &= ~(uint64_t(1) << 35);
                    x &= 0x7fffffff;
                    y &= 0x7fffffff;
                }
                sequence.commands.push_back(pairs ? both(coef, x, false, y, false)
                                                  : (k % 2 ? p2(y) : p1(coef, x)));
            }
            sequence.commands.push_back(readout());
            out.push_back(sequence);
        }

        // The largest values, 64 of them, saturate the readout but not the
        // bank, whose headroom holds them.
        Sequence sequence = start("64 largest terms");
        for (int k = 0; k < 32; k++)
            sequence.commands.push_back(both(binary36(0, 127, 0x7ffffff), 0x7f7fffff, false, 0x7f7fffff, false));
        sequence.commands.push_back(readout(HISTORY, 1, 0x7f7fffff));
        sequence.commands.push_back(p2(0x3f800000));
        sequence.commands.push_back(readout(HISTORY, -1, 0x3f800000));
        out.push_back(sequence);
    }

    // ------------------------------------------------------------------------
    // Product ties
    // ------------------------------------------------------------------------

    // True when the 52-bit significand product sits exactly half way between
    // two 28-bit significands.
    static bool product_tie(uint64_t coef, uint32_t x, bool &round_up)
    {
        uint64_t a = (uint64_t(1) << 27) | (coef & 0x7ffffff);
        uint64_t b = (uint64_t(1) << 23) | (x & 0x7fffff);
        uint64_t product = a * b;
        int shift = product >> 51 ? 24 : 23;
        uint64_t rest = product & ((uint64_t(1) << shift) - 1);
        round_up = (product >> shift) & 1;
        return rest == uint64_t(1) << (shift - 1);
    }

    void tie_cases(std::vector<Sequence> &out, int &down, int &up)
    {
        for (int n = 0; n < 60; n++) {
            uint64_t coef;
            uint32_t x;
            if (n % 2 == 0) {
                // Product below 2^51: operand 1 + 2^-23
                coef = binary36(bits(1), range(100, 150), uint32_t(range(0, 14)) << 23 | 1u << 22);
                x    = binary32(bits(1), range(100, 150), 1);
            } else {
                // Product of 2^51 or more: operand 1.5
                uint32_t a;
                do {
                    a = (1u << 27) | (bits(27) & ~3u) | 2u;
                } while (uint64_t(a) * 3 < (uint64_t(1) << 29));
                coef = binary36(bits(1), range(100, 150), a & 0x7ffffff);
                x    = binary32(bits(1), range(100, 150), 0x400000);
            }
            bool round_up;
            if (!product_tie(coef, x, round_up))
                fail("tie construction gave no tie");
            (round_up ? up : down)++;

            Sequence sequence = start("product tie");
            sequence.commands.push_back(p1(coef, x, chance(0.5)));
            sequence.commands.push_back(any_readout(range(1, 4)));
            out.push_back(sequence);
        }
    }

    // ------------------------------------------------------------------------
    // Flush, saturation, readout kinds and rounding edges
    // ------------------------------------------------------------------------

    void edge_cases(std::vector<Sequence> &out)
    {
        // Product exponent at and below the normal range, and at and above 255
        for (int sum = 125; sum <= 129; sum++) {
            Sequence sequence = start("product underflow");
            int ec = range(1, sum - 1);
            sequence.commands.push_back(p1(binary36(bits(1), ec, bits(27)), binary32(bits(1), sum - ec, bits(23))));
            sequence.commands.push_back(readout());
            out.push_back(sequence);
        }
        for (int sum = 380; sum <= 384; sum++) {
            Sequence sequence = start("product overflow");
            int ec = range(sum - 254, 254);
            sequence.commands.push_back(p1(binary36(bits(1), ec, bits(27)), binary32(bits(1), sum - ec, bits(23))));
            sequence.commands.push_back(any_readout(range(1, 4)));
            out.push_back(sequence);
        }

        // Zero, subnormal and exponent-255 inputs
        {
            Sequence sequence = start("zero and subnormal inputs");
            sequence.commands.push_back(p2(0x00000001));
            sequence.commands.push_back(p2(0x807fffff, true));
            sequence.commands.push_back(both(binary36(0, 0, 0x123), 0x3f800000, false, 0x00400000, true));
            sequence.commands.push_back(p1(binary36(1, 127, 0), 0x00400000, true));
            sequence.commands.push_back(readout());
            sequence.commands.push_back(readout());
            out.push_back(sequence);
        }
        {
            Sequence sequence = start("exponent field 255");
            sequence.commands.push_back(p1(ONE, 0x7f812345));
            sequence.commands.push_back(readout(LINE, 2, 0xff800000));
            out.push_back(sequence);
        }

        // Sums below the normal range leave no remainder.
        for (int n = 0; n < 20; n++) {
            Sequence sequence = start("readout underflow");
            sequence.commands.push_back(p2(binary32(0, range(1, 3), bits(23))));
            sequence.commands.push_back(p2(binary32(1, range(1, 3), bits(23))));
            sequence.commands.push_back(readout(n % 2 ? LINE : PLAIN, 2, 0));
            sequence.commands.push_back(p2(binary32(0, range(1, 30), bits(23))));
            sequence.commands.push_back(readout(n % 2 ? LINE : PLAIN, 2, 0));
            out.push_back(sequence);
        }

        // Readout ties in both directions, and the remainder carried
        for (int n = 0; n < 40; n++) {
            int exp = range(30, 220);
            uint32_t big = binary32(bits(1), exp, bits(23));
            uint32_t half = binary32(big >> 31, exp - 24, 0);
            Sequence sequence = start("readout tie");
            sequence.commands.push_back(chance(0.5) ? both(ONE, big, false, half, false) : p2(half));
            if (!sequence.commands[0].has_p1)
                sequence.commands.push_back(p2(big));
            int kind = chance(0.5) ? PLAIN : HISTORY;
            sequence.commands.push_back(kind == PLAIN ? readout() : readout(HISTORY, 0, 0));
            sequence.commands.push_back(p2(half));
            sequence.commands.push_back(kind == PLAIN ? readout() : readout(HISTORY, 0, 0));
            sequence.commands.push_back(kind == PLAIN ? readout() : readout(HISTORY, 0, 0));
            out.push_back(sequence);
        }

        // A much smaller value after a large remainder
        for (int n = 0; n < 20; n++) {
            Sequence sequence = start("small value after a large remainder");
            sequence.commands.push_back(p2(binary32(0, range(150, 200), bits(23) | 1)));
            sequence.commands.push_back(readout());
            sequence.commands.push_back(p2(binary32(1, range(150, 200), bits(23))));
            sequence.commands.push_back(readout());
            sequence.commands.push_back(p2(binary32(bits(1), range(60, 100), bits(23))));
            sequence.commands.push_back(readout());
            out.push_back(sequence);
        }

        // Every copy factor and history sign, current before history as in
        // the template, and terms right after a readout
        static const int factors[4] = { 2, -2, 1, -1 };
        for (int n = 0; n < 48; n++) {
            Sequence sequence = start("current and history");
            uint32_t ih = value_near(127, 30);
            sequence.commands.push_back(p1(coefficient_near(127, 10), value_near(127, 20)));
            sequence.commands.push_back(p1(coefficient_near(127, 10), value_near(127, 20), true));
            sequence.commands.push_back(readout(CURRENT, factors[n % 4], ih));
            sequence.commands.push_back(readout(HISTORY, n / 4 % 3 - 1, ih));
            sequence.commands.push_back(p2(value_near(127, 20)));
            sequence.commands.push_back(readout(CURRENT, factors[(n + 1) % 4], ih));
            sequence.commands.push_back(readout(HISTORY, n / 4 % 3 - 1, value_near(127, 20)));
            out.push_back(sequence);
        }
    }

    // ------------------------------------------------------------------------
    // Random sequences
    // ------------------------------------------------------------------------

    void random_cases(std::vector<Sequence> &out, int count)
    {
        for (int n = 0; n < count; n++) {
            Sequence sequence = start("random " + std::to_string(n));
            int family = range(0, 2);   // plain, element (current and history), line
            int center = range(20, 230);
            int spread = chance(0.3) ? range(0, 8) : range(10, 100);
            int groups = range(1, 3);
            for (int g = 0; g < groups; g++) {
                int terms = 0;
                int limit = chance(0.2) ? 64 : 16;
                for (int cycles = range(1, limit); cycles > 0 && terms < 63; cycles--) {
                    double pick = std::uniform_real_distribution<double>(0, 1)(random);
                    uint64_t coef = coefficient_near(127, spread / 2 + 1);
                    uint32_t x = value_near(center, spread), y = value_near(center, spread);
                    if (pick < 0.35) {
                        sequence.commands.push_back(p1(coef, x, chance(0.3)));
                        terms++;
                    } else if (pick < 0.6) {
                        sequence.commands.push_back(p2(y, chance(0.3)));
                        terms++;
                    } else {
                        sequence.commands.push_back(both(coef, x, chance(0.3), y, chance(0.3)));
                        terms += 2;
                    }
                }
                if (chance(0.9)) {
                    if (family == 0)
                        sequence.commands.push_back(readout());
                    else if (family == 2)
                        sequence.commands.push_back(any_readout(LINE));
                    else {
                        if (chance(0.6))
                            sequence.commands.push_back(any_readout(CURRENT));
                        sequence.commands.push_back(any_readout(HISTORY));
                    }
                }
            }
            out.push_back(sequence);
        }
    }

    std::mt19937 random;
};

// ============================================================================
// Lane driver
// ============================================================================

struct AddRecord {
    bool     present[2] = {};
    unsigned sign[2] = {}, zero[2] = {}, exp[2] = {};
    uint32_t sig[2] = {};
    unsigned overflow = 0;
    unsigned term_sign[2] = {}, term_block[2] = {};
    uint64_t field[2] = {};
    unsigned block = 0;
    uint128  sum = 0;
};

struct ReadoutRecord {
    uint32_t value = 0;
    unsigned merge_block = 0;
    uint128  merge_sum = 0;
    unsigned overflow = 0;
};

// The remainder term is stored some cycles after the result, and only by
// readouts that keep one, so the writes are matched to readouts in order.
struct RemainderWrite {
    bool     keep;
    uint64_t data;
};

static const int WINDOW_WORDS = 127;   // word 127 stays idle
static const int DRAIN_CYCLES = 24;

class LaneDriver {
public:
    LaneDriver()
    {
        context = std::make_unique<VerilatedContext>();
        top = std::make_unique<Vacc_top>(context.get(), "acc");
        top->rst = 1;
        top->fetch_cycle = WINDOW_WORDS;
        top->issue_active = 1;
        for (int k = 0; k < 4; k++)
            tick();
        top->rst = 0;
        tick();
    }

    // One clock edge, then the taps of the cycle that it starts
    void tick()
    {
        top->clk = 0;
        top->eval();
        top->clk = 1;
        top->eval();
        cycles++;
        sample();
        top->prog_we = 0;
        top->coef_we = 0;
        top->inv_we  = 0;
        top->clear   = 0;
    }

    template <typename Wide>
    static uint128 wide(const Wide &words, int bits)
    {
        uint128 value = 0;
        for (int k = (bits + 31) / 32 - 1; k >= 0; k--)
            value = value << 32 | words[k];
        return value & ((uint128(1) << bits) - 1);
    }

    AddRecord &at(size_t index, const char *stage)
    {
        if (index >= adds.size())
            fail(std::string("an add reached the ") + stage + " stage without entering the lane");
        return adds[index];
    }

    void sample()
    {
        if (top->p1_valid || top->p2_valid) {
            AddRecord record;
            record.present[0] = top->p1_valid;
            record.present[1] = top->p2_valid;
            record.sign[0] = top->p1_sign;
            record.zero[0] = top->p1_zero;
            record.exp[0]  = top->p1_exp;
            record.sig[0]  = top->p1_sig;
            record.sign[1] = top->p2_sign;
            record.zero[1] = top->p2_zero;
            record.exp[1]  = top->p2_exp;
            record.sig[1]  = top->p2_sig;
            record.overflow = top->mul_overflow;
            adds.push_back(record);
        }
        if (top->add_valid) {
            AddRecord &record = at(aligned++, "pre-align");
            for (int t = 0; t < 2; t++) {
                unsigned below = t ? top->add_below1 : top->add_below0;
                record.term_sign[t]  = top->add_sign >> t & 1;
                record.term_block[t] = top->add_block - below;
                record.field[t]      = t ? top->add_field1 : top->add_field0;
                if ((top->add_present >> t & 1) != record.present[t])
                    fail("the pre-aligner took a different set of terms than the lane issued");
            }
        }
        if (top->bank_block_valid)
            at(blocked++, "block").block = top->bank_block;
        if (top->bank_sum_valid)
            at(summed++, "loop").sum = wide(top->bank_sum, 66);

        if (top->merge_valid) {
            ReadoutRecord record;
            record.merge_block = top->merge_block;
            record.merge_sum   = wide(top->merge_sum, 68);
            readouts.push_back(record);
        }
        if (top->res_valid) {
            if (results >= readouts.size())
                fail("a readout result without its merge");
            ReadoutRecord &record = readouts[results++];
            record.value    = top->res_data;
            record.overflow = top->res_overflow;
        }
        if (top->rem_write)
            remainders.push_back({ bool(top->rem_keep), uint64_t(top->rem_data) });
    }

    void reset_records()
    {
        adds.clear();
        readouts.clear();
        remainders.clear();
        aligned = blocked = summed = results = 0;
    }

    std::unique_ptr<VerilatedContext> context;
    std::unique_ptr<Vacc_top>         top;
    uint64_t                          cycles = 0;
    std::vector<AddRecord>            adds;
    std::vector<ReadoutRecord>        readouts;
    std::vector<RemainderWrite>       remainders;
    size_t                            aligned = 0, blocked = 0, summed = 0, results = 0;
};

// ----------------------------------------------------------------------------
// Program windows
// ----------------------------------------------------------------------------

// One pass of at most 127 program words, with the operands that its words
// select held on the inputs, and the slot entry, Ih and line history that
// each readout reads when it reaches the readout pipeline.
struct Window {
    uint64_t words[WINDOW_WORDS] = {};
    uint32_t slot[WINDOW_WORDS] = {};
    uint32_t term[WINDOW_WORDS] = {};
    std::vector<uint64_t> coef, inverse;
    std::vector<uint32_t> v, j, bus;
    std::vector<uint32_t> line_in;
    int  next = 0, last_term = -1, last_readout = -1;
    bool used = false;
};

template <typename T>
static int find_or_add(std::vector<T> &pool, T value, size_t limit)
{
    for (size_t k = 0; k < pool.size(); k++)
        if (pool[k] == value)
            return int(k);
    if (pool.size() >= limit)
        return -1;
    pool.push_back(value);
    return int(pool.size() - 1);
}

template <typename T>
static T pick(const std::vector<T> &pool, int index)
{
    return index < int(pool.size()) ? pool[index] : T(0);
}

static uint64_t field(uint64_t value, int low) { return value << low; }

// Bus indices 0-29 are Ih slots and 32-35 source channels.
static int bus_index(int slot) { return slot < 30 ? slot : slot + 2; }

class SequenceRunner {
public:
    SequenceRunner(LaneDriver &lane, uint32_t seed) : lane(lane), random(seed) {}

    // The accumulator of a sequence follows from its readouts: plain t reads
    // accumulator t, current and history j read 4+j, and line reads 14.
    void run(const Sequence &sequence)
    {
        drain();
        lane.top->clear = 1;
        lane.tick();
        lane.reset_records();

        int family = 0;
        for (const Command &command : sequence.commands)
            if (command.kind == READOUT)
                family = command.readout == PLAIN ? 1 : command.readout == LINE ? 3 : 2;
        for (const Command &command : sequence.commands)
            if (command.kind == READOUT && (command.readout == PLAIN ? 1 : command.readout == LINE ? 3 : 2)
                != family)
                fail(sequence.name + ": readouts of different accumulators in one sequence");
        index = int(random() % (family == 2 ? 5 : 4));
        acc = family == 2 ? 4 + index : family == 3 ? 14 : index;

        Window window;
        for (const Command &command : sequence.commands) {
            if (!place(window, command)) {
                run_window(window);
                window = Window();
                if (!place(window, command))
                    fail(sequence.name + ": a line does not fit an empty window");
            }
        }
        if (window.used)
            run_window(window);
        drain();
    }

    // Places one line of the sequence in the window, false when it is full.
    bool place(Window &window, const Command &command)
    {
        if (command.kind == READOUT) {
            // The remainder of a readout is stored 7 cycles after it, so
            // readouts of one accumulator are 8 cycles apart, as terms are.
            int word = window.next;
            if (window.last_term >= 0)
                word = std::max(word, window.last_term + 8);
            if (window.last_readout >= 0)
                word = std::max(word, window.last_readout + 8);
            if (word >= WINDOW_WORDS)
                return false;

            // Slot entry: s in bits 1:0, the sign of c in bit 2, |c| = 1/2 in
            // bit 3. The field that a readout does not use gets a random value.
            uint32_t entry = random() & 15;
            if (command.readout == CURRENT)
                entry = (entry & 3) | (command.factor < 0) << 2 | (std::abs(command.factor) == 1) << 3;
            if (command.readout == HISTORY)
                entry = (entry & 12) | (command.factor == 1 ? 1 : command.factor == -1 ? 3 : 0);

            int which = command.readout == PLAIN ? acc : command.readout == LINE ? 0 : index;
            window.words[word] = field(command.readout, 7) | field(which, 3);
            window.slot[word] = entry;
            window.term[word] = command.term;
            window.next = word + 1;
            window.last_readout = word;
            window.used = true;
            return true;
        }

        int word = window.next;
        if (word >= WINDOW_WORDS)
            return false;
        Window trial = window;
        uint64_t bits = field(acc, 10);

        if (command.has_p1) {
            uint64_t p1_bits = 0;
            int slot;
            if (command.coef == Generator::ONE && (random() & 1)
                && (slot = find_or_add(trial.bus, command.x, 34)) >= 0) {
                p1_bits = field(3, 34) | field(bus_index(slot), 28);
            } else {
                int coef_slot = find_or_add(trial.coef, command.coef, 32);
                int v_slot = find_or_add(trial.v, command.x, 12);
                if (coef_slot >= 0 && v_slot >= 0 && (random() & 1)) {
                    p1_bits = field(2, 34) | field(coef_slot, 28) | field(v_slot, 24);
                } else {
                    // Inverse rows: slot c reads J index c mod 12.
                    Window retry = window;
                    int found = -1;
                    for (int c = 0; c < 24 && found < 0; c++) {
                        bool inverse_fits = c < int(retry.inverse.size()) ? retry.inverse[c] == command.coef
                                                                          : c == int(retry.inverse.size());
                        int vector = c % 12;
                        bool j_fits = vector < int(retry.j.size()) ? retry.j[vector] == command.x
                                                                   : vector == int(retry.j.size());
                        if (inverse_fits && j_fits)
                            found = c;
                    }
                    if (found >= 0) {
                        if (found == int(retry.inverse.size()))
                            retry.inverse.push_back(command.coef);
                        if (found % 12 == int(retry.j.size()))
                            retry.j.push_back(command.x);
                        trial = retry;
                        p1_bits = field(1, 34) | field(found, 28) | field(found % 12, 24);
                    } else if (coef_slot >= 0 && v_slot >= 0) {
                        p1_bits = field(2, 34) | field(coef_slot, 28) | field(v_slot, 24);
                    } else {
                        return false;
                    }
                }
            }
            bits |= p1_bits | field(command.negate1, 23);
        }

        if (command.has_p2) {
            bool line = trial.line_in.empty() ? random() % 4 == 0 : trial.line_in[0] == command.y;
            if (line) {
                if (trial.line_in.empty())
                    trial.line_in.push_back(command.y);
                bits |= field(2, 21);
            } else {
                int slot = find_or_add(trial.bus, command.y, 34);
                if (slot < 0)
                    return false;
                bits |= field(1, 21) | field(bus_index(slot), 15);
            }
            bits |= field(command.negate2, 14);
        }

        window = trial;
        window.words[word] = bits;
        window.next = word + 1;
        window.last_term = word;
        window.used = true;
        return true;
    }

    void run_window(const Window &window)
    {
        Vacc_top *top = lane.top.get();

        // Memories and operands, while the idle word 127 is fetched
        for (int word = 0; word < WINDOW_WORDS; word++) {
            if (window.words[word] == loaded[word])
                continue;
            top->prog_we   = 1;
            top->prog_addr = word;
            top->wr_data   = window.words[word];
            loaded[word]   = window.words[word];
            lane.tick();
        }
        for (size_t k = 0; k < window.coef.size(); k++) {
            top->coef_we   = 1;
            top->coef_addr = k;
            top->wr_data   = window.coef[k];
            lane.tick();
        }
        for (size_t k = 0; k < window.inverse.size(); k++) {
            top->inv_we   = 1;
            top->inv_addr = k;
            top->wr_data  = window.inverse[k];
            lane.tick();
        }
        for (int k = 0; k < 12; k++) {
            top->v_value[k]  = pick(window.v, k);
            top->j_values[k] = pick(window.j, k);
        }
        for (int k = 0; k < 36; k++)
            top->bus_values[k] = 0;
        for (size_t slot = 0; slot < window.bus.size(); slot++)
            top->bus_values[bus_index(slot)] = window.bus[slot];
        top->line_in = pick(window.line_in, 0);
        lane.tick();

        // Issue. A readout of word w takes the slot entry three cycles after
        // the fetch of w and its Ih or line history one cycle later.
        int last = 0;
        for (int word = 0; word < WINDOW_WORDS; word++)
            if (window.words[word])
                last = word;
        for (int cycle = 0; cycle <= last + 4; cycle++) {
            top->fetch_cycle = cycle <= last ? cycle : WINDOW_WORDS;
            int entry_word = cycle - 3, term_word = cycle - 4;
            if (entry_word >= 0 && entry_word <= last && (window.words[entry_word] >> 7 & 7)) {
                for (int j = 0; j < 8; j++)
                    top->slot_entry = (top->slot_entry & ~(0xfu << 4 * j)) | (random() & 15) << 4 * j;
                top->slot_entry = (top->slot_entry & ~(0xfu << 4 * index)) | window.slot[entry_word] << 4 * index;
            }
            if (term_word >= 0 && term_word <= last && (window.words[term_word] >> 7 & 7)) {
                for (int j = 0; j < 5; j++)
                    top->ih_value[j] = random();
                top->ih_value[index] = window.term[term_word];
                top->line_hist = window.term[term_word];
            }
            lane.tick();
        }
        top->fetch_cycle = WINDOW_WORDS;
        for (int k = 0; k < DRAIN_CYCLES; k++)
            lane.tick();
    }

    void drain()
    {
        lane.top->fetch_cycle = WINDOW_WORDS;
        for (int k = 0; k < DRAIN_CYCLES; k++)
            lane.tick();
    }

    LaneDriver  &lane;
    std::mt19937 random;
    uint64_t     loaded[WINDOW_WORDS] = {};
    int          index = 0, acc = 0;
};

// ----------------------------------------------------------------------------
// Output lines in the format of qemt_acc
// ----------------------------------------------------------------------------

static std::vector<std::string> format_lines(const Sequence &sequence, LaneDriver &lane)
{
    std::vector<std::string> lines;
    size_t next_add = 0, next_readout = 0, next_remainder = 0;
    unsigned overflow = 0;

    for (const Command &command : sequence.commands) {
        if (command.kind == READOUT) {
            if (next_readout >= lane.results)
                fail(sequence.name + ": a readout gave no result");
            const ReadoutRecord &r = lane.readouts[next_readout++];
            overflow |= r.overflow;
            std::string stored = "-";
            if (command.readout != CURRENT) {
                if (next_remainder >= lane.remainders.size())
                    fail(sequence.name + ": a readout that keeps a remainder stored none");
                const RemainderWrite &w = lane.remainders[next_remainder++];
                stored = !w.keep ? "none"
                         : std::to_string(unsigned(w.data >> 36 & 1)) + "," + hex(w.data >> 28 & 0xff, 2) +
                           "," + hex(w.data & 0xfffffff, 7);
            }
            lines.push_back("readout value=" + hex(r.value, 8) + " Xm=" + std::to_string(r.merge_block) +
                            " M=" + signed_hex(r.merge_sum, 68) + " rem=" + stored +
                            " ovf=" + std::to_string(overflow));
            continue;
        }

        if (next_add >= lane.adds.size())
            fail(sequence.name + ": the lane lost an add");
        if (next_add >= lane.summed)
            fail(sequence.name + ": an add never reached the accumulator");
        const AddRecord &add = lane.adds[next_add++];
        if (add.present[0] != command.has_p1 || add.present[1] != command.has_p2)
            fail(sequence.name + ": an add carried other terms than its line");
        overflow |= add.overflow;

        std::string text;
        for (int t = 0; t < 2; t++) {
            if (!add.present[t])
                continue;
            uint128 term = add.term_sign[t] ? uint128(0) - uint128(add.field[t]) : uint128(add.field[t]);
            text += std::string(t ? "p2" : "p1") + " s=" + std::to_string(add.sign[t]) +
                    " e=" + hex(add.zero[t] ? 0 : add.exp[t], 2) +
                    " m=" + hex(add.zero[t] ? 0 : add.sig[t], 7) +
                    " k=" + std::to_string(add.term_block[t]) + " T=" + signed_hex(term, 68) + " ";
        }
        lines.push_back(text + "X=" + std::to_string(add.block) + " A=" + signed_hex(add.sum, 66) +
                        " ovf=" + std::to_string(overflow));
    }

    if (next_add != lane.adds.size())
        fail(sequence.name + ": the lane added " + std::to_string(lane.adds.size() - next_add) +
             " more times than issued");
    if (next_readout != lane.readouts.size())
        fail(sequence.name + ": more readouts than issued");
    if (next_remainder != lane.remainders.size())
        fail(sequence.name + ": a current readout stored a remainder");
    return lines;
}

// ============================================================================
// Main
// ============================================================================

static VerilatedContext *coverage_context = nullptr;

static void write_coverage()
{
#if VM_COVERAGE
    const char *path = getenv("TB_COVERAGE_FILE");
    if (coverage_context)
        coverage_context->coveragep()->write(path ? path : "coverage.dat");
#endif
}

static void usage()
{
    fprintf(stderr,
        "usage: acc_tb (--model QEMT_ACC | --model-output FILE) [--terms FILE]...\n"
        "              [--random N] [--seed N] [--write-terms FILE]\n");
    exit(2);
}

int main(int argc, char **argv)
{
    std::vector<std::string> term_files;
    std::string model, terms_path = "acc_terms.txt", model_output;
    int random_count = 0;
    uint32_t seed = 1;
    for (int i = 1; i < argc; i++) {
        std::string key = argv[i];
        auto value = [&]() -> std::string {
            if (i + 1 >= argc)
                usage();
            return argv[++i];
        };
        if      (key == "--terms")        term_files.push_back(value());
        else if (key == "--random")       random_count = std::stoi(value());
        else if (key == "--seed")         seed = std::stoul(value());
        else if (key == "--model")        model = value();
        else if (key == "--write-terms")  terms_path = value();
        else if (key == "--model-output") model_output = value();
        else usage();
    }
    if (model.empty() && model_output.empty())
        usage();

    // Cases
    std::vector<Sequence> sequences;
    for (const std::string &path : term_files) {
        std::vector<Sequence> read = read_terms(path);
        sequences.insert(sequences.end(), read.begin(), read.end());
    }
    int from_files = int(sequences.size());
    int ties_down = 0, ties_up = 0;
    if (random_count > 0) {
        Generator generator(seed);
        generator.block_cases(sequences);
        generator.full_cases(sequences, 24);
        generator.tie_cases(sequences, ties_down, ties_up);
        generator.edge_cases(sequences);
        generator.random_cases(sequences, random_count);
    }

    // The model reads the same lines.
    {
        std::ofstream out(terms_path);
        if (!out)
            fail("cannot write " + terms_path);
        out << "# generated by acc_tb\n";
        for (const Sequence &sequence : sequences) {
            out << "clear\n";
            for (const Command &command : sequence.commands)
                out << command_text(command) << "\n";
        }
    }
    std::vector<std::string> expected;
    {
        std::string command = model_output.empty() ? model + " " + terms_path : "cat " + model_output;
        FILE *pipe = popen(command.c_str(), "r");
        if (!pipe)
            fail("cannot run " + command);
        char buffer[1024];
        while (fgets(buffer, sizeof buffer, pipe)) {
            std::string line = buffer;
            while (!line.empty() && (line.back() == '\n' || line.back() == '\r'))
                line.pop_back();
            expected.push_back(line);
        }
        int status = pclose(pipe);
        if (status != 0)
            fail("'" + command + "' failed with status " + std::to_string(status));
    }

    // RTL
    LaneDriver lane;
    coverage_context = lane.context.get();
    atexit(write_coverage);
    SequenceRunner runner(lane, seed);
    size_t line = 0;
    uint64_t cycles = 0, readouts = 0, expectations = 0;
    for (size_t s = 0; s < sequences.size(); s++) {
        const Sequence &sequence = sequences[s];
        runner.run(sequence);
        std::vector<std::string> lines = format_lines(sequence, lane);

        for (size_t k = 0; k < lines.size(); k++, line++) {
            if (line >= expected.size())
                fail("model output ends at line " + std::to_string(line + 1));
            if (lines[k] == expected[line])
                continue;
            fprintf(stderr, "sequence %zu (%s), accumulator %d:\n", s, sequence.name.c_str(), runner.acc);
            for (size_t c = 0; c < sequence.commands.size(); c++)
                fprintf(stderr, "  %s%s\n", command_text(sequence.commands[c]).c_str(),
                        c == k ? "   <-- first difference" : "");
            fail("model output line " + std::to_string(line + 1) + " differs:\n  rtl   " + lines[k] +
                 "\n  model " + expected[line]);
        }

        // Values written next to a readout in a case file
        for (const std::string &text : sequence.expect) {
            std::istringstream stream(text);
            size_t index;
            stream >> index;
            for (std::string item; stream >> item; expectations++) {
                bool of_readout = item.rfind("value=", 0) == 0 || item.rfind("rem=", 0) == 0 ||
                                  item.rfind("M=", 0) == 0 || item.rfind("Xm=", 0) == 0;
                const std::string &target = of_readout ? lines[index] : lines[index - 1];
                if ((" " + target + " ").find(" " + item + " ") == std::string::npos)
                    fail(sequence.name + ": expected " + item + " in '" + target + "'");
            }
        }
        for (const Command &command : sequence.commands)
            (command.kind == READOUT ? readouts : cycles)++;
    }
    if (line != expected.size())
        fail("model output has " + std::to_string(expected.size() - line) + " lines more than the RTL");

    write_coverage();
    coverage_context = nullptr;
    printf("acc: %zu sequences (%d from files), %llu add cycles, %llu readouts, %llu lane cycles\n",
           sequences.size(), from_files, (unsigned long long)cycles, (unsigned long long)readouts,
           (unsigned long long)lane.cycles);
    printf("acc: %d product ties rounded down, %d up, %llu documented values held\n", ties_down, ties_up,
           (unsigned long long)expectations);
    printf("acc: %zu model lines matched\nPASS\n", line);
    return 0;
}
