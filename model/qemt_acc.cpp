// ============================================================================
// qemt_acc.cpp  One accumulator driven from a term list
// ============================================================================

#include <cstdio>
#include <fstream>
#include <iostream>
#include <sstream>
#include <string>
#include <vector>

#include "arith.h"

using namespace qemt;

namespace {

std::string hex(uint64_t value, int digits)
{
    char text[24];
    std::snprintf(text, sizeof text, "%0*llx", digits, static_cast<unsigned long long>(value));
    return text;
}

// Two's complement in 4 x digits bits
std::string signed_hex(int128 value, int digits)
{
    uint128 bits = static_cast<uint128>(value);
    if (digits < 32)
        bits &= (uint128(1) << (4 * digits)) - 1;
    if (digits <= 16)
        return hex(static_cast<uint64_t>(bits), digits);
    return hex(static_cast<uint64_t>(bits >> 64), digits - 16) + hex(static_cast<uint64_t>(bits), 16);
}

bool parse_hex(const std::string &text, size_t most, uint64_t &value)
{
    if (text.empty() || text.size() > most ||
        text.find_first_not_of("0123456789abcdefABCDEF") != std::string::npos)
        return false;
    value = std::stoull(text, nullptr, 16);
    return true;
}

class Session {
public:
    // Returns an error message, or "" when the line was taken.
    std::string line(const std::vector<std::string> &fields)
    {
        const std::string &command = fields[0];
        if (command == "frame")
            return set_frame(fields);
        if (command == "clear" && fields.size() == 1) {
            accumulator_ = 0;
            residual_    = 0;
            overflow_    = false;
            std::printf("clear\n");
            return "";
        }
        if (command == "readout")
            return readout(fields);
        if (command == "p1" || command == "p2" || command == "op")
            return cycle(fields);
        return "unknown line";
    }

private:
    std::string set_frame(const std::vector<std::string> &fields)
    {
        if (fields.size() != 2 || fields[1].size() > 4 ||
            fields[1].find_first_not_of("0123456789") != std::string::npos ||
            std::stoul(fields[1]) >= FRAME_LIMIT)
            return "expected 'frame Q' with Q from 0 to 1023";
        frame_ = std::stoul(fields[1]);
        return "";
    }

    std::string cycle(const std::vector<std::string> &fields)
    {
        int128      terms[2];
        int         count = 0;
        unsigned    op    = OP_NONE;
        std::string text;
        size_t      field = 0;

        auto negate = [&]() {
            if (field < fields.size() && fields[field] == "neg") {
                field++;
                return true;
            }
            return false;
        };
        auto describe = [&](const char *port, const Term &term) {
            text += std::string(port) + " d=" + std::to_string(term.shift) + " F=" + hex(term.field, 9) +
                    " T=" + signed_hex(term.value, 18) + " ";
            overflow_ |= term.overflow;
            terms[count++] = term.value;
        };

        // Port 1
        if (fields[field] == "p1") {
            uint64_t coefficient, operand;
            if (fields.size() < field + 3 || !parse_hex(fields[field + 1], 9, coefficient) ||
                !parse_hex(fields[field + 2], 8, operand))
                return "expected 'p1 COEF X [neg]'";
            field += 3;
            describe("p1", make_term(coefficient, static_cast<uint32_t>(operand), frame_, negate()));
        }

        // Port 2
        if (field < fields.size() && fields[field] == "p2") {
            uint64_t operand;
            if (fields.size() < field + 2 || !parse_hex(fields[field + 1], 8, operand))
                return "expected 'p2 Y [neg]'";
            field += 2;
            describe("p2", pass_term(static_cast<uint32_t>(operand), frame_, negate()));
        }

        // Accumulator operation
        if (field < fields.size() && fields[field] == "op") {
            if (field + 2 != fields.size() || (fields[field + 1] != "negate" && fields[field + 1] != "clear"))
                return "expected 'op negate' or 'op clear' at the end of the line";
            op = fields[field + 1] == "negate" ? OP_NEGATE : OP_CLEAR;
            field += 2;
            if (count == 0)
                text = "op ";
        }
        if (field != fields.size())
            return "unexpected '" + fields[field] + "'";

        overflow_ |= accumulate(accumulator_, op, terms, count);
        std::printf("%sA=%s ovf=%d\n", text.c_str(), signed_hex(accumulator_, 18).c_str(), overflow_);
        return "";
    }

    std::string readout(const std::vector<std::string> &fields)
    {
        std::string kind = fields.size() > 1 ? fields[1] : "plain";
        if (fields.size() > 2 ||
            (kind != "plain" && kind != "line" && kind != "current" && kind != "history"))
            return "expected 'readout [plain|line|current|history]'";

        // Plain and line clear the bank, current keeps no residual
        bool    keeps = kind != "current";
        Readout out   = read_out(accumulator_, keeps ? residual_ : 0, frame_);
        overflow_ |= out.overflow;
        if (keeps)
            residual_ = out.residual;
        if (kind == "plain" || kind == "line")
            accumulator_ = 0;

        std::printf("readout value=%s V=%s R=%s ovf=%d\n", hex(out.result, 8).c_str(),
                    signed_hex(out.sum, 18).c_str(), signed_hex(residual_, 12).c_str(), overflow_);
        return "";
    }

    unsigned frame_       = 256;
    int128   accumulator_ = 0;
    int64_t  residual_    = 0;
    bool     overflow_    = false;
};

}

int main(int argc, char **argv)
{
    if (argc > 2) {
        std::fputs("usage: qemt_acc [TERMS]\n", stderr);
        return 2;
    }
    std::ifstream file;
    std::istream *input = &std::cin;
    std::string   name  = "stdin";
    if (argc == 2) {
        file.open(argv[1]);
        name = argv[1];
        if (!file) {
            std::fprintf(stderr, "qemt_acc: cannot open %s\n", argv[1]);
            return 1;
        }
        input = &file;
    }

    Session     session;
    std::string text;
    int         line = 0;
    while (std::getline(*input, text)) {
        line++;
        std::istringstream       stream(text.substr(0, text.find('#')));
        std::vector<std::string> fields;
        std::string              field;
        while (stream >> field)
            fields.push_back(field);
        if (fields.empty())
            continue;

        std::string error = session.line(fields);
        if (!error.empty()) {
            std::fprintf(stderr, "qemt_acc: %s:%d: %s\n", name.c_str(), line, error.c_str());
            return 1;
        }
    }
    return 0;
}
