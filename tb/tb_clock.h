// ============================================================================
// tb_clock.h  Free-running testbench clocks with drift
// ============================================================================

#pragma once

#include <cmath>
#include <cstdint>
#include <random>

typedef int64_t sim_time_t;   // femtoseconds

static const sim_time_t FS_PER_NS = 1000000;

// Each clock keeps a fixed offset from nominal and a slow sinusoidal wander.
// The half period is recomputed at every edge, so the instantaneous
// frequency follows the wander and the phase relation to every other clock
// keeps sliding.
class DriftClock {
public:
    DriftClock() {}

    void setup(double nominal_mhz, double offset_ppm, double wander_ppm,
               double wander_period_us, double wander_phase, sim_time_t first_edge)
    {
        nominal_fs     = 1.0e9 / nominal_mhz;
        offset         = offset_ppm * 1.0e-6;
        wander         = wander_ppm * 1.0e-6;
        wander_period  = wander_period_us * 1.0e9;
        this->wander_phase = wander_phase;
        next_edge      = first_edge;
        level          = 0;
    }

    double ppm_at(sim_time_t t) const
    {
        double w = wander * std::sin(2.0 * M_PI * double(t) / wander_period + wander_phase);
        return (offset + w) * 1.0e6;
    }

    // Toggle at next_edge and schedule the following edge.
    void toggle()
    {
        level ^= 1;
        double half = 0.5 * nominal_fs * (1.0 + ppm_at(next_edge) * 1.0e-6);
        residue += half;
        sim_time_t whole = sim_time_t(residue);
        residue -= double(whole);
        next_edge += whole;
        if (level)
            rising_edges++;
    }

    double     nominal_fs    = 0;
    double     offset        = 0;
    double     wander        = 0;
    double     wander_period = 1;
    double     wander_phase  = 0;
    double     residue       = 0;
    sim_time_t next_edge     = 0;
    int        level         = 0;
    uint64_t   rising_edges  = 0;
};
