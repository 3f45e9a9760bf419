// ============================================================================
// trace.cpp  Tile, DAC and gate trace lines
// ============================================================================

#include "trace.h"

namespace qemt {

namespace {

void append_hex(std::string &line, uint32_t value, int digits)
{
    static const char DIGITS[] = "0123456789abcdef";
    line.push_back(' ');
    for (int shift = 4 * (digits - 1); shift >= 0; shift -= 4)
        line.push_back(DIGITS[(value >> shift) & 15]);
}

template <typename Values>
void append_values(std::string &line, const Values &values)
{
    for (uint32_t value : values)
        append_hex(line, value, 8);
}

}

std::string tile_trace_line(uint64_t step, int tile, const TileTrace &trace)
{
    std::string line = std::to_string(step) + " " + std::to_string(tile);
    line.reserve(94 * 9);
    append_hex(line, trace.state, 2);
    append_hex(line, trace.status, 2);
    append_values(line, trace.v);
    append_values(line, trace.i);
    append_values(line, trace.h);
    append_values(line, trace.j);
    append_values(line, trace.l);
    return line;
}

std::string dac_trace_line(uint64_t step, const Solver &solver)
{
    std::string line = std::to_string(step);
    for (int channel = 0; channel < DAC_CHANNELS; channel++)
        append_hex(line, solver.dac_code(channel), 4);
    return line;
}

std::string gate_trace_line(uint64_t step, uint32_t levels)
{
    std::string line = std::to_string(step);
    append_hex(line, levels, 8);
    return line;
}

std::string source_trace_line(uint64_t step, int tile, const TileTrace &trace)
{
    std::string line = std::to_string(step) + " " + std::to_string(tile);
    append_values(line, trace.src);
    return line;
}

}
