// ============================================================================
// stimulus.cpp  Gate stimulus reader and sampler
// ============================================================================

#include "stimulus.h"

#include <sstream>

#include "image.h"

namespace qemt {

void GateStimulus::load(std::istream &input, const std::string &name)
{
    std::string text;
    int         line        = 0;
    bool        first       = true;
    int64_t     last_time   = 0;
    uint32_t    last_levels = 0;

    changes_.clear();
    next_   = 0;
    levels_ = 0;

    while (std::getline(input, text)) {
        line++;
        size_t end = text.find_last_not_of(" \t\r");
        if (end == std::string::npos || text[text.find_first_not_of(" \t")] == '#')
            continue;
        text.erase(end + 1);

        auto where = [&]() { return name + ":" + std::to_string(line) + ": "; };

        // Fields
        std::istringstream fields(text);
        std::string        step_text, offset_text, levels_text, extra;
        fields >> step_text >> offset_text >> levels_text;
        bool decimal = !step_text.empty() && !offset_text.empty() &&
                       step_text.find_first_not_of("0123456789") == std::string::npos &&
                       offset_text.find_first_not_of("0123456789") == std::string::npos &&
                       step_text.size() <= 12 && offset_text.size() <= 12;
        bool levels_ok = levels_text.size() == 8 &&
                         levels_text.find_first_not_of("0123456789abcdefABCDEF") == std::string::npos;
        if (!decimal || !levels_ok || (fields >> extra))
            throw ModelError(where() + "expected 'step offset_ns levels' with 8 hex digits of levels");

        int64_t  step   = std::stoll(step_text);
        int64_t  offset = std::stoll(offset_text);
        uint32_t levels = static_cast<uint32_t>(std::stoul(levels_text, nullptr, 16));
        if (offset >= STEP_NS)
            throw ModelError(where() + "offset " + offset_text + " ns is not within its step");
        int64_t time = step * STEP_NS + offset;

        // Order and quiet window
        if (first) {
            if (time != 0)
                throw ModelError(where() + "the first line must be at step 0, offset 0");
        } else {
            if (time < last_time)
                throw ModelError(where() + "line out of time order");
            if (levels != last_levels && offset >= SAMPLE_NS && offset < QUIET_END_NS)
                throw ModelError(where() + "gate edge at offset " + offset_text +
                                 " ns, inside the sample window of 700 to 960 ns");
        }

        changes_.push_back(Change{time, levels});
        first       = false;
        last_time   = time;
        last_levels = levels;
    }

    if (first)
        throw ModelError(name + ": empty gate stimulus");
}

uint32_t GateStimulus::sample(uint64_t step)
{
    int64_t time = static_cast<int64_t>(step) * STEP_NS + SAMPLE_NS;
    if (next_ > 0 && changes_[next_ - 1].time > time) {
        next_   = 0;
        levels_ = 0;
    }
    while (next_ < changes_.size() && changes_[next_].time <= time)
        levels_ = changes_[next_++].levels;
    return levels_;
}

}
