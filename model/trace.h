// ============================================================================
// trace.h  Tile, DAC and gate trace lines
// ============================================================================

#pragma once

#include <cstdint>
#include <string>

#include "solver.h"

namespace qemt {

std::string tile_trace_line(uint64_t step, int tile, const TileTrace &trace);
std::string dac_trace_line(uint64_t step, const Solver &solver);
std::string gate_trace_line(uint64_t step, uint32_t levels);
std::string source_trace_line(uint64_t step, int tile, const TileTrace &trace);

}
