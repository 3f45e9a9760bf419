// ============================================================================
// source.cpp  DC, CORDIC sine and table channels
// ============================================================================

#include "source.h"

#include "arith.h"

namespace qemt {

const int32_t CORDIC_ATAN[20] = {
    8388608, 4952084, 2616545, 1328199, 666677,
    333664,  166872,  83441,   41721,   20861,
    10430,   5215,    2608,    1304,    652,
    326,     163,     81,      41,      20,
};

int32_t cordic_sine(uint32_t amplitude, uint32_t phase)
{
    unsigned quadrant = phase >> 30;
    int32_t  x        = static_cast<int32_t>(amplitude);
    int32_t  y        = 0;
    int32_t  z        = static_cast<int32_t>((phase >> 6) & 0xFFFFFF);

    for (int i = 0; i < 20; i++) {
        int32_t dx = y >> i;
        int32_t dy = x >> i;
        if (z >= 0) {
            x -= dx;
            y += dy;
            z -= CORDIC_ATAN[i];
        } else {
            x += dx;
            y -= dy;
            z += CORDIC_ATAN[i];
        }
    }

    switch (quadrant) {
    case 0:  return y;
    case 1:  return x;
    case 2:  return -y;
    default: return -x;
    }
}

uint32_t source_value(const SourceChannel &channel, uint64_t step)
{
    uint32_t phase = channel.phase0 + static_cast<uint32_t>(step) * channel.increment;

    switch (channel.mode) {
    case SOURCE_DC:
        return channel.value;
    case SOURCE_SINE:
        return integer_to_binary32(cordic_sine(channel.amplitude, phase), channel.scale);
    case SOURCE_TABLE:
        return channel.table[phase >> 23];
    default:
        return 0;
    }
}

}
