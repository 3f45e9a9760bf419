// ============================================================================
// acc_tb.cpp  Lane pair arithmetic against the accumulator model
// ============================================================================

#include "Vacc_top.h"
#include "verilated.h"
#if VM_COVERAGE
#include "verilated_cov.h"
#endif

#include <algorithm>
#include <cctype>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <fstream>
#include <map>
#include <memory>
#include <random>
#include <set>
#include <sstream>
#include <string>
#include <vector>

typedef __int128          int128;
typedef unsigned __int128 uint128;

[[noreturn]] static void fail(const std::string &message)
{
    fflush(stdout);
    fprintf(stderr, "FAIL: %s\n", message.c_str());
    exit(2);
}

static std::string hex(uint64_t value, int digits)
{
    char text[24];
    snprintf(text, sizeof text, "%0*llx", digits, (unsigned long long)value);
    return text;
}

// Two's complement in hex
static std::string signed_hex(int128 value, int bits, int digits)
{
    uint128 field = uint128(value) & ((uint128(1) << bits) - 1);
    std::string text;
    for (int k = digits - 1; k >= 0; k--)
        text += "0123456789abcdef"[int(field >> (4 * k) & 15)];
    return text;
}

static int128 sign_extend(uint128 value, int bits)
{
    value &= (uint128(1) << bits) - 1;
    if (value >> (bits - 1) & 1)
        value |= ~uint128(0) << bits;
    return int128(value);
}

static std::string lower(std::string text)
{
    for (char &c : text)
        c = char(std::tolower((unsigned char)c));
    return text;
}

static std::vector<std::string> split(const std::string &line)
{
    std::istringstream stream(line);
    std::vector<std::string> fields;
    for (std::string field; stream >> field;)
        fields.push_back(field);
    return fields;
}

// ============================================================================
// Term lists
// ============================================================================

enum Type { CLEAR, CYCLE, READOUT };
enum Operation { OP_NONE = 0, OP_NEGATE = 1, OP_CLEAR = 2 };
enum ReadoutKind { PLAIN = 1, CURRENT = 2, HISTORY = 3, LINE = 4 };

// Accumulator groups that a sequence can live in
enum Family { ANY, PLAIN_BANKS, SLOT_BANKS, LINE_BANK };

struct Command {
    Type     type = CYCLE;
    bool     has_p1 = false, has_p2 = false;
    uint64_t coef = 0;
    uint32_t x = 0, y = 0;
    bool     negate1 = false, negate2 = false;
    int      op = OP_NONE;
    int      readout = PLAIN;
};

struct Expectation {
    size_t      command;
    std::string items;
};

struct Sequence {
    std::string              name;
    int                      frame = 256;
    std::vector<Command>     commands;
    std::vector<Expectation> expect;
};

static const uint64_t ONE = 0x3f8000000ull;

static std::string command_text(const Command &command)
{
    static const char *kinds[] = { "", "plain", "current", "history", "line" };
    if (command.type == CLEAR)
        return "clear";
    if (command.type == READOUT)
        return std::string("readout ") + kinds[command.readout];

    std::string text;
    if (command.has_p1)
        text = "p1 " + hex(command.coef, 9) + " " + hex(command.x, 8) + (command.negate1 ? " neg" : "");
    if (command.has_p2)
        text += std::string(text.empty() ? "" : " ") + "p2 " + hex(command.y, 8) +
                (command.negate2 ? " neg" : "");
    if (command.op != OP_NONE)
        text += std::string(text.empty() ? "" : " ") + (command.op == OP_NEGATE ? "op negate" : "op clear");
    return text;
}

static bool keeps_residual(int kind) { return kind != CURRENT; }
static bool clears_bank(int kind) { return kind == PLAIN || kind == LINE; }

static Family family_of(const Sequence &sequence, const std::string &where)
{
    Family family = ANY;
    for (const Command &command : sequence.commands) {
        if (command.type != READOUT)
            continue;
        Family own = command.readout == PLAIN ? PLAIN_BANKS : command.readout == LINE ? LINE_BANK : SLOT_BANKS;
        if (family != ANY && family != own)
            fail(where + ": readouts of one sequence must read one accumulator");
        family = own;
    }
    return family;
}

static uint64_t parse_hex(const std::string &text, size_t digits, const std::string &where)
{
    char *end;
    unsigned long long value = strtoull(text.c_str(), &end, 16);
    if (text.empty() || *end || text.size() > digits)
        fail(where + ": bad value '" + text + "'");
    return value;
}

// The testbench holds one frame per accumulator, so a frame line is taken
// only ahead of the first line of a sequence.
static std::vector<Sequence> read_terms(const std::string &path)
{
    std::ifstream in(path);
    if (!in)
        fail("cannot open " + path);

    std::vector<Sequence> sequences(1);
    sequences[0].name = path + ":1";
    int frame = 256;
    std::vector<std::string> pending;
    std::string line;
    for (int number = 1; std::getline(in, line); number++) {
        std::string where = path + ":" + std::to_string(number);
        std::vector<std::string> fields = split(line);
        if (fields.empty())
            continue;
        if (fields[0] == "#" && fields.size() > 1 && fields[1] == "expect") {
            pending.push_back(line.substr(line.find("expect") + 6));
            continue;
        }
        if (fields[0][0] == '#')
            continue;

        Sequence *sequence = &sequences.back();
        if (fields[0] == "frame") {
            char *end;
            long value = fields.size() == 2 ? strtol(fields[1].c_str(), &end, 10) : -1;
            if (fields.size() != 2 || *end || value < 0 || value > 1023)
                fail(where + ": bad frame line");
            bool started = false;
            for (const Command &command : sequence->commands)
                started |= command.type != CLEAR;
            if (started)
                fail(where + ": a frame change inside a sequence");
            frame = int(value);
            sequence->frame = frame;
            continue;
        }

        Command command;
        size_t k = 0;
        if (fields[0] == "clear") {
            if (fields.size() != 1)
                fail(where + ": bad clear line");
            if (!sequence->commands.empty()) {
                sequences.emplace_back();
                sequence = &sequences.back();
            }
            sequence->name = where;
            sequence->frame = frame;
            command.type = CLEAR;
            k = 1;
        } else if (fields[0] == "readout") {
            command.type = READOUT;
            std::string kind = fields.size() > 1 ? fields[1] : "plain";
            command.readout = kind == "plain" ? PLAIN : kind == "current" ? CURRENT
                            : kind == "history" ? HISTORY : kind == "line" ? LINE : 0;
            if (command.readout == 0 || fields.size() > 2)
                fail(where + ": bad readout line");
            k = fields.size();
        } else {
            if (k < fields.size() && fields[k] == "p1") {
                if (fields.size() < k + 3)
                    fail(where + ": bad p1");
                command.has_p1 = true;
                command.coef = parse_hex(fields[k + 1], 9, where);
                command.x = uint32_t(parse_hex(fields[k + 2], 8, where));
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
                command.y = uint32_t(parse_hex(fields[k + 1], 8, where));
                k += 2;
                if (k < fields.size() && fields[k] == "neg") {
                    command.negate2 = true;
                    k++;
                }
            }
            if (k + 1 < fields.size() && fields[k] == "op") {
                command.op = fields[k + 1] == "negate" ? OP_NEGATE : fields[k + 1] == "clear" ? OP_CLEAR : -1;
                if (command.op < 0)
                    fail(where + ": bad op");
                k += 2;
            }
            if (k == 0)
                fail(where + ": unknown line '" + line + "'");
        }
        if (k != fields.size())
            fail(where + ": unknown line '" + line + "'");

        if (sequence->commands.empty())
            sequence->frame = frame;
        sequence->commands.push_back(command);
        for (const std::string &text : pending)
            sequence->expect.push_back({ sequence->commands.size() - 1, text });
        pending.clear();
    }
    if (!pending.empty())
        fail(path + ": an expect line with no line after it");
    if (sequences.back().commands.empty())
        sequences.pop_back();
    for (const Sequence &sequence : sequences)
        family_of(sequence, sequence.name);
    return sequences;
}

