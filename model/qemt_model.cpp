// ============================================================================
// qemt_model.cpp  Bit-exact solver model command
// ============================================================================

#include <cstdio>
#include <cstring>
#include <fstream>
#include <memory>
#include <sstream>
#include <string>

#include "image.h"
#include "solver.h"
#include "stimulus.h"
#include "trace.h"
#include "wide.h"

using namespace qemt;

namespace {

const char USAGE[] =
    "usage: qemt_model IMAGE STIMULUS -n STEPS -t TILETRACE [-d DACTRACE] [-g GATETRACE]\n"
    "                  [-s SOURCETRACE] [-a present|aligned] [-w]\n";

void report(const std::string &message)
{
    std::istringstream lines(message);
    std::string        line;
    while (std::getline(lines, line))
        std::fprintf(stderr, "qemt_model: %s\n", line.c_str());
}

struct Output {
    std::FILE *file = nullptr;
    std::string name;

    bool open(const std::string &path, const char *header)
    {
        name = path;
        file = std::fopen(path.c_str(), "w");
        if (!file)
            return false;
        std::fputs(header, file);
        return true;
    }

    void write(const std::string &line)
    {
        std::fwrite(line.data(), 1, line.size(), file);
        std::fputc('\n', file);
    }

    bool close()
    {
        if (!file)
            return true;
        bool good = !std::ferror(file);
        good = std::fclose(file) == 0 && good;
        file = nullptr;
        return good;
    }
};

}

int main(int argc, char **argv)
{
    // Arguments
    std::string image_path, stimulus_path, tile_path, dac_path, gate_path, source_path;
    long long   steps = -1;
    Arithmetic  arithmetic = Arithmetic::PRESENT;
    bool        wide_tile  = false;
    int         positional = 0;
    for (int arg = 1; arg < argc; arg++) {
        std::string option = argv[arg];
        bool        has_value = arg + 1 < argc;
        if (option == "-n" && has_value) {
            char *end;
            steps = std::strtoll(argv[++arg], &end, 10);
            if (*end || steps < 0) {
                std::fputs(USAGE, stderr);
                return 2;
            }
        } else if (option == "-t" && has_value) {
            tile_path = argv[++arg];
        } else if (option == "-d" && has_value) {
            dac_path = argv[++arg];
        } else if (option == "-g" && has_value) {
            gate_path = argv[++arg];
        } else if (option == "-s" && has_value) {
            source_path = argv[++arg];
        } else if (option == "-a" && has_value) {
            std::string name = argv[++arg];
            if (name != "present" && name != "aligned") {
                std::fputs(USAGE, stderr);
                return 2;
            }
            arithmetic = name == "aligned" ? Arithmetic::ALIGNED : Arithmetic::PRESENT;
        } else if (option == "-w") {
            wide_tile = true;
        } else if (option[0] != '-' && positional == 0) {
            image_path = option;
            positional++;
        } else if (option[0] != '-' && positional == 1) {
            stimulus_path = option;
            positional++;
        } else {
            std::fputs(USAGE, stderr);
            return 2;
        }
    }
    if (positional != 2 || steps < 0 || tile_path.empty()) {
        std::fputs(USAGE, stderr);
        return 2;
    }

    // Inputs
    auto         image      = std::make_unique<Image>();
    auto         wide_image = std::make_unique<wide::Image>();
    GateStimulus stimulus;
    try {
        std::ifstream image_file(image_path);
        if (!image_file)
            throw ModelError("cannot open image " + image_path);
        if (wide_tile)
            wide::load_image(*wide_image, image_file, image_path);
        else
            load_image(*image, image_file, image_path);

        std::ifstream stimulus_file(stimulus_path);
        if (!stimulus_file)
            throw ModelError("cannot open gate stimulus " + stimulus_path);
        stimulus.load(stimulus_file, stimulus_path);
    } catch (const ModelError &error) {
        report(error.what());
        return 1;
    }
    if (wide_tile && arithmetic != Arithmetic::PRESENT) {
        report("the wide-lane tile takes the present arithmetic only");
        return 2;
    }

    std::unique_ptr<Solver>       solver;
    std::unique_ptr<wide::Solver> wide_solver;
    try {
        if (wide_tile)
            wide_solver = std::make_unique<wide::Solver>(*wide_image);
        else
            solver = std::make_unique<Solver>(*image, arithmetic);
    } catch (const ModelError &error) {
        report(error.what());
        return 1;
    }

    // Outputs
    Output tile_trace, dac_trace, gate_trace, source_trace;
    if (!tile_trace.open(tile_path, "# qemt_model tile trace\n"
                                    "# step tile state status v0..v11 i0..i29 h0..h29 j0..j11 l0..l5\n") ||
        (!dac_path.empty() && !dac_trace.open(dac_path, "# qemt_model DAC trace\n# step c0..c15\n")) ||
        (!gate_path.empty() && !gate_trace.open(gate_path, "# qemt_model gate trace\n# step levels\n")) ||
        (!source_path.empty() &&
         !source_trace.open(source_path, "# qemt_model source trace\n# step tile src0..src3\n"))) {
        report("cannot write a trace file");
        return 1;
    }

    // Steps
    for (long long step = 0; step < steps; step++) {
        uint32_t levels = stimulus.sample(step);
        const std::vector<std::string> *errors;
        if (wide_tile) {
            wide_solver->run_step(levels);
            errors = &wide_solver->errors();
        } else {
            solver->run_step(levels);
            errors = &solver->errors();
        }
        if (!errors->empty()) {
            for (const std::string &error : *errors)
                report(error);
            report("step " + std::to_string(step) + ": stopped");
            return 1;
        }

        for (int tile = 0; tile < TILES; tile++)
            tile_trace.write(tile_trace_line(step, tile, wide_tile ? wide_solver->trace(tile)
                                                                   : solver->trace(tile)));
        if (dac_trace.file && wide_tile) {
            std::string line = std::to_string(step);
            char        code[8];
            for (int channel = 0; channel < DAC_CHANNELS; channel++) {
                std::snprintf(code, sizeof code, " %04x", wide_solver->dac_code(channel));
                line += code;
            }
            dac_trace.write(line);
        } else if (dac_trace.file) {
            dac_trace.write(dac_trace_line(step, *solver));
        }
        if (gate_trace.file)
            gate_trace.write(gate_trace_line(step, levels));
        for (int tile = 0; source_trace.file && tile < TILES; tile++)
            source_trace.write(source_trace_line(step, tile, wide_tile ? wide_solver->trace(tile)
                                                                       : solver->trace(tile)));
    }

    if (!tile_trace.close() || !dac_trace.close() || !gate_trace.close() || !source_trace.close()) {
        report("error writing a trace file");
        return 1;
    }
    return 0;
}
