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

// Two's complement in 68 bits, 17 hex digits
std::string signed_hex(int128 value)
{
    uint128 bits = static_cast<uint128>(value) & ((uint128(1) << 68) - 1);
    return hex(static_cast<uint64_t>(bits >> 64), 1) + hex(static_cast<uint64_t>(bits), 16);
}

bool parse_hex(const std::string &text, size_t most, uint64_t &value)
{
    if (text.empty() || text.size() > most ||
        text.find_first_not_of("0123456789abcdefABCDEF") != std::string::npos)
        return false;
    value = std::stoull(text, nullptr, 16);
    return true;
}

std::string describe(const char *port, const Extended &value, const Term &term)
{
    return std::string(port) + " s=" + std::to_string(value.sign) + " e=" + hex(value.exponent, 2) +
           " m=" + hex(value.significand, 7) + " k=" + std::to_string(term.block) +
           " T=" + signed_hex(term.value);
}

class Session {
public:
    // Returns an error message, or "" when the line was taken.
    std::string line(const std::vector<std::string> &fields)
    {
        const std::string &command = fields[0];
        if (command == "clear" && fields.size() == 1) {
            *this = Session{};
            return "";
        }
        if (command == "readout")
            return readout(fields);
        if (command == "p1" || command == "p2")
            return add(fields);
        return "unknown line";
    }

private:
    std::string add(const std::vector<std::string> &fields)
    {
        Term        terms[2];
        int         count = 0;
        std::string text;
        size_t      field = 0;

        // Port 1
        if (fields[field] == "p1") {
            uint64_t coefficient, operand;
            if (fields.size() < field + 3 || !parse_hex(fields[field + 1], 9, coefficient) ||
                coefficient >> 36 || !parse_hex(fields[field + 2], 8, operand))
                return "expected 'p1 COEF36 X32 [neg]'";
            field += 3;
            Extended value = product(coefficient, static_cast<uint32_t>(operand), overflow_);
            if (field < fields.size() && fields[field] == "neg") {
                value = negated(value);
                field++;
            }
            terms[count] = align(value);
            text += describe("p1", value, terms[count]) + " ";
            count++;
        }

        // Port 2
        if (field < fields.size() && fields[field] == "p2") {
            uint64_t operand;
            if (fields.size() < field + 2 || !parse_hex(fields[field + 1], 8, operand))
                return "expected 'p2 X32 [neg]'";
            field += 2;
            Extended value = pass_value(static_cast<uint32_t>(operand));
            if (field < fields.size() && fields[field] == "neg") {
                value = negated(value);
                field++;
            }
            terms[count] = align(value);
            text += describe("p2", value, terms[count]) + " ";
            count++;
        }
        if (field != fields.size())
            return "unexpected '" + fields[field] + "'";

        accumulate(bank_, terms, count);
        std::printf("%sX=%d A=%s ovf=%d\n", text.c_str(), bank_.block, signed_hex(bank_.value).c_str(),
                    overflow_);
        return "";
    }

    std::string readout(const std::vector<std::string> &fields)
    {
        std::string kind = fields.size() > 1 ? fields[1] : "plain";
        Part        parts[3];
        int         count = 0;
        uint64_t    value = 0;

        // Bank part and term part of each kind
        if (kind == "plain" && fields.size() <= 2) {
            if (bank_.touched)
                parts[count++] = bank_part(bank_, false, false);
        } else if (kind == "current" && fields.size() == 4 && parse_hex(fields[3], 8, value)) {
            const std::string &factor = fields[2];
            bool half     = factor == "1/2" || factor == "-1/2";
            bool negative = factor[0] == '-';
            if (factor != "1" && factor != "-1" && !half)
                return "copy factor must be 1, -1, 1/2 or -1/2";
            if (bank_.touched)
                parts[count++] = bank_part(bank_, half, negative);
            parts[count++] = term_part(pass_value(static_cast<uint32_t>(value)));
        } else if (kind == "history" && fields.size() == 4 && parse_hex(fields[3], 8, value)) {
            const std::string &sign = fields[2];
            if (sign != "0" && sign != "1" && sign != "-1")
                return "history sign must be 0, 1 or -1";
            if (bank_.touched)
                parts[count++] = bank_part(bank_, false, false);
            Extended history = pass_value(static_cast<uint32_t>(value));
            if (sign != "0")
                parts[count++] = term_part(sign == "-1" ? negated(history) : history);
        } else if (kind == "line" && fields.size() == 3 && parse_hex(fields[2], 8, value)) {
            if (bank_.touched)
                parts[count++] = bank_part(bank_, false, false);
            parts[count++] = term_part(negated(pass_value(static_cast<uint32_t>(value))));
        } else {
            return "expected 'readout [plain]', 'readout current C IH', 'readout history S IH' "
                   "or 'readout line IHL'";
        }

        // Remainder
        bool keeps = kind != "current";
        if (keeps) {
            bank_.touched = false;
            if (has_remainder_)
                parts[count++] = term_part(remainder_);
        }

        Readout out = merge_and_round(parts, count);
        overflow_ |= out.overflow;
        std::string stored = "-";
        if (keeps) {
            has_remainder_ = out.has_remainder;
            remainder_     = out.remainder;
            stored = has_remainder_ ? std::to_string(remainder_.sign) + "," + hex(remainder_.exponent, 2) +
                                          "," + hex(remainder_.significand, 7)
                                    : "none";
        }
        std::printf("readout value=%s Xm=%d M=%s rem=%s ovf=%d\n", hex(out.result, 8).c_str(),
                    out.merged_block, signed_hex(out.merged).c_str(), stored.c_str(), overflow_);
        return "";
    }

    Accumulator bank_;
    bool        has_remainder_ = false;
    Extended    remainder_{0, 0, 0};
    bool        overflow_ = false;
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
        std::istringstream       stream(text);
        std::vector<std::string> fields;
        std::string              field;
        while (stream >> field)
            fields.push_back(field);
        if (fields.empty() || fields[0][0] == '#')
            continue;

        std::string error = session.line(fields);
        if (!error.empty()) {
            std::fprintf(stderr, "qemt_acc: %s:%d: %s\n", name.c_str(), line, error.c_str());
            return 1;
        }
    }
    return 0;
}