// ============================================================================
// Generated cases
// ============================================================================

class Generator {
public:
    explicit Generator(uint32_t seed) : random(seed) {}

    uint32_t bits(int count) { return count >= 32 ? uint32_t(random()) : uint32_t(random()) & ((1u << count) - 1); }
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

    static Command p1(uint64_t coef, uint32_t x, bool negate = false)
    {
        Command command;
        command.has_p1 = true;
        command.coef = coef;
        command.x = x;
        command.negate1 = negate;
        return command;
    }

    static Command p2(uint32_t y, bool negate = false)
    {
        Command command;
        command.has_p2 = true;
        command.y = y;
        command.negate2 = negate;
        return command;
    }

    static Command op(int operation)
    {
        Command command;
        command.op = operation;
        return command;
    }

    static Command readout(int kind)
    {
        Command command;
        command.type = READOUT;
        command.readout = kind;
        return command;
    }

    Sequence start(const std::string &name, int frame)
    {
        Sequence sequence;
        sequence.name = name;
        sequence.frame = frame;
        Command clear;
        clear.type = CLEAR;
        sequence.commands.push_back(clear);
        return sequence;
    }

    // ------------------------------------------------------------------------
    // Terms at a given shift
    // ------------------------------------------------------------------------

    // A pass term value whose shift in frame q is d, or 0 when its exponent
    // would leave the normal range.
    static uint32_t pass_value(int q, int d, unsigned sign, uint32_t significand)
    {
        int exp = q - 127 - d;
        if (exp < 1 || exp > 254)
            return 0;
        return binary32(sign, exp, significand);
    }

    // Product at shift d
    bool product(int q, int d, uint32_t coef_fraction, uint32_t x_fraction, Command &command)
    {
        int sum = q - d;
        int low = std::max(1, sum - 254), high = std::min(254, sum - 1);
        if (low > high)
            return false;
        int ec = range(low, high);
        command = p1(binary36(bits(1), ec, coef_fraction), binary32(bits(1), sum - ec, x_fraction), chance(0.3));
        return true;
    }

    // A term of either port at shift d, falling back to the multiplier port
    // where the pass value is out of range.
    Command term(int q, int d, bool allow_pass = true)
    {
        Command command;
        uint32_t value = pass_value(q, d, bits(1), bits(23));
        if (allow_pass && value && chance(0.45))
            return p2(value, chance(0.3));
        if (product(q, d, bits(27), bits(23), command))
            return command;
        if (value)
            return p2(value, chance(0.3));
        return p1(0, 0);
    }

    // Two terms in one cycle, or one where the pass value is out of range
    Command pair(int q, int d1, int d2)
    {
        Command command = term(q, d1, false);
        uint32_t value = pass_value(q, d2, bits(1), bits(23));
        if (value) {
            command.has_p2 = true;
            command.y = value;
            command.negate2 = chance(0.3);
        }
        return command;
    }

    int shift_near(int center, int spread)
    {
        int d = center + range(-spread, spread);
        if (d < 0 && !chance(0.04))
            d = -d;
        return std::min(d, 70);
    }

    int readout_of(Family family)
    {
        switch (family) {
        case PLAIN_BANKS: return PLAIN;
        case LINE_BANK:   return LINE;
        default:          return chance(0.5) ? CURRENT : HISTORY;
        }
    }

    Family any_family()
    {
        int pick = range(0, 9);
        return pick < 4 ? PLAIN_BANKS : pick < 8 ? SLOT_BANKS : LINE_BANK;
    }

    // ------------------------------------------------------------------------
    // Every shift boundary, on both ports
    // ------------------------------------------------------------------------

    void shift_cases(std::vector<Sequence> &out)
    {
        const int shifts[] = { -3, -1, 0, 1, 2, 11, 12, 13, 14, 23, 24, 25, 26, 35, 36, 37, 38, 39, 50 };
        for (int d : shifts) {
            for (int form = 0; form < 3; form++) {
                for (int repeat = 0; repeat < 2; repeat++) {
                    int q = range(140, 380);
                    Family family = any_family();
                    Sequence sequence = start("shift " + std::to_string(d), q);
                    for (int k = range(1, 3); k > 0; k--) {
                        if (form == 0)
                            sequence.commands.push_back(term(q, d, false));
                        else if (form == 1)
                            sequence.commands.push_back(p2(pass_value(q, d, bits(1), bits(23)), chance(0.5)));
                        else
                            sequence.commands.push_back(pair(q, d, shift_near(d, 2)));
                    }
                    sequence.commands.push_back(readout(readout_of(family)));
                    out.push_back(sequence);
                }
            }
        }
    }

    // ------------------------------------------------------------------------
    // Operand rounding ties
    // ------------------------------------------------------------------------

    // For 13 <= d <= 36 the operand drops d - 12 bits of the significand.
    // Those bits are set to exactly one half, with the kept bit odd or even.
    void operand_tie_cases(std::vector<Sequence> &out, int &down, int &up)
    {
        for (int d = 13; d <= 37; d++) {
            for (int parity = 0; parity < 2; parity++) {
                int dropped = d - 12;
                uint32_t significand;
                if (dropped >= 24) {
                    significand = 1u << 23 | (d == 36 && parity ? 1u : 0u);
                } else {
                    uint32_t above = ~((2u << dropped) - 1);
                    significand = ((1u << 23 | bits(23)) & above) | uint32_t(parity) << dropped
                                  | 1u << (dropped - 1) | 1u << 23;
                    (significand >> dropped & 1 ? up : down)++;
                }
                int q = range(140, 380);
                Family family = any_family();
                Sequence sequence = start("operand tie d=" + std::to_string(d), q);
                uint32_t value = pass_value(q, d, bits(1), significand & 0x7fffff);
                Command command;
                if (chance(0.5) && value)
                    sequence.commands.push_back(p2(value, chance(0.5)));
                else if (product(q, d, bits(27), significand & 0x7fffff, command))
                    sequence.commands.push_back(command);
                sequence.commands.push_back(readout(readout_of(family)));
                out.push_back(sequence);
            }
        }
    }

    // ------------------------------------------------------------------------
    // Readout ties, saturation and flush
    // ------------------------------------------------------------------------

    // A term of value m x 2^(39 - d) units with a coefficient of exactly
    // 2^(ec - 127), so its exponents can reach past the pass term range.
    bool exact_term(int q, int d, uint32_t significand, unsigned sign, Command &command)
    {
        int sum = q - d;
        int low = std::max(1, sum - 254), high = std::min(254, sum - 1);
        if (low > high)
            return false;
        int ec = range(low, high);
        if (ec == 127 && chance(0.5)) {
            command = p2(binary32(sign, sum - ec, significand & 0x7fffff));
            return true;
        }
        command = p1(binary36(0, ec, 0), binary32(sign, sum - ec, significand & 0x7fffff));
        return true;
    }

