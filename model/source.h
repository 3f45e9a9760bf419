// ============================================================================
// source.h  Source generator channels
// ============================================================================

#pragma once

#include <array>
#include <cstdint>

namespace qemt {

enum SourceMode : uint32_t {
    SOURCE_OFF   = 0,
    SOURCE_DC    = 1,
    SOURCE_SINE  = 2,
    SOURCE_TABLE = 3,
};

struct SourceChannel {
    uint32_t                  mode      = SOURCE_OFF;
    uint32_t                  value     = 0;
    uint32_t                  phase0    = 0;
    uint32_t                  increment = 0;
    uint32_t                  amplitude = 0;
    int                       scale     = 0;
    std::array<uint32_t, 512> table{};
};

extern const int32_t CORDIC_ATAN[20];

int32_t  cordic_sine(uint32_t amplitude, uint32_t phase);
uint32_t source_value(const SourceChannel &channel, uint64_t step);

}
