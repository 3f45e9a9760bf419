// ============================================================================
// tb_files.h  Image, gate stimulus and trace file readers
// ============================================================================

#pragma once

#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <fstream>
#include <sstream>
#include <string>
#include <vector>

struct RegWrite {
    uint32_t addr;
    uint32_t data;
    int      line;
};

struct GateLine {
    uint32_t step;
    uint32_t offset_ns;
    uint32_t levels;
    int      line;
};

[[noreturn]] static inline void tb_fatal(const std::string &message)
{
    fprintf(stderr, "FAIL: %s\n", message.c_str());
    fflush(stdout);
    exit(2);
}

static inline std::string strip_line(const std::string &text)
{
    size_t end = text.find_last_not_of(" \t\r\n");
    if (end == std::string::npos)
        return "";
    size_t begin = text.find_first_not_of(" \t");
    return text.substr(begin, end - begin + 1);
}

// ----------------------------------------------------------------------------
// Image file
// ----------------------------------------------------------------------------

static inline std::vector<RegWrite> read_image(const std::string &path)
{
    std::ifstream in(path);
    if (!in)
        tb_fatal("cannot open image " + path);

    std::vector<RegWrite> writes;
    std::string text;
    int number = 0;
    while (std::getline(in, text)) {
        number++;
        text = strip_line(text);
        if (text.empty() || text[0] == '#')
            continue;

        char address[16], value[16], extra[4];
        int fields = sscanf(text.c_str(), "%15s %15s %3s", address, value, extra);
        if (fields != 2 || strlen(address) != 6 || strlen(value) != 8)
            tb_fatal(path + ":" + std::to_string(number) + ": bad image line '" + text + "'");

        char *stop_address, *stop_value;
        RegWrite write;
        write.addr = strtoul(address, &stop_address, 16);
        write.data = strtoul(value, &stop_value, 16);
        write.line = number;
        if (*stop_address || *stop_value)
            tb_fatal(path + ":" + std::to_string(number) + ": bad hex in '" + text + "'");
        writes.push_back(write);
    }
    return writes;
}

// ----------------------------------------------------------------------------
// Gate stimulus
// ----------------------------------------------------------------------------

static inline std::vector<GateLine> read_stimulus(const std::string &path)
{
    std::ifstream in(path);
    if (!in)
        tb_fatal("cannot open gate stimulus " + path);

    std::vector<GateLine> lines;
    std::string text;
    int number = 0;
    while (std::getline(in, text)) {
        number++;
        text = strip_line(text);
        if (text.empty() || text[0] == '#')
            continue;

        unsigned long step, offset;
        char levels[16], extra[4];
        if (sscanf(text.c_str(), "%lu %lu %15s %3s", &step, &offset, levels, extra) != 3
            || strlen(levels) != 8)
            tb_fatal(path + ":" + std::to_string(number) + ": bad stimulus line '" + text + "'");

        GateLine line;
        line.step      = step;
        line.offset_ns = offset;
        line.levels    = strtoul(levels, nullptr, 16);
        line.line      = number;

        if (lines.empty() && (step != 0 || offset != 0))
            tb_fatal(path + ": first stimulus line must be at step 0, offset 0");
        if (!lines.empty()) {
            const GateLine &last = lines.back();
            if (step < last.step || (step == last.step && offset < last.offset_ns))
                tb_fatal(path + ":" + std::to_string(number) + ": stimulus out of time order");
        }
        lines.push_back(line);
    }
    if (lines.empty())
        tb_fatal(path + ": empty gate stimulus");
    return lines;
}

// ----------------------------------------------------------------------------
// Trace reader
// ----------------------------------------------------------------------------

// Reads the data lines of a trace, skipping '#' comments.
class TraceReader {
public:
    bool open(const std::string &path)
    {
        name = path;
        in.open(path);
        return bool(in);
    }

    bool next(std::string &text)
    {
        while (std::getline(in, text)) {
            number++;
            if (!text.empty() && text.back() == '\r')
                text.pop_back();
            if (text.empty() || text[0] == '#')
                continue;
            return true;
        }
        return false;
    }

    std::string   name;
    std::ifstream in;
    int           number = 0;
};

static inline std::vector<std::string> split_fields(const std::string &text)
{
    std::vector<std::string> fields;
    std::istringstream stream(text);
    std::string field;
    while (stream >> field)
        fields.push_back(field);
    return fields;
}