    // N = m x 2^(39 - d) + 2^(38 - d) has its rounding bit exactly at one
    // half. With m = 2^24 - 1 it carries out, which moves E0 = p + Q - 189
    // from 254 to 255 and from 0 to 1.
    void readout_tie_cases(std::vector<Sequence> &out, int &down, int &up)
    {
        for (int n = 0; n < 48; n++) {
            int d = range(0, 11);
            int p = 62 - d;
            int target = n < 8 ? 254 : n < 16 ? 0 : n < 20 ? 253 : n < 24 ? -1 : range(1, 253);
            int q = target + 189 - p;
            uint32_t significand = n < 24 ? 0xffffff : (1u << 23 | bits(23));
            unsigned sign = bits(1);
            if (n >= 24)
                (significand & 1 ? up : down)++;
            Sequence sequence = start("readout tie E0=" + std::to_string(target), q);
            Command first, second;
            if (!exact_term(q, d, significand, sign, first) || !exact_term(q, d + 24, 1u << 23, sign, second))
                continue;
            Family family = any_family();
            sequence.commands.push_back(first);
            sequence.commands.push_back(second);
            sequence.commands.push_back(readout(readout_of(family)));
            sequence.commands.push_back(readout(readout_of(family)));
            out.push_back(sequence);
        }

        // Results past both ends of the normal range
        for (int n = 0; n < 40; n++) {
            bool high = n % 2;
            int q = high ? range(390, 520) : range(20, 130);
            Family family = any_family();
            Sequence sequence = start(high ? "readout saturation" : "readout flush", q);
            for (int k = range(1, 4); k > 0; k--)
                sequence.commands.push_back(chance(0.3) ? pair(q, range(0, 12), range(0, 30)) : term(q, range(0, 12)));
            sequence.commands.push_back(readout(readout_of(family)));
            sequence.commands.push_back(term(q, range(0, 30)));
            sequence.commands.push_back(readout(readout_of(family)));
            out.push_back(sequence);
        }
    }

    // ------------------------------------------------------------------------
    // Wrap of the accumulator
    // ------------------------------------------------------------------------

    // 128 terms of 2^62 units reach -2^69 exactly, and a negate then leaves
    // the range. The other cases cross +2^69 with the largest terms.
    void wrap_cases(std::vector<Sequence> &out)
    {
        for (int n = 0; n < 4; n++) {
            int q = range(200, 300);
            Sequence sequence = start("wrap at -2^69", q);
            uint32_t value = pass_value(q, 0, 1, 0);
            for (int k = 0; k < 64; k++) {
                Command command;
                exact_term(q, 0, 1u << 23, 1, command);
                command.has_p2 = true;
                command.y = value;
                sequence.commands.push_back(command);
            }
            Family family = n < 2 ? PLAIN_BANKS : SLOT_BANKS;
            if (family == SLOT_BANKS)
                sequence.commands.push_back(readout(HISTORY));
            sequence.commands.push_back(n % 2 ? p1(ONE, value) : op(OP_NEGATE));
            sequence.commands.push_back(readout(readout_of(family)));
            out.push_back(sequence);
        }
        for (int n = 0; n < 4; n++) {
            int q = range(200, 300);
            Sequence sequence = start("wrap at +2^69", q);
            for (int k = 0; k < 24; k++) {
                Command command;
                product(q, 0, 0x7ffffff, 0x7fffff, command);
                command.coef &= ~(uint64_t(1) << 35);
                command.x &= 0x7fffffff;
                command.negate1 = n % 2;
                command.has_p2 = true;
                command.y = pass_value(q, 0, n % 2, 0x7fffff);
                sequence.commands.push_back(command);
            }
            sequence.commands.push_back(readout(PLAIN));
            out.push_back(sequence);
        }
    }

    // ------------------------------------------------------------------------
    // Zero terms, stale banks and the element update
    // ------------------------------------------------------------------------

    void special_cases(std::vector<Sequence> &out)
    {
        // Zero and flushed inputs never overflow, even with d < 0.
        for (int n = 0; n < 12; n++) {
            int q = range(10, 300);
            Sequence sequence = start("zero terms", q);
            uint32_t subnormal = binary32(bits(1), 0, bits(23) | 1);
            sequence.commands.push_back(p1(binary36(bits(1), 0, bits(27)), binary32(0, 254, bits(23))));
            sequence.commands.push_back(p1(binary36(0, 254, bits(27)), subnormal, true));
            Command both = p1(binary36(1, 200, bits(27)), 0x80000000);
            both.has_p2 = true;
            both.y = subnormal;
            sequence.commands.push_back(both);
            sequence.commands.push_back(term(q, range(0, 20)));
            sequence.commands.push_back(readout(n % 3 == 0 ? PLAIN : n % 3 == 1 ? HISTORY : LINE));
            out.push_back(sequence);
        }

        // A bank read, negated or cleared before its first term after a
        // clear reads 0, whatever an earlier batch left in it.
        for (int n = 0; n < 24; n++) {
            int q = range(150, 350);
            Family family = any_family();
            Sequence sequence = start("first access after clear", q);
            int first = range(0, 2);
            if (first == 0)
                sequence.commands.push_back(readout(readout_of(family)));
            else
                sequence.commands.push_back(op(first == 1 ? OP_NEGATE : OP_CLEAR));
            sequence.commands.push_back(term(q, range(0, 30)));
            sequence.commands.push_back(readout(readout_of(family)));
            out.push_back(sequence);
        }

        // The element update of the template: i(n) after G u, then the
        // second update of each rule, Ih(n+1), for several steps.
        for (int n = 0; n < 64; n++) {
            int rule = n % 4;   // L trap, L BE, C trap, C BE
            int q = range(180, 320);
            Sequence sequence = start("element update rule " + std::to_string(rule), q);
            uint64_t g = binary36(0, range(100, 150), bits(27));
            for (int step = range(2, 6); step > 0; step--) {
                uint32_t va = binary32(bits(1), range(100, 150), bits(23));
                uint32_t vb = binary32(bits(1), range(100, 150), bits(23));
                sequence.commands.push_back(p1(g, va));
                sequence.commands.push_back(p1(g, vb, true));
                sequence.commands.push_back(readout(CURRENT));
                if (rule == 0) {
                    sequence.commands.push_back(p1(g, va));
                    sequence.commands.push_back(p1(g, vb, true));
                } else if (rule >= 2) {
                    Command first = p1(g, va, true);
                    first.op = rule == 2 ? OP_NEGATE : OP_CLEAR;
                    sequence.commands.push_back(first);
                    sequence.commands.push_back(p1(g, vb));
                }
                sequence.commands.push_back(readout(HISTORY));
            }
            out.push_back(sequence);
        }

        // Long sums of one sign and of mixed signs
        for (int n = 0; n < 16; n++) {
            int q = range(200, 330);
            Family family = any_family();
            Sequence sequence = start("long sum", q);
            int center = range(0, 30);
            for (int k = 0; k < 70; k++) {
                Command command = chance(0.6) ? pair(q, shift_near(center, 6), shift_near(center, 6))
                                              : term(q, shift_near(center, 6));
                if (n % 2) {
                    command.coef &= ~(uint64_t(1) << 35);
                    command.x &= 0x7fffffff;
                    command.y &= 0x7fffffff;
                    command.negate1 = command.negate2 = false;
                }
                sequence.commands.push_back(command);
            }
            sequence.commands.push_back(readout(readout_of(family)));
            out.push_back(sequence);
        }
    }

    // ------------------------------------------------------------------------
    // Random sequences
    // ------------------------------------------------------------------------

    int random_frame()
    {
        int pick = range(0, 99);
        return pick < 70 ? range(130, 420) : pick < 85 ? range(20, 130) : pick < 95 ? range(420, 560)
                                                                               : range(0, 1023);
    }

