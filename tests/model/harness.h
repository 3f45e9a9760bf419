// ============================================================================
// harness.h  Minimal unit test registry and checks
// ============================================================================

#pragma once

#include <cstdint>
#include <sstream>
#include <string>
#include <vector>

#include "arith.h"

namespace test {

struct Case {
    const char *name;
    void (*body)();
};

std::vector<Case>        &registry();
std::vector<std::string> &failures();

struct Registrar {
    Registrar(const char *name, void (*body)()) { registry().push_back({name, body}); }
};

#define TEST(name)                                              \
    static void name();                                         \
    static const test::Registrar name##_registrar(#name, name); \
    static void name()

// ============================================================================
// Value printing
// ============================================================================

std::string describe(qemt::int128 value);
std::string describe(const std::string &value);
std::string describe(const char *value);
std::string describe(double value);
std::string describe(bool value);

template <typename Integer>
std::string describe(Integer value)
{
    std::ostringstream text;
    text << +value << " (0x" << std::hex << +value << ")";
    return text.str();
}

// ============================================================================
// Checks
// ============================================================================

template <typename Actual, typename Expected>
void expect_eq(const Actual &actual, const Expected &expected, const std::string &what)
{
    if (actual == expected)
        return;
    failures().push_back(what + ": got " + describe(actual) + ", expected " + describe(expected));
}

inline void expect_near(double actual, double expected, double tolerance, const std::string &what)
{
    double error = actual - expected;
    if (error < 0)
        error = -error;
    if (error <= tolerance)
        return;
    failures().push_back(what + ": got " + describe(actual) + ", expected " + describe(expected) +
                         " within " + describe(tolerance));
}

void expect_contains(const std::string &text, const std::string &part, const std::string &what);

// Runs body and returns the ModelError message, or "" when nothing was thrown.
template <typename Body>
std::string error_of(Body body)
{
    try {
        body();
    } catch (const std::exception &error) {
        return error.what();
    }
    return "";
}

}
