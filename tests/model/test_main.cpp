// ============================================================================
// test_main.cpp  Unit test runner of the bit-exact model
// ============================================================================

#include <cstdio>
#include <cstring>

#include "harness.h"

namespace test {

std::vector<Case> &registry()
{
    static std::vector<Case> cases;
    return cases;
}

std::vector<std::string> &failures()
{
    static std::vector<std::string> list;
    return list;
}

std::string describe(qemt::int128 value)
{
    bool    negative  = value < 0;
    qemt::uint128 magnitude = negative ? -static_cast<qemt::uint128>(value) : value;
    std::string digits;
    do {
        digits.insert(digits.begin(), char('0' + int(magnitude % 10)));
        magnitude /= 10;
    } while (magnitude);
    return (negative ? "-" : "") + digits;
}

std::string describe(const std::string &value)
{
    return "'" + value + "'";
}

std::string describe(const char *value)
{
    return describe(std::string(value));
}

std::string describe(double value)
{
    char text[40];
    std::snprintf(text, sizeof text, "%.17g", value);
    return text;
}

std::string describe(bool value)
{
    return value ? "true" : "false";
}

void expect_contains(const std::string &text, const std::string &part, const std::string &what)
{
    if (text.find(part) != std::string::npos)
        return;
    failures().push_back(what + ": " + describe(text) + " does not contain " + describe(part));
}

}

int main(int argc, char **argv)
{
    int passed = 0;
    int failed = 0;

    for (const test::Case &entry : test::registry()) {
        if (argc > 1 && std::strcmp(argv[1], entry.name) != 0)
            continue;

        test::failures().clear();
        try {
            entry.body();
        } catch (const std::exception &error) {
            test::failures().push_back(std::string("unexpected exception: ") + error.what());
        }

        if (test::failures().empty()) {
            std::printf("PASS %s\n", entry.name);
            passed++;
        } else {
            std::printf("FAIL %s\n", entry.name);
            for (const std::string &failure : test::failures())
                std::printf("     %s\n", failure.c_str());
            failed++;
        }
    }

    std::printf("%d passed, %d failed\n", passed, failed);
    return failed || passed == 0 ? 1 : 0;
}