    void random_cases(std::vector<Sequence> &out, int count)
    {
        for (int n = 0; n < count; n++) {
            int q = random_frame();
            Family family = chance(0.05) ? ANY : any_family();
            Sequence sequence = start("random " + std::to_string(n), q);
            int center = range(0, 40), spread = chance(0.3) ? range(0, 3) : range(4, 24);
            for (int group = range(1, 4); group > 0; group--) {
                for (int cycles = range(1, chance(0.15) ? 40 : 10); cycles > 0; cycles--) {
                    int pick = range(0, 99);
                    Command command = pick < 40 ? term(q, shift_near(center, spread))
                                    : pick < 94 ? pair(q, shift_near(center, spread), shift_near(center, spread))
                                                : Command();
                    if (pick >= 94 || chance(0.04))
                        command.op = chance(0.6) ? OP_NEGATE : OP_CLEAR;
                    sequence.commands.push_back(command);
                }
                if (family != ANY)
                    for (int k = chance(0.2) ? 2 : 1; k > 0; k--)
                        sequence.commands.push_back(readout(readout_of(family)));
            }
            out.push_back(sequence);
        }
    }

    std::mt19937 random;
};

// ============================================================================
// Bench
// ============================================================================

static const int WINDOW_WORDS = 127;    // word 127 stays idle
static const int DRAIN_CYCLES = 32;
static const int SOLO_SPACING = 20;
static const int NEVER = -1000;

static uint128 wide(const uint32_t *words, int bits)
{
    uint128 value = 0;
    for (int k = (bits + 31) / 32 - 1; k >= 0; k--)
        value = value << 32 | words[k];
    return value & ((uint128(1) << bits) - 1);
}

struct AddEvent {
    uint64_t cycle;
    int      target;
    unsigned present;
    uint64_t field[2];
    int128   term[2];
    int128   sum;
};

struct ResultEvent {
    uint64_t cycle;
    uint32_t value;
};

struct ResidualEvent {
    int     addr;
    int64_t data;
};

class Bench {
public:
    Bench()
    {
        context = std::make_unique<VerilatedContext>();
        top = std::make_unique<Vacc_top>(context.get(), "acc");
        top->issue_active = 1;
        drain();
        reset(true);
    }

    void tick()
    {
        top->clk = 0;
        top->eval();
        top->clk = 1;
        top->eval();
        cycle++;
        sample();
        top->prog_we = 0;
        top->coef_we = 0;
        top->inv_we = 0;
        top->frame_we = 0;
        top->clear = 0;
        top->rst = 0;
    }

    void drain()
    {
        top->fetch_cycle = WINDOW_WORDS;
        for (int k = 0; k < DRAIN_CYCLES; k++)
            tick();
    }

    // Clear or reset of the pair
    void reset(bool hard)
    {
        for (int k = 0; k < (hard ? 4 : 1); k++) {
            (hard ? top->rst : top->clear) = 1;
            tick();
        }
        for (int h = 0; h < 2; h++)
            adds[h].clear();
        results.clear();
        sums.clear();
        residuals.clear();
        sticky = false;
        sticky_log.clear();
        batch_start = cycle + 1;
    }

    void sample()
    {
        for (int h = 0; h < 2; h++) {
            if (!(top->add_valid >> h & 1))
                continue;
            AddEvent event;
            event.cycle   = cycle;
            event.target  = h ? top->add_target1 : top->add_target0;
            event.present = h ? top->add_present1 : top->add_present0;
            event.field[0] = h ? top->add_field10 : top->add_field00;
            event.field[1] = h ? top->add_field11 : top->add_field01;
            event.term[0] = sign_extend(wide(h ? top->add_term10.data() : top->add_term00.data(), 72), 72);
            event.term[1] = sign_extend(wide(h ? top->add_term11.data() : top->add_term01.data(), 72), 72);
            event.sum     = sign_extend(wide(h ? top->add_sum1.data() : top->add_sum0.data(), 70), 70);
            adds[h].push_back(event);
        }
        if (top->sum_valid)
            sums.push_back(sign_extend(wide(top->sum_value.data(), 71), 71));
        if (top->residual_write)
            residuals.push_back({ int(top->residual_addr), int64_t(sign_extend(top->residual_data, 48)) });
        if (top->res_valid)
            results.push_back({ cycle, top->res_data });

        sticky |= top->lane_overflow != 0 || top->res_overflow;
        sticky_log.push_back(sticky);
    }

    bool sticky_at(uint64_t when) const
    {
        if (when < batch_start)
            return false;
        uint64_t index = when - batch_start;
        return index < sticky_log.size() ? sticky_log[index] : sticky;
    }

    std::unique_ptr<VerilatedContext> context;
    std::unique_ptr<Vacc_top>         top;
    uint64_t                          cycle = 0, batch_start = 0;
    std::vector<AddEvent>             adds[2];
    std::vector<ResultEvent>          results;
    std::vector<int128>               sums;
    std::vector<ResidualEvent>        residuals;
    bool                              sticky = false;
    std::vector<bool>                 sticky_log;
};

// ============================================================================
// Program windows
// ============================================================================

// Bus indices 0-29 are Ih slots and 32-35 source channels.
static int bus_index(int slot) { return slot < 30 ? slot : slot + 2; }
static uint64_t field(uint64_t value, int low) { return value << low; }

// One pass of at most 127 program words per lane, with the operand tables
// that its words select. Both lanes fetch the same word, so a bus used by
// both lanes in one word carries one index.
struct Window {
    uint64_t              words[2][WINDOW_WORDS] = {};
    std::vector<uint64_t> coef[2];
    uint64_t              inverse[2][24] = {};
    bool                  inverse_used[2][24] = {};
    bool                  line_used[2] = {};
    uint32_t              line_in[2] = {};
    std::vector<uint32_t> v, bus;
    uint32_t              j[12] = {};
    bool                  j_used[12] = {};
    int                   j_word[WINDOW_WORDS], a_word[WINDOW_WORDS], b_word[WINDOW_WORDS];
    int                   last = -1;

