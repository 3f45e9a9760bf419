// ============================================================================
// stimulus.h  Gate stimulus reader and sampler
// ============================================================================

#pragma once

#include <cstdint>
#include <istream>
#include <string>
#include <vector>

namespace qemt {

constexpr int64_t STEP_NS      = 1000;
constexpr int64_t SAMPLE_NS    = 700;
constexpr int64_t QUIET_END_NS = 960;

class GateStimulus {
public:
    // Throws ModelError naming the file and line.
    void     load(std::istream &input, const std::string &name);
    uint32_t sample(uint64_t step);

private:
    struct Change {
        int64_t  time;
        uint32_t levels;
    };
    std::vector<Change> changes_;
    size_t              next_   = 0;
    uint32_t            levels_ = 0;
};

}