    Window()
    {
        std::fill(j_word, j_word + WINDOW_WORDS, -1);
        std::fill(a_word, a_word + WINDOW_WORDS, -1);
        std::fill(b_word, b_word + WINDOW_WORDS, -1);
    }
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

// Places the operands of one cycle for lane h at word w, or leaves the
// window untouched and gives false.
static bool place_terms(Window &window, int h, int w, const Command &command, std::mt19937 &random,
                        uint64_t &bits)
{
    Window trial = window;
    bits = 0;

    if (command.has_p1) {
        int order[3] = { 1, 2, 3 };
        std::shuffle(order, order + 3, random);
        bool placed = false;
        for (int kind : order) {
            if (placed)
                break;
            if (kind == 2) {
                Window attempt = trial;
                int coef_slot = find_or_add(attempt.coef[h], command.coef, 31);
                int v_slot = find_or_add(attempt.v, command.x, 12);
                if (coef_slot >= 0 && v_slot >= 0) {
                    trial = attempt;
                    bits |= field(2, 34) | field(coef_slot, 28) | field(v_slot, 24);
                    placed = true;
                }
            } else if (kind == 1) {
                int first = random() % 24;
                for (int k = 0; k < 24 && !placed; k++) {
                    int slot = (first + k) % 24, vector = slot % 12;
                    if (trial.j_word[w] >= 0 && trial.j_word[w] != vector)
                        continue;
                    if (trial.inverse_used[h][slot] && trial.inverse[h][slot] != command.coef)
                        continue;
                    if (trial.j_used[vector] && trial.j[vector] != command.x)
                        continue;
                    trial.inverse_used[h][slot] = true;
                    trial.inverse[h][slot] = command.coef;
                    trial.j_used[vector] = true;
                    trial.j[vector] = command.x;
                    trial.j_word[w] = vector;
                    bits |= field(1, 34) | field(slot, 28) | field(vector, 24);
                    placed = true;
                }
            } else if (command.coef == ONE) {
                int slot = trial.a_word[w] >= 0 ? trial.a_word[w] : find_or_add(trial.bus, command.x, 34);
                if (slot >= 0 && trial.bus[slot] == command.x) {
                    trial.a_word[w] = slot;
                    bits |= field(3, 34) | field(bus_index(slot), 28);
                    placed = true;
                }
            }
        }
        if (!placed)
            return false;
        bits |= field(command.negate1, 23);
    }

    if (command.has_p2) {
        bool placed = false;
        if ((random() & 3) == 0 && (!trial.line_used[h] || trial.line_in[h] == command.y)) {
            trial.line_used[h] = true;
            trial.line_in[h] = command.y;
            bits |= field(2, 21);
            placed = true;
        }
        if (!placed) {
            int slot = trial.b_word[w] >= 0 ? trial.b_word[w] : find_or_add(trial.bus, command.y, 34);
            if (slot >= 0 && trial.bus[slot] == command.y) {
                trial.b_word[w] = slot;
                bits |= field(1, 21) | field(bus_index(slot), 15);
                placed = true;
            }
        }
        if (!placed && trial.line_used[h] && trial.line_in[h] == command.y) {
            bits |= field(2, 21);
            placed = true;
        }
        if (!placed)
            return false;
        bits |= field(command.negate2, 14);
    }

    window = trial;
    return true;
}

// The readout of the even lane takes the bank read port at r+2 and that of
// the odd lane at r+1, where a term issued at r-6 or r-7 reads the bank
// unless it follows a term into the same accumulator or clears it. Whether
// the accumulator was cleared before is not tracked here, so the test is
// the stricter one.
static bool touches(uint64_t word) { return (word >> 34 & 3) || (word >> 21 & 3) || (word & 3); }

static bool reads_bank(const Window &window, int h, int w)
{
    if (w < 0 || !touches(window.words[h][w]) || (window.words[h][w] & 3) == 2)
        return false;
    uint64_t before = w > 0 ? window.words[h][w - 1] : 0;
    return !(touches(before) && (before >> 10 & 15) == (window.words[h][w] >> 10 & 15));
}

// ============================================================================
// Batches
// ============================================================================

// A batch runs sequences side by side on distinct accumulators of both
// lanes, from one clear of the pair to the next.
struct Stream {
    size_t sequence;
    int    lane, acc;
    size_t next = 1;
    int    last_term = NEVER, last_readout = NEVER, last_command = NEVER;
    bool   last_clears = false;
    std::vector<size_t>   add_commands;
    std::vector<uint64_t> sample_cycle;     // per command, where ovf is read in a solo batch
};

struct Placement {
    size_t stream, command;
    int    word;
};

struct ReadoutRef {
    size_t stream, command;
};

// Schedule cases that the hazard rules make tight
struct Coverage {
    size_t read_at_term_plus_8 = 0, term_at_clear_plus_8 = 0, term_after_keep = 0;
    size_t back_to_back = 0, both_lanes = 0, readouts_adjacent = 0, readouts_same_lane = 0;
    size_t kinds[2][5] = {}, ops[3] = {};
};

class BatchRunner {
public:
    BatchRunner(Bench &bench, uint32_t seed) : bench(bench), random(seed) {}

    // A batch starts with a clear or reset of the pair. In an early batch
    // the frames and the first window are loaded before it, and the first
    // word issues on the cycle after it.
    void run(const std::vector<Sequence> &sequences, std::vector<Stream> &streams, bool solo, bool hard_reset,
             bool early)
    {
        this->sequences = &sequences;
        this->solo = solo;
        bench.drain();
        if (!early) {
            bench.reset(hard_reset);
            bench.tick();
        }

        // Frame table: the frame of every stream, a random frame elsewhere
        int frames[2][16];
        for (int h = 0; h < 2; h++)
            for (int a = 0; a < 16; a++)
                frames[h][a] = random() % 1024;
        for (Stream &stream : streams) {
            frames[stream.lane][stream.acc] = sequences[stream.sequence].frame;
            stream.sample_cycle.assign(sequences[stream.sequence].commands.size(), 0);
        }
        for (int h = 0; h < 2; h++) {
            for (int a = 0; a < 16; a++) {
                bench.top->frame_we = 1 << h;
                bench.top->frame_addr = a;
                bench.top->wr_data = uint64_t(frames[h][a]) | uint64_t(random() & 0x3ffffff) << 10;
                bench.tick();
            }
        }

        readouts.clear();
        placements.clear();
        bool first = true;
        while (true) {
            bool pending = false;
            for (Stream &stream : streams)
                pending |= stream.next < sequences[stream.sequence].commands.size();
            if (!pending)
                break;
            Window window;
            fill_window(window, streams);
            if (window.last < 0)
                fail("no line of the batch fits an empty window");
            load_window(window);
            if (early && first) {
                bench.reset(hard_reset);
                for (int k = 0; k < clear_gap; k++)
                    bench.tick();
            } else {
                bench.tick();
            }
            issue_window(window, streams);
            first = false;
        }
        bench.drain();
    }

    // Greedy issue, word by word, under the hazard rules of the tile.
    void fill_window(Window &window, std::vector<Stream> &streams)
    {
        const std::vector<Sequence> &list = *sequences;
        for (Stream &stream : streams) {
            stream.last_term = stream.last_readout = stream.last_command = NEVER;
            stream.last_clears = false;
        }
        int idle = 0, last_readout_word = NEVER, last_readout_lane = 0;
        int sticky_stream[2] = { -1, -1 };
        for (int w = 0; w < WINDOW_WORDS && idle < 24; w++) {
            bool placed = false;

            // At most one readout per word for the pair
            std::vector<size_t> ready;
            for (size_t s = 0; s < streams.size(); s++) {
                Stream &stream = streams[s];
                const std::vector<Command> &commands = list[stream.sequence].commands;
                if (stream.next >= commands.size() || commands[stream.next].type != READOUT)
                    continue;
                if (w < stream.last_term + 8 || w < stream.last_readout + 8)
                    continue;
                if (solo && w < stream.last_command + SOLO_SPACING)
                    continue;
                if (reads_bank(window, stream.lane, w - (stream.lane == 0 ? 6 : 7)))
                    continue;
                ready.push_back(s);
            }
            if (!ready.empty()) {
                size_t s = ready[random() % ready.size()];
                Stream &stream = streams[s];
                const Command &command = list[stream.sequence].commands[stream.next];
                int index = command.readout == PLAIN ? stream.acc
                          : command.readout == LINE ? int(random() % 16) : stream.acc - 4;
                window.words[stream.lane][w] |= field(command.readout, 7) | field(index, 3);
                readouts.push_back({ s, stream.next });
                placements.push_back({ s, stream.next, w });
                coverage.read_at_term_plus_8 += w == stream.last_term + 8;
                coverage.kinds[stream.lane][command.readout]++;
                if (last_readout_word == w - 1) {
                    coverage.readouts_adjacent++;
                    coverage.readouts_same_lane += last_readout_lane == stream.lane;
                }
                last_readout_word = w;
                last_readout_lane = stream.lane;
                stream.last_readout = stream.last_command = w;
                stream.last_clears = clears_bank(command.readout);
                stream.next++;
                placed = true;
            }

            // One term word per lane
            int lanes_with_terms = 0;
            for (int h = 0; h < 2; h++) {
                std::vector<size_t> candidates;
                for (size_t s = 0; s < streams.size(); s++) {
                    Stream &stream = streams[s];
                    const std::vector<Command> &commands = list[stream.sequence].commands;
                    if (stream.lane != h || stream.next >= commands.size() || commands[stream.next].type != CYCLE)
                        continue;
                    if (w <= stream.last_readout || (stream.last_clears && w < stream.last_readout + 8))
                        continue;
                    if (solo && w < stream.last_command + SOLO_SPACING)
                        continue;
                    candidates.push_back(s);
                }
                if (candidates.empty() || (random() % 10) == 0)
                    continue;
                std::shuffle(candidates.begin(), candidates.end(), random);
                auto keep = std::find(candidates.begin(), candidates.end(), size_t(sticky_stream[h]));
                if (keep != candidates.end() && (random() % 4) != 0)
                    std::iter_swap(candidates.begin(), keep);
                for (size_t s : candidates) {
                    Stream &stream = streams[s];
                    const Command &command = list[stream.sequence].commands[stream.next];
                    uint64_t bits;
                    if (!place_terms(window, h, w, command, random, bits))
                        continue;
                    window.words[h][w] |= bits | field(stream.acc, 10) | field(command.op, 0);
                    coverage.term_at_clear_plus_8 += stream.last_clears && w == stream.last_readout + 8;
                    coverage.term_after_keep += !stream.last_clears && w == stream.last_readout + 1;
                    coverage.back_to_back += w == stream.last_term + 1;
                    coverage.ops[command.op]++;
                    lanes_with_terms++;
                    stream.add_commands.push_back(stream.next);
                    placements.push_back({ s, stream.next, w });
                    stream.last_term = stream.last_command = w;
                    stream.next++;
                    sticky_stream[h] = int(s);
                    placed = true;
                    break;
                }
            }

            // An unused target field must not matter in a word without terms.
            for (int h = 0; h < 2; h++)
                if (!(window.words[h][w] >> 21 & 0x7fff) && !(window.words[h][w] & 3))
                    window.words[h][w] |= field(random() % 16, 10);

            coverage.both_lanes += lanes_with_terms == 2;
            if (placed)
                window.last = w;
            idle = placed ? 0 : idle + 1;
        }
    }

    void load_window(const Window &window)
    {
        Vacc_top *top = bench.top.get();

        // Memories and operands, while the idle word 127 is fetched
        for (int h = 0; h < 2; h++) {
            for (int w = 0; w < WINDOW_WORDS; w++) {
                uint64_t word = w <= window.last ? window.words[h][w] : 0;
                if (loaded_valid[h][w] && loaded[h][w] == word)
                    continue;
                top->prog_we = 1 << h;
                top->prog_addr = w;
                top->wr_data = word;
                loaded[h][w] = word;
                loaded_valid[h][w] = true;
                bench.tick();
            }
            if (!loaded_valid[h][WINDOW_WORDS]) {
                top->prog_we = 1 << h;
                top->prog_addr = WINDOW_WORDS;
                top->wr_data = 0;
                loaded_valid[h][WINDOW_WORDS] = true;
                bench.tick();
            }
            std::vector<uint64_t> table = window.coef[h];
            table.resize(31, 0);
            table.push_back(ONE);
            for (size_t k = 0; k < table.size(); k++) {
                if (k < window.coef[h].size() || k == 31) {
                    top->coef_we = 1 << h;
                    top->coef_addr = k;
                    top->wr_data = table[k];
                    bench.tick();
                }
            }
            for (int k = 0; k < 24; k++) {
                if (!window.inverse_used[h][k])
                    continue;
                top->inv_we = 1 << h;
                top->inv_addr = k;
                top->wr_data = window.inverse[h][k];
                bench.tick();
            }
        }
        for (int k = 0; k < 12; k++) {
            top->v_value[k] = k < int(window.v.size()) ? window.v[k] : random();
            top->j_values[k] = window.j_used[k] ? window.j[k] : random();
        }
        for (int k = 0; k < 36; k++)
            top->bus_values[k] = random();
        for (size_t slot = 0; slot < window.bus.size(); slot++)
            top->bus_values[bus_index(int(slot))] = window.bus[slot];
        uint64_t line_in[2];
        for (int h = 0; h < 2; h++)
            line_in[h] = window.line_used[h] ? window.line_in[h] : uint32_t(random());
        top->line_in = line_in[1] << 32 | line_in[0];
    }

    // The ovf of a line in a solo batch is read just before the next line
    // can act, which is SOLO_SPACING words after its own.
    void issue_window(const Window &window, std::vector<Stream> &streams)
    {
        Vacc_top *top = bench.top.get();
        uint64_t window_start = bench.cycle;
        for (const Placement &placement : placements)
            streams[placement.stream].sample_cycle[placement.command] =
                window_start + uint64_t(placement.word) + SOLO_SPACING;
        placements.clear();
        for (int w = 0; w <= window.last; w++) {
            top->fetch_cycle = w;
            bench.tick();
        }
        top->fetch_cycle = WINDOW_WORDS;
        for (int k = 0; k < DRAIN_CYCLES; k++)
            bench.tick();
    }

    Bench                         &bench;
    std::mt19937                   random;
    const std::vector<Sequence>   *sequences = nullptr;
    bool                           solo = false;
    int                            clear_gap = 0;
    std::vector<ReadoutRef>        readouts;
    std::vector<Placement>         placements;
    Coverage                       coverage;
    uint64_t                       loaded[2][WINDOW_WORDS + 1] = {};
    bool                           loaded_valid[2][WINDOW_WORDS + 1] = {};
};

// ============================================================================
// Output lines in the format of qemt_acc
// ============================================================================

// Lines from the taps
static void format_lines(const std::vector<Sequence> &sequences, std::vector<Stream> &streams,
                         const BatchRunner &runner, const Bench &bench, bool solo,
                         std::vector<std::vector<std::string>> &lines)
{
    lines.assign(streams.size(), {});
    for (size_t s = 0; s < streams.size(); s++)
        lines[s].assign(sequences[streams[s].sequence].commands.size(), "clear");

    // Adds, per lane and target in issue order
    std::map<std::pair<int, int>, size_t> stream_of;
    for (size_t s = 0; s < streams.size(); s++)
        stream_of[{ streams[s].lane, streams[s].acc }] = s;
    std::vector<size_t> taken(streams.size(), 0);
    for (int h = 0; h < 2; h++) {
        for (const AddEvent &event : bench.adds[h]) {
            auto found = stream_of.find({ h, event.target });
            if (found == stream_of.end())
                fail("lane " + std::to_string(h) + " added into accumulator " + std::to_string(event.target) +
                     ", which no line targets");
            Stream &stream = streams[found->second];
            const Sequence &sequence = sequences[stream.sequence];
            size_t &k = taken[found->second];
            if (k >= stream.add_commands.size())
                fail(sequence.name + ": lane " + std::to_string(h) + " accumulator " + std::to_string(stream.acc) +
                     " took more adds than were issued");
            size_t index = stream.add_commands[k++];
            const Command &command = sequence.commands[index];
            if ((event.present & 1) != command.has_p1 || (event.present >> 1 & 1) != command.has_p2)
                fail(sequence.name + ": an add carried other terms than its line");

            std::string text;
            for (int t = 0; t < 2; t++) {
                if (!(event.present >> t & 1))
                    continue;
                text += std::string(t ? "p2" : "p1") + " F=" + hex(event.field[t], 9) +
                        " T=" + signed_hex(event.term[t], 72, 18) + " ";
            }
            if (text.empty())
                text = "op ";
            bool overflow = solo ? bench.sticky_at(stream.sample_cycle[index]) : bench.sticky_at(event.cycle);
            lines[found->second][index] = text + "A=" + signed_hex(event.sum, 72, 18) +
                                          " ovf=" + std::to_string(overflow);
        }
    }
    for (size_t s = 0; s < streams.size(); s++)
        if (taken[s] != streams[s].add_commands.size())
            fail(sequences[streams[s].sequence].name + ": " + std::to_string(streams[s].add_commands.size() - taken[s]) +
                 " issued adds never reached the accumulator");

    // Readouts in issue order, residual writes in the order of the readouts
    // that keep one
    if (bench.results.size() != runner.readouts.size())
        fail(std::to_string(runner.readouts.size()) + " readouts issued, " + std::to_string(bench.results.size()) +
             " results");
    if (bench.sums.size() != runner.readouts.size())
        fail(std::to_string(runner.readouts.size()) + " readouts issued, " + std::to_string(bench.sums.size()) +
             " rounded sums");
    std::map<int, int64_t> stored;
    size_t next_residual = 0;
    for (size_t r = 0; r < runner.readouts.size(); r++) {
        const ReadoutRef &ref = runner.readouts[r];
        Stream &stream = streams[ref.stream];
        const Sequence &sequence = sequences[stream.sequence];
        const Command &command = sequence.commands[ref.command];
        int addr = stream.lane * 16 + stream.acc;
        if (keeps_residual(command.readout)) {
            if (next_residual >= bench.residuals.size())
                fail(sequence.name + ": a readout that keeps a residual stored none (result in cycle " +
                     std::to_string(bench.results[r].cycle - bench.batch_start) + " after the clear)");
            const ResidualEvent &event = bench.residuals[next_residual++];
            if (event.addr != addr)
                fail(sequence.name + ": residual of lane " + std::to_string(stream.lane) + " accumulator " +
                     std::to_string(stream.acc) + " written to entry " + std::to_string(event.addr));
            stored[addr] = event.data;
        }
        const ResultEvent &result = bench.results[r];
        bool overflow = solo ? bench.sticky_at(stream.sample_cycle[ref.command]) : bench.sticky_at(result.cycle);
        lines[ref.stream][ref.command] = "readout value=" + hex(result.value, 8) +
                                         " V=" + signed_hex(bench.sums[r], 72, 18) +
                                         " R=" + signed_hex(stored[addr], 48, 12) +
                                         " ovf=" + std::to_string(overflow);
    }
    if (next_residual != bench.residuals.size())
        fail("a readout without a residual wrote one");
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
        "              [--random N] [--seed N] [--write-terms FILE] [--clear-gap CYCLES]\n");
    exit(2);
}

static std::vector<std::string> run_model(const std::string &command)
{
    std::vector<std::string> lines;
    FILE *pipe = popen(command.c_str(), "r");
    if (!pipe)
        fail("cannot run " + command);
    char buffer[4096];
    while (fgets(buffer, sizeof buffer, pipe)) {
        std::string line = buffer;
        while (!line.empty() && (line.back() == '\n' || line.back() == '\r'))
            line.pop_back();
        if (split(line).empty() || line[0] == '#')
            continue;
        lines.push_back(line);
    }
    int status = pclose(pipe);
    if (status != 0)
        fail("'" + command + "' failed with status " + std::to_string(status));
    return lines;
}

// The taps show F, T and A of a cycle but not the shift d, so d is taken
// out of the model line before the comparison.
static std::string comparable(const std::string &line)
{
    std::string out;
    for (const std::string &item : split(line)) {
        if (item.rfind("d=", 0) == 0)
            continue;
        out += (out.empty() ? "" : " ") + item;
    }
    return out;
}

int main(int argc, char **argv)
{
    std::vector<std::string> term_files;
    std::string model, terms_path = "acc_terms.txt", model_output;
    int random_count = 0, clear_gap = 0;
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
        else if (key == "--clear-gap")    clear_gap = std::stoi(value());
        else usage();
    }
    if (model.empty() == model_output.empty())
        usage();

    // Cases
    std::vector<Sequence> sequences;
    for (const std::string &path : term_files) {
        std::vector<Sequence> read = read_terms(path);
        sequences.insert(sequences.end(), read.begin(), read.end());
    }
    size_t from_files = sequences.size();
    int operand_down = 0, operand_up = 0, readout_down = 0, readout_up = 0;
    if (random_count > 0) {
        Generator generator(seed);
        generator.shift_cases(sequences);
        generator.operand_tie_cases(sequences, operand_down, operand_up);
        generator.readout_tie_cases(sequences, readout_down, readout_up);
        generator.wrap_cases(sequences);
        generator.special_cases(sequences);
        generator.random_cases(sequences, random_count);
    }
    if (sequences.empty())
        fail("no sequences to run");

    // The model reads the same lines.
    {
        std::ofstream out(terms_path);
        if (!out)
            fail("cannot write " + terms_path);
        out << "# generated by acc_tb\n";
        for (const Sequence &sequence : sequences) {
            bool framed = false;
            for (const Command &command : sequence.commands) {
                if (command.type != CLEAR && !framed) {
                    out << "frame " << sequence.frame << "\n";
                    framed = true;
                }
                out << command_text(command) << "\n";
            }
        }
    }
    std::vector<std::string> expected =
        run_model(model_output.empty() ? model + " " + terms_path : "cat " + model_output);

    std::vector<size_t> first_line(sequences.size() + 1, 0);
    for (size_t s = 0; s < sequences.size(); s++)
        first_line[s + 1] = first_line[s] + sequences[s].commands.size();
    if (expected.size() != first_line.back())
        fail("the model gave " + std::to_string(expected.size()) + " lines for " +
             std::to_string(first_line.back()) + " input lines");

    // Shifts, saturation, flush and wrap as the model saw them
    std::set<int> shifts[2];
    size_t saturated = 0, flushed = 0, wraps = 0;
    bool overflow_before = false;
    for (const std::string &line : expected) {
        std::vector<std::string> items = split(lower(line));
        bool negative_shift = false, overflow = false, value_zero = false, v_zero = true, saturate = false;
        int port = -1;
        for (const std::string &item : items) {
            if (item == "p1" || item == "p2")
                port = item[1] - '1';
            else if (item.rfind("d=", 0) == 0 && port >= 0) {
                int d = atoi(item.c_str() + 2);
                shifts[port].insert(d);
                negative_shift |= d < 0;
            } else if (item == "ovf=1")
                overflow = true;
            else if (item == "value=00000000" || item == "value=80000000")
                value_zero = true;
            else if (item == "value=7f7fffff" || item == "value=ff7fffff")
                saturate = true;
            else if (item.rfind("v=", 0) == 0)
                v_zero = item.find_first_not_of('0', 2) == std::string::npos;
        }
        if (items.empty() || items[0] == "clear") {
            overflow_before = false;
            continue;
        }
        if (items[0] == "readout") {
            flushed += value_zero && !v_zero;
            saturated += saturate && overflow && !overflow_before;
        } else {
            wraps += overflow && !overflow_before && !negative_shift;
        }
        overflow_before = overflow;
    }

    // Sequences that set the overflow bit run alone, so that the bit can
    // be told apart line by line.
    std::vector<bool> overflows(sequences.size(), false);
    for (size_t s = 0; s < sequences.size(); s++)
        for (size_t k = first_line[s]; k < first_line[s + 1]; k++)
            overflows[s] = overflows[s] || expected[k].find("ovf=1") != std::string::npos;

    // RTL
    Bench bench;
    coverage_context = bench.context.get();
    atexit(write_coverage);
    BatchRunner runner(bench, seed);
    runner.clear_gap = clear_gap;
    std::mt19937 random(seed ^ 0x5eed);

    size_t compared = 0, batches = 0, solo_batches = 0, mismatches = 0, expectations = 0;
    size_t cycles = 0, readouts = 0, lane_counts[2] = {};
    std::string first_failure;
    size_t next = 0;
    while (next < sequences.size()) {
        // Accumulators free in this batch, per lane
        std::vector<Stream> streams;
        std::set<std::pair<int, int>> used;
        bool solo = overflows[next];
        size_t limit = solo ? 1 : 1 + random() % 20;
        while (next < sequences.size() && streams.size() < limit && overflows[next] == solo) {
            const Sequence &sequence = sequences[next];
            Family family = family_of(sequence, sequence.name);
            std::vector<std::pair<int, int>> options;
            for (int h = 0; h < 2; h++) {
                std::vector<int> banks;
                switch (family) {
                case PLAIN_BANKS: banks = { 0, 1, 2, 3 }; break;
                case SLOT_BANKS:  banks = { 4, 5, 6, 7, 8 }; break;
                case LINE_BANK:   banks = { 14 }; break;
                default:          banks = { 0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 14, 15 }; break;
                }
                for (int a : banks)
                    if (!used.count({ h, a }))
                        options.push_back({ h, a });
            }
            if (options.empty())
                break;
            std::pair<int, int> choice = options[random() % options.size()];
            used.insert(choice);
            Stream stream;
            stream.sequence = next;
            stream.next = sequence.commands[0].type == CLEAR ? 1 : 0;
            stream.lane = choice.first;
            stream.acc = choice.second;
            streams.push_back(stream);
            lane_counts[stream.lane]++;
            next++;
            if (solo)
                break;
        }

        runner.run(sequences, streams, solo, batches % 16 == 7, batches % 4 == 1);
        batches++;
        solo_batches += solo;
        std::vector<std::vector<std::string>> lines;
        format_lines(sequences, streams, runner, bench, solo, lines);

        for (size_t s = 0; s < streams.size(); s++) {
            const Sequence &sequence = sequences[streams[s].sequence];
            size_t base = first_line[streams[s].sequence];
            for (size_t k = 0; k < lines[s].size(); k++, compared++) {
                const Command &command = sequence.commands[k];
                (command.type == READOUT ? readouts : cycles) += command.type != CLEAR;
                if (lower(lines[s][k]) == lower(comparable(expected[base + k])))
                    continue;
                mismatches++;
                std::string message = "model output line " + std::to_string(base + k + 1) + " differs:\n  rtl   " +
                                      lines[s][k] + "\n  model " + expected[base + k];
                if (first_failure.empty())
                    first_failure = message;
                if (mismatches <= 5) {
                    fprintf(stderr, "sequence %zu (%s), frame %d, lane %d, accumulator %d, %s batch of %zu:\n",
                            streams[s].sequence, sequence.name.c_str(), sequence.frame, streams[s].lane,
                            streams[s].acc, solo ? "solo" : "shared", streams.size());
                    for (size_t c = 0; c < sequence.commands.size(); c++)
                        fprintf(stderr, "  %-60s %s%s\n", command_text(sequence.commands[c]).c_str(),
                                lines[s][c].c_str(), c == k ? "   <-- first difference" : "");
                    fprintf(stderr, "%s\n", message.c_str());
                }
                break;
            }

            // Values written next to a line in a case file
            for (const Expectation &expectation : sequence.expect) {
                const std::string target = " " + lower(lines[s][expectation.command]) + " ";
                for (const std::string &item : split(expectation.items)) {
                    expectations++;
                    if (target.find(" " + lower(item) + " ") == std::string::npos)
                        fail(sequence.name + ": expected " + item + " in '" + lines[s][expectation.command] + "'");
                }
            }
        }
    }
    if (mismatches)
        fail(std::to_string(mismatches) + " sequences differ from the model, first: " + first_failure);

    // The generated cases must reach every case they are written for.
    const Coverage &coverage = runner.coverage;
    if (random_count > 0) {
        std::vector<std::string> missing;
        for (int port = 0; port < 2; port++)
            for (int d = -1; d <= 38; d++)
                if (!shifts[port].count(d))
                    missing.push_back("p" + std::to_string(port + 1) + " d=" + std::to_string(d));
        for (int h = 0; h < 2; h++)
            for (int kind = PLAIN; kind <= LINE; kind++)
                if (!coverage.kinds[h][kind])
                    missing.push_back("lane " + std::to_string(h) + " readout kind " + std::to_string(kind));
        std::pair<size_t, const char *> counts[] = {
            { coverage.read_at_term_plus_8, "readout 8 cycles after a term" },
            { coverage.term_at_clear_plus_8, "term 8 cycles after a clearing readout" },
            { coverage.term_after_keep, "term right after a readout that keeps the bank" },
            { coverage.back_to_back, "terms in consecutive cycles into one bank" },
            { coverage.both_lanes, "terms of both lanes in one cycle" },
            { coverage.readouts_adjacent, "readouts in consecutive cycles" },
            { coverage.readouts_same_lane, "readouts of one lane in consecutive cycles" },
            { coverage.ops[OP_NEGATE], "op negate" }, { coverage.ops[OP_CLEAR], "op clear" },
            { saturated, "readout saturation" }, { flushed, "readout flush" }, { wraps, "accumulator wrap" },
        };
        for (auto &count : counts)
            if (!count.first)
                missing.push_back(count.second);
        if (!missing.empty()) {
            std::string text;
            for (const std::string &item : missing)
                text += "\n  " + item;
            fail("generated cases never reached:" + text);
        }
    }

    write_coverage();
    coverage_context = nullptr;
    printf("acc: %zu sequences (%zu from files) in %zu batches (%zu solo), lane 0 %zu, lane 1 %zu\n",
           sequences.size(), from_files, batches, solo_batches, lane_counts[0], lane_counts[1]);
    printf("acc: %zu add cycles, %zu readouts, %llu pair cycles\n", cycles, readouts,
           (unsigned long long)bench.cycle);
    printf("acc: operand ties %d down %d up, readout ties %d down %d up, %zu documented values held\n",
           operand_down, operand_up, readout_down, readout_up, expectations);
    printf("acc: boundaries: readout at term+8 %zu, term at clearing readout+8 %zu, term after a kept readout %zu\n",
           coverage.read_at_term_plus_8, coverage.term_at_clear_plus_8, coverage.term_after_keep);
    printf("acc: back to back %zu, both lanes %zu, adjacent readouts %zu (%zu one lane), negate %zu, clear %zu\n",
           coverage.back_to_back, coverage.both_lanes, coverage.readouts_adjacent, coverage.readouts_same_lane,
           coverage.ops[OP_NEGATE], coverage.ops[OP_CLEAR]);
    printf("acc: shifts %zu and %zu distinct, %zu saturated, %zu flushed, %zu wraps\n", shifts[0].size(),
           shifts[1].size(), saturated, flushed, wraps);
    printf("acc: %zu model lines matched (d not observed)\nPASS\n", compared);
    return 0;
}
