// ============================================================================
// tb_capture.cpp  Capture scenario through the SDRAM and RGMII pins
// ============================================================================

#include "../model/capture.h"
#include "host/host_frames.h"

static const uint32_t CAP_PRE          = 0x800002;
static const uint32_t CAP_POST         = 0x800003;
static const uint32_t CAP_TRIG_ENABLE  = 0x800004;
static const uint32_t CAP_TRIG_PROBE   = 0x800005;
static const uint32_t CAP_TRIG_LEVEL   = 0x800006;
static const uint32_t CAP_TRIG_STEP    = 0x800008;
static const uint32_t CAP_START_STEP   = 0x800009;
static const uint32_t CAP_WRITTEN      = 0x80000A;
static const uint32_t CAP_ACKED        = 0x80000B;
static const uint32_t CAP_LOST         = 0x80000C;
static const uint32_t CAP_DRAIN_WINDOW = 0x80000D;
static const uint32_t CAP_SCALE        = 0x800020;
static const uint32_t REG_PROBE        = 0x700100;

static const uint32_t CAP_ARM       = 1u << 0;
static const uint32_t CAP_STOP      = 1u << 1;
static const uint32_t CAP_STREAMING = 1u << 2;
static const uint32_t CAP_GATES     = 1u << 3;

static const uint32_t STATUS_ARMED   = 1u << 0;
static const uint32_t STATUS_WRITTEN = 1u << 2;
static const uint32_t STATUS_DRAINED = 1u << 3;

static const uint64_t DEVICE_MAC = 0x020000000001ull;
static const uint32_t DEVICE_IP  = 0xC0A80032;

// ============================================================================
// Model values
// ============================================================================

// Tile, gate and source traces of the bit-exact model, by step
struct ModelTraces {
    std::vector<std::array<std::array<uint32_t, 90>, 4>> tile;
    std::vector<uint32_t> gate;
    std::vector<std::array<std::array<uint32_t, 4>, 4>> source;

    // Values of a step and tile line, taken from the given field on
    template <size_t N>
    static void read_tiles(const std::string &path, size_t first,
                           std::vector<std::array<std::array<uint32_t, N>, 4>> &steps)
    {
        read_lines(path, first + N, [&](const std::vector<std::string> &fields) {
            uint32_t step  = std::stoul(fields[0]);
            int      which = std::stoi(fields[1]) & 3;
            if (step >= steps.size())
                steps.resize(step + 1);
            for (size_t k = 0; k < N; k++)
                steps[step][which][k] = std::stoul(fields[first + k], nullptr, 16);
        });
    }

    static void read_lines(const std::string &path, size_t count,
                           const std::function<void(const std::vector<std::string> &)> &take)
    {
        TraceReader reader;
        if (!reader.open(path))
            tb_fatal("capture: cannot open model trace " + path);
        std::string line;
        while (reader.next(line)) {
            std::vector<std::string> fields = split_fields(line);
            if (fields.size() != count)
                tb_fatal(path + ":" + std::to_string(reader.number) + ": bad trace line");
            take(fields);
        }
    }

    void read(const std::string &tile_path, const std::string &gate_path, const std::string &source_path)
    {
        read_tiles(tile_path, 4, tile);
        read_lines(gate_path, 2, [&](const std::vector<std::string> &fields) {
            gate.push_back(std::stoul(fields[1], nullptr, 16));
        });
        if (!source_path.empty())
            read_tiles(source_path, 2, source);
    }

    static bool is_source(uint32_t probe) { return (probe >> 5 & 3) == 2; }

    // Trace field of a probe table entry, -1 for a source probe
    static int field(uint32_t probe)
    {
        unsigned index = probe & 31;
        switch ((probe >> 5) & 3) {
        case 0:  return index < 12 ? int(index) : -1;
        case 1:  return index < 30 ? 12 + int(index) : -1;
        case 3:  return index < 6 ? 84 + int(index) : -1;
        default: return -1;
        }
    }

    // A source probe reads src(n+1), which the source trace of step n holds.
    uint32_t value(uint32_t step, uint32_t probe) const
    {
        if (is_source(probe)) {
            if ((probe & 31) >= 4 || step >= source.size())
                tb_fatal(format_step("capture: no source value of step %u for ", step) + probe_name(probe));
            return source[step][(probe >> 7) & 3][probe & 3];
        }
        int f = field(probe);
        if (f < 0)
            tb_fatal("capture: no trace field of " + probe_name(probe));
        return tile.at(step)[(probe >> 7) & 3][f];
    }

    bool has(uint32_t step) const { return step < tile.size() && step < gate.size(); }

    bool moves(uint32_t probe) const
    {
        if (is_source(probe) ? (probe & 31) >= 4 || source.empty() : field(probe) < 0)
            return false;
        size_t steps = is_source(probe) ? source.size() : tile.size();
        for (size_t s = 1; s < steps; s++)
            if (value(s, probe) != value(0, probe))
                return true;
        return false;
    }

    static std::string probe_name(uint32_t probe)
    {
        static const char *kind[4] = { "v", "i", "src", "line" };
        char text[40];
        snprintf(text, sizeof text, "%s%u of tile %u", kind[probe >> 5 & 3], probe & 31, probe >> 7 & 3);
        return text;
    }

    qemt::Record record(uint32_t step, const qemt::CaptureSettings &settings) const
    {
        if (!has(step))
            tb_fatal(format_step("capture: the model traces end before step %u", step));
        qemt::Record words = qemt::capture_record([&](uint32_t probe) { return value(step, probe); },
                                                  settings, gate[step]);
        if (plant_next_step && has(step + 1))
            words[27] = qemt::capture_record([&](uint32_t probe) { return value(step + 1, probe); },
                                             settings, gate[step + 1])[27];
        return words;
    }

    // Planted fault: word 27 expected from the next step
    bool plant_next_step = false;

    static std::string format_step(const char *pattern, uint32_t step)
    {
        char text[120];
        snprintf(text, sizeof text, pattern, step);
        return text;
    }
};

// ============================================================================
// Host of the capture and event streams
// ============================================================================

struct EdgeEvent {
    uint32_t step;
    int      tick, input, level;
};

// The network loses every period-th frame of a kind from the first on
struct LossPattern {
    uint64_t period = 0, first = 0;

    bool hits(uint64_t index) const
    {
        return period != 0 && index >= first && (index - first) % period == 0;
    }
};

// Every capture frame seen on the wire, lost or not
struct CaptureFrame {
    uint32_t                  offset;
    std::vector<qemt::Record> records;
    bool                      lost;
};

class CaptureHost {
public:
    explicit CaptureHost(Bench &bench) : bench(bench)
    {
        bench.frame_hook = [this]() { on_frame(); };
    }

    // A SYNC gives the port its destination, without which neither stream
    // sends anything.
    void sync()
    {
        naks = 0;
        bench.queue_frame(frame(make_request(CMD_SYNC, 0, 0)), 12);
        sim_time_t limit = bench.now + 100000 * FS_PER_NS;
        while (naks == 0) {
            bench.advance();
            if (bench.now > limit)
                tb_fatal("capture: no NAK to SYNC within 100 us");
        }
    }

    uint32_t link_read(uint32_t counter)
    {
        waiting  = true;
        answered = false;
        bench.queue_frame(frame(make_request(CMD_LINK_READ, next_seq, counter)), 12);
        sim_time_t limit = bench.now + 100000 * FS_PER_NS;
        while (!answered) {
            bench.advance();
            if (bench.now > limit)
                tb_fatal(bench.format("capture: no response to LINK_READ %u within 100 us", counter));
        }
        waiting = false;
        next_seq++;
        return answer;
    }

    void new_capture()
    {
        expected = 0;
        records.clear();
    }

    Bytes frame(const Payload &payload)
    {
        return udp_frame(endpoint, DEVICE_MAC, DEVICE_IP, encode_payload(payload));
    }

    void on_frame()
    {
        static const uint8_t preamble[8] = { 0x55, 0x55, 0x55, 0x55, 0x55, 0x55, 0x55, 0xd5 };
        const std::vector<uint8_t> &wire = bench.tx_frames.back();
        if (wire.size() < 8 + 64 || memcmp(wire.data(), preamble, 8) != 0) {
            cut_frames++;
            return;
        }
        Bytes body(wire.begin() + 8, wire.end());
        if (!fcs_good(body)) {
            cut_frames++;
            return;
        }
        if (get16(body, 12) != ETHERTYPE_IPV4 || get16(body, 42) != LINK_MAGIC)
            return;

        uint8_t  type    = body[44];
        uint32_t count   = get16(body, 48);
        uint32_t address = get32(body, 50);
        if (type == TYPE_NAK) {
            naks++;
            if (get32(body, 54) == 2)
                next_seq = uint16_t(get32(body, 58));
            return;
        }
        if (type == TYPE_RESPONSE && waiting && get16(body, 46) == next_seq) {
            answer   = get32(body, 58);
            answered = true;
            return;
        }
        if (type == 0x83)
            on_capture(body, count, address);
        else if (type == 0x84)
            on_events(body, get16(body, 46), count, address);
    }

    // The host takes a frame only at the offset it expects and acknowledges
    // every frame with the next offset it wants.
    void on_capture(const Bytes &body, uint32_t count, uint32_t offset)
    {
        uint64_t index = capture_frames++;
        bench.check(count >= 1 && count <= 16 && body.size() == 58 + 64 * count,
                    bench.format("capture frame of %zu bytes with count %u", body.size(), count));
        CaptureFrame seen { offset, {}, lose_capture.hits(index) };
        for (uint32_t r = 0; r < count && 54 + 64 * (r + 1) <= body.size(); r++) {
            qemt::Record record;
            for (int k = 0; k < qemt::RECORD_WORDS; k++)
                record[k] = uint16_t(body[54 + 64 * r + 2 * k] | body[55 + 64 * r + 2 * k] << 8);
            seen.records.push_back(record);
        }
        frame_log.push_back(seen);
        if (seen.lost) {
            lost_capture++;
            return;
        }

        if (offset != expected) {
            discarded++;
        } else {
            records.insert(records.end(), seen.records.begin(), seen.records.end());
            expected += 64 * count;
        }
        if (acknowledge) {
            Payload ack;
            ack.type    = TYPE_CAPTURE_ACK;
            ack.address = expected;
            Bytes wire = frame(ack);
            if (lose_ack.hits(acks)) {
                wire[50] ^= 0x01;
                damaged_acks++;
            }
            bench.queue_frame(wire, 12);
            acks++;
        }
    }

    // Events of a lost frame count as sent, and the host must see its seq
    // as a gap.
    void on_events(const Bytes &body, uint32_t seq, uint32_t count, uint32_t dropped)
    {
        uint64_t index = event_frames++;
        bool     lost  = lose_event.hits(index);
        bench.check(!expect_no_drops || dropped == 0, bench.format("event frame reports %u dropped events", dropped));
        bench.check(count >= 1 && count <= 128 && body.size() == 58 + 8 * count,
                    bench.format("event frame of %zu bytes with count %u", body.size(), count));
        bench.check(int32_t(dropped - last_dropped) >= 0,
                    bench.format("event frame drop count %u after %u", dropped, last_dropped));
        last_dropped = dropped;
        event_bytes += body.size();
        largest_event_frame = std::max(largest_event_frame, count);

        for (uint32_t k = 0; k < count && 54 + 8 * (k + 1) <= body.size(); k++) {
            size_t at = 54 + 8 * k;
            bench.check(get16(body, at + 6) == 0 && (body[at + 5] & 0x60) == 0,
                        "event record with reserved bits set");
            EdgeEvent event { get32(body, at), body[at + 4], body[at + 5] & 31, body[at + 5] >> 7 };
            sent_events.push_back(event);
            if (!lost)
                events.push_back(event);
        }
        if (lost) {
            lost_event_frames++;
            lost_since++;
            return;
        }
        uint16_t wanted = uint16_t(event_seq + lost_since);
        bench.check(seq == wanted, bench.format("event frame seq %u, expected %u after %u lost", seq,
                                                wanted, lost_since));
        seq_gaps  += uint16_t(seq - event_seq);
        event_seq  = seq + 1;
        lost_since = 0;
    }

    Bench                    &bench;
    Endpoint                  endpoint { 0x020000000002ull, 0xC0A80001, 40000 };
    bool                      acknowledge = true;
    bool                      expect_no_drops = true;
    uint32_t                  expected = 0;
    std::vector<qemt::Record> records;
    std::vector<CaptureFrame> frame_log;
    std::vector<EdgeEvent>    events, sent_events;
    uint32_t                  event_seq = 0, lost_since = 0, last_dropped = 0, largest_event_frame = 0;
    uint16_t                  next_seq = 0;
    bool                      waiting = false, answered = false;
    uint32_t                  answer = 0;
    LossPattern               lose_capture, lose_ack, lose_event;
    uint64_t                  naks = 0, capture_frames = 0, discarded = 0, acks = 0, cut_frames = 0;
    uint64_t                  lost_capture = 0, damaged_acks = 0, event_frames = 0, lost_event_frames = 0;
    uint64_t                  seq_gaps = 0, event_bytes = 0;
};

// ============================================================================
// Capture runs
// ============================================================================

static ModelTraces read_model(const Options &options)
{
    if (options.expect_tile.empty() || options.expect_gate.empty())
        tb_fatal(options.scenario + " needs --expect-tile and --expect-gate");
    ModelTraces model;
    model.read(options.expect_tile, options.expect_gate, options.expect_source);
    model.plant_next_step = options.plant == "next-step";
    return model;
}

// Power-up, SYNC so that the port knows its host, and the image
static void open_capture(Bench &bench, CaptureHost &host, const std::vector<RegWrite> &image)
{
    bench.power_up();
    bench.host_link = true;
    host.sync();
    bench.load_image(image);
}

static void wait_sdram_ready(Bench &bench)
{
    for (int tries = 0; !(bench.read(REG_CAP_STATUS) & CAP_SDRAM_READY); tries++) {
        if (tries > 400)
            tb_fatal(bench.options.scenario + ": SDRAM not ready 400 us after power-up");
        bench.run_for_ns(1000.0);
    }
}

struct CaptureRun {
    Bench                 &bench;
    CaptureHost           &host;
    const ModelTraces     &model;
    qemt::CaptureSettings  settings;
    const char            *name;
    int                    shown = 8;

    // Waits for cycle 40 of a step and writes CAP_CONTROL there. The write
    // must be answered before the decision at cycle 83 of the same step.
    uint32_t write_in_step(uint32_t value, uint32_t step)
    {
        while (bench.current_step() == NO_STEP || bench.current_step() < step
               || (bench.current_step() == step && bench.top->core_cycle < 40))
            bench.advance();
        uint32_t at = bench.current_step();
        bench.write(REG_CAP_CONTROL, value);
        if (bench.current_step() != at || bench.top->core_cycle >= 83)
            tb_fatal(bench.format("capture %s: CAP_CONTROL write of step %u answered at cycle %d of "
                                  "step %u, after the decision", name, at, int(bench.top->core_cycle),
                                  bench.current_step()));
        return at;
    }

    uint32_t control_bits() const
    {
        return (settings.streaming ? CAP_STREAMING : 0) | (settings.gate_words ? CAP_GATES : 0);
    }

    void setup()
    {
        bench.write(REG_CAP_CONTROL, CAP_STOP);
        bench.write(REG_CAP_CONTROL, control_bits());
        bench.write(CAP_PRE, settings.pre);
        bench.write(CAP_POST, settings.post);
        bench.write(CAP_TRIG_ENABLE, settings.enable);
        bench.write(CAP_TRIG_PROBE, settings.trigger_word | (settings.falling ? 0x100 : 0));
        bench.write(CAP_TRIG_LEVEL, uint16_t(settings.level));
        bench.write(CAP_DRAIN_WINDOW, settings.drain_window);
    }

    // Every window record the host took, the registers and the drain
    void check(const qemt::CaptureWindow &window, uint32_t first_step)
    {
        uint64_t length = window.written() - window.window_start();
        sim_time_t limit = bench.now + sim_time_t(200 + 10 * length) * 1000 * FS_PER_NS;
        while (host.records.size() < length && bench.now < limit)
            bench.background_access();
        // A lost last acknowledgement is made good only by the retransmit
        // timer (1.05 ms), whose resent frame the host acknowledges again.
        int      wait_us = host.lose_ack.period || host.lose_capture.period ? 1500 : 100;
        uint32_t status  = 0;
        for (int tries = 0; tries < wait_us; tries++) {
            status = bench.read(REG_CAP_STATUS);
            if (status & STATUS_DRAINED)
                break;
            bench.run_for_ns(1000.0);
        }

        uint32_t trigger = bench.read(CAP_TRIG_STEP), start = bench.read(CAP_START_STEP);
        uint32_t written = bench.read(CAP_WRITTEN), acked = bench.read(CAP_ACKED);
        uint32_t lost = bench.read(CAP_LOST);
        uint32_t want_trigger = window.trigger_step();
        if (bench.options.plant == "trigger" && want_trigger != NO_STEP)
            want_trigger++;
        bench.check(trigger == want_trigger, bench.format("capture %s: TRIG_STEP %u, reference %u", name,
                                                          trigger, want_trigger));
        bench.check(start == window.start_step(), bench.format("capture %s: START_STEP %u, reference %u",
                                                               name, start, window.start_step()));
        bench.check(written == window.written(),
                    bench.format("capture %s: WRITTEN %u, reference %llu", name, written,
                                 (unsigned long long)window.written()));
        bench.check(lost == 0, bench.format("capture %s: LOST_COUNT %u", name, lost));
        bench.check((status & (STATUS_ARMED | STATUS_WRITTEN | STATUS_DRAINED | 0x70)) ==
                        (STATUS_WRITTEN | STATUS_DRAINED),
                    bench.format("capture %s: CAP_STATUS %02x, expected window written and drained, "
                                 "not armed, no overrun, loss or bad acknowledgement", name, status));
        bench.check(acked == length, bench.format("capture %s: ACKED %u, window of %llu records", name,
                                                  acked, (unsigned long long)length));
        bench.check(host.records.size() == length,
                    bench.format("capture %s: host took %zu records, window of %llu", name,
                                 host.records.size(), (unsigned long long)length));

        int mismatches = 0;
        for (size_t j = 0; j < std::min<size_t>(length, host.records.size()); j++) {
            uint32_t     step   = window.start_step() + j;
            qemt::Record wanted = model.record(step, settings);
            if (bench.options.plant == "record" && j == 3)
                wanted[5] ^= 1;
            for (int k = 0; k < qemt::RECORD_WORDS; k++) {
                if (host.records[j][k] == wanted[k])
                    continue;
                bool next = model.has(step + 1) && host.records[j][k] == model.record(step + 1, settings)[k];
                if (mismatches++ < shown)
                    bench.check(false, bench.format("capture %s: record %zu (step %u) word %d is %04x, "
                                                    "reference %04x (probe %03x, scale %d)%s", name, j,
                                                    step, k, host.records[j][k], wanted[k],
                                                    settings.probe[k], settings.scale[k],
                                                    next ? ", the code of the next step" : ""));
            }
        }
        if (mismatches > shown)
            bench.check(false, bench.format("capture %s: %d record words differ in all", name, mismatches));
        printf("capture %s: first record step %u, TRIG_STEP %08x, START_STEP %u, WRITTEN %u, ACKED %u, "
               "%zu records taken, %d words differ\n", name, first_step, trigger, start, written, acked,
               host.records.size(), mismatches);
    }
};

// Probes of every tile whose model value moves, in tile order, kinds v, i,
// src and line
static std::vector<uint32_t> moving_probes(const ModelTraces &model, std::initializer_list<uint32_t> kinds)
{
    std::vector<uint32_t> moving;
    for (uint32_t tile = 0; tile < 4; tile++)
        for (uint32_t kind : kinds)
            for (uint32_t index = 0; index < 30; index++) {
                uint32_t probe = tile << 7 | kind << 5 | index;
                if (model.moves(probe))
                    moving.push_back(probe);
            }
    if (moving.empty())
        tb_fatal("capture: no probe field moves in the model trace");
    return moving;
}

// Scale that puts the largest value of the probe near full range
static int8_t full_range_scale(const ModelTraces &model, uint32_t probe, int lower)
{
    int exponent = -126;
    for (size_t s = 0; model.has(s); s++) {
        uint32_t value = model.value(s, probe);
        if ((value >> 23 & 0xff) != 0)
            exponent = std::max(exponent, int(value >> 23 & 0xff) - 127);
    }
    return int8_t(std::clamp(exponent - 14 - lower, -128, 127));
}

static void write_probe_table(Bench &bench, const qemt::CaptureSettings &settings)
{
    for (int k = 0; k < 32; k++) {
        bench.write(REG_PROBE + k, settings.probe[k]);
        bench.readback[REG_PROBE + k] = { settings.probe[k], 0x1ff };
        bench.write(CAP_SCALE + k, uint8_t(settings.scale[k]));
    }
}

// Probe table over the fields that move, with scales near full range, a
// quarter of them three steps low so that those words saturate.
static void choose_probes(Bench &bench, const ModelTraces &model, qemt::CaptureSettings &settings)
{
    std::vector<uint32_t> moving = moving_probes(model, { 0u, 1u, 3u });
    for (int k = 0; k < 32; k++) {
        settings.probe[k] = moving[(k * 7) % moving.size()];
        settings.scale[k] = full_range_scale(model, settings.probe[k], k % 4 == 3 ? 3 : 0);
    }
    write_probe_table(bench, settings);
}

// A slope trigger on the first word and level that fire a few records after
// the fill, found by the reference itself
static void choose_trigger(const ModelTraces &model, qemt::CaptureSettings &settings, uint32_t first)
{
    for (unsigned word = 0; word < 30; word++)
        for (uint32_t r = settings.pre + 4; r < settings.pre + 12; r++)
            for (bool falling : { false, true }) {
                qemt::CaptureSettings trial = settings;
                trial.enable       = qemt::TRIGGER_SLOPE;
                trial.trigger_word = word;
                trial.falling      = falling;
                trial.level        = int16_t(model.record(first + r, settings)[word]);
                qemt::CaptureWindow window(trial);
                for (uint32_t s = first; !window.ended() && s < first + r + trial.post; s++)
                    window.offer(s, model.record(s, trial), 0, false, false);
                uint32_t fired = window.trigger_step();
                if (fired != NO_STEP && fired >= first + settings.pre + 3) {
                    settings = trial;
                    return;
                }
            }
    tb_fatal("capture: no slope of the model trace fires after the fill");
}

// Every edge driven on the pins comes back as one event of its input, in
// order, placed by its step and tick from the edge to the end of the
// synchronizer, the filter and one tick of counter error. Where drops are
// allowed, the events of an input are a subsequence of its edges, and the
// edges passed over count as dropped.
struct EventTally {
    size_t edges = 0, matched = 0, passed_over = 0;
};

static EventTally check_events(Bench &bench, const std::vector<EdgeEvent> &events, uint32_t filter,
                               sim_time_t until, bool allow_drops = false)
{
    std::vector<std::deque<std::pair<sim_time_t, int>>> driven(32);
    uint32_t   level = bench.stimulus[0].levels;
    EventTally tally;
    for (size_t k = 0; k < bench.gate_log.size(); k++) {
        uint32_t changed = bench.gate_log[k].second ^ level;
        level = bench.gate_log[k].second;
        if (bench.options.plant == "event" && k == 2)
            continue;
        for (int i = 0; i < 32; i++)
            if (changed >> i & 1) {
                driven[i].push_back({ bench.gate_log[k].first, int(level >> i & 1) });
                tally.edges++;
            }
    }

    const double tick_ns = 1000.0 / 150.0;
    double earliest = 1e9, latest = -1e9;
    for (const EdgeEvent &event : events) {
        auto start = bench.step_start_time.find(event.step);
        auto delay_after = [&](const std::pair<sim_time_t, int> &edge) {
            return double(start->second - edge.first) / FS_PER_NS + event.tick * tick_ns;
        };
        auto fits = [&](const std::pair<sim_time_t, int> &edge) {
            double delay = delay_after(edge);
            return event.level == edge.second && delay >= -tick_ns && delay <= (filter + 5) * tick_ns;
        };
        std::deque<std::pair<sim_time_t, int>> &queue = driven[event.input];
        if (allow_drops && start != bench.step_start_time.end())
            while (!queue.empty() && !fits(queue.front())) {
                queue.pop_front();
                tally.passed_over++;
            }
        if (start == bench.step_start_time.end() || queue.empty()) {
            bench.check(false, bench.format("event of input %d, level %d, step %u tick %d matches no "
                                            "driven edge", event.input, event.level, event.step,
                                            event.tick));
            continue;
        }
        auto edge = queue.front();
        queue.pop_front();
        tally.matched++;
        double delay = delay_after(edge);
        earliest = std::min(earliest, delay);
        latest   = std::max(latest, delay);
        bench.check(fits(edge),
                    bench.format("event of input %d, level %d at step %u tick %d, %.1f ns after the "
                                 "edge to level %d driven at %.1f ns", event.input, event.level,
                                 event.step, event.tick, delay, edge.second,
                                 double(edge.first) / FS_PER_NS));
    }
    size_t missing = 0;
    for (int i = 0; i < 32; i++)
        for (const auto &edge : driven[i])
            missing += edge.first < until;
    if (allow_drops)
        tally.passed_over += missing;
    else
        bench.check(missing == 0, bench.format("%zu driven edges came back as no event", missing));
    printf("capture: %zu events for %zu driven edges, each %.1f to %.1f ns after its edge\n",
           events.size(), tally.edges, earliest, latest);
    return tally;
}

// Records of the host in window order, from the window record of a step on
static void check_taken(Bench &bench, const std::vector<qemt::Record> &taken, const ModelTraces &model,
                        const qemt::CaptureSettings &settings, uint32_t first_step, const std::string &tag)
{
    int mismatches = 0;
    for (size_t j = 0; j < taken.size(); j++) {
        qemt::Record wanted = model.record(first_step + j, settings);
        for (int k = 0; k < qemt::RECORD_WORDS; k++)
            if (taken[j][k] != wanted[k] && mismatches++ < 4)
                bench.check(false, bench.format("%s: record %zu (step %zu) word %d is %04x, reference "
                                                "%04x", tag.c_str(), j, first_step + j, k, taken[j][k],
                                                wanted[k]));
    }
    if (mismatches > 4)
        bench.check(false, bench.format("%s: %d record words differ in all", tag.c_str(), mismatches));
    bench.checks++;
}

// Streaming capture of a few steps, stopped and drained, which returns its
// first step
static uint32_t short_capture(Bench &bench, CaptureHost &host, const ModelTraces &model,
                              const qemt::CaptureSettings &settings, const char *name,
                              uint32_t steps = 12, int shown = 8)
{
    CaptureRun run { bench, host, model, settings, name, shown };
    run.setup();
    host.new_capture();
    uint32_t first = run.write_in_step(CAP_ARM | run.control_bits(), bench.current_step() + 1);
    uint32_t stop  = run.write_in_step(CAP_STOP | run.control_bits(), first + steps);
    qemt::CaptureWindow window(settings);
    for (uint32_t s = first; s < stop; s++)
        window.offer(s, model.record(s, settings), 0, false, false);
    window.stop();
    run.check(window, first);
    return first;
}

// Waits for the first bytes of a capture frame, the offset included, with
// the solver between cycles 40 and 72 when asked, and returns its offset
static uint32_t wait_capture_frame_start(Bench &bench, bool mid_step, const std::string &tag)
{
    sim_time_t limit = bench.now + 50000 * FS_PER_NS;
    size_t     seen  = bench.tx_frame.size();
    for (;;) {
        bench.advance();
        if (bench.now > limit)
            tb_fatal(tag + "no capture frame starts within 50 us");
        size_t size = bench.tx_frame.size();
        bool   fresh = size == 62 && seen < 62;
        seen = size;
        if (!fresh || !bench.tx_enable || bench.tx_frame[52] != 0x83)
            continue;
        if (mid_step && (bench.current_step() == NO_STEP || bench.top->core_cycle < 40 ||
                         bench.top->core_cycle > 72))
            continue;
        const std::vector<uint8_t> &wire = bench.tx_frame;
        return uint32_t(wire[58]) << 24 | uint32_t(wire[59]) << 16 | uint32_t(wire[60]) << 8 | wire[61];
    }
}

static int scenario_capture(Bench &bench)
{
    const Options &options = bench.options;
    std::vector<RegWrite> image = load_inputs(bench);
    ModelTraces model = read_model(options);
    CaptureHost host(bench);
    host.acknowledge = options.plant != "no-ack";
    open_capture(bench, host, image);

    qemt::CaptureSettings triggered;
    choose_probes(bench, model, triggered);
    uint32_t filter = bench.read(REG_FILTER);
    wait_sdram_ready(bench);

    // Solver off rest, then the triggered capture
    bench.start_run();
    bench.run_steps_with_traffic(4);

    triggered.pre  = 3;
    triggered.post = 6;
    uint32_t first = bench.current_step() + 2;
    choose_trigger(model, triggered, first);
    CaptureRun run { bench, host, model, triggered, "triggered" };
    run.setup();
    host.new_capture();
    run.write_in_step(CAP_ARM | run.control_bits(), first);

    qemt::CaptureWindow window(triggered);
    for (uint32_t s = first; !window.ended(); s++)
        window.offer(s, model.record(s, triggered), 0, false, false);
    run.check(window, first);

    // Streaming with the gate levels, DRAIN_WINDOW 8 and STOP
    qemt::CaptureSettings streaming = triggered;
    streaming.streaming    = true;
    streaming.gate_words   = true;
    streaming.enable       = 0;
    streaming.drain_window = 8;
    short_capture(bench, host, model, streaming, "streaming", options.steps / 4);

    // ARM again while a frame of a streaming capture leaves. Acknowledgements
    // stop first, so that none of the old capture arrives after the ARM.
    qemt::CaptureSettings rearm = streaming;
    rearm.drain_window = 32;
    CaptureRun before { bench, host, model, rearm, "before rearm" };
    before.setup();
    host.new_capture();
    uint32_t old_first = before.write_in_step(CAP_ARM | before.control_bits(), bench.current_step() + 1);
    bench.run_steps_with_traffic(6);
    host.acknowledge = false;
    bench.run_for_ns(2000.0);
    uint32_t open_offset = wait_capture_frame_start(bench, true, "capture rearm: ");
    size_t   open_index  = host.frame_log.size();
    uint64_t discarded   = host.discarded, cut = host.cut_frames;
    uint32_t rearm_step  = bench.current_step();
    bench.write(REG_CAP_CONTROL, CAP_ARM | before.control_bits());
    check_taken(bench, host.records, model, rearm, old_first, "capture rearm: taken before the ARM");
    host.new_capture();
    host.acknowledge = true;
    bench.check(bench.current_step() == rearm_step && bench.top->core_cycle < 83,
                bench.format("capture rearm: ARM of step %u answered at cycle %d of step %u", rearm_step,
                             int(bench.top->core_cycle), bench.current_step()));
    bench.check(bench.tx_enable && host.frame_log.size() == open_index && open_offset != 0,
                bench.format("capture rearm: the frame at offset %u was not open when ARM was answered",
                             open_offset));

    CaptureRun after { bench, host, model, rearm, "rearm" };
    uint32_t rearm_stop = after.write_in_step(CAP_STOP | after.control_bits(), rearm_step + 12);
    qemt::CaptureWindow rearm_window(rearm);
    for (uint32_t s = rearm_step; s < rearm_stop; s++)
        rearm_window.offer(s, model.record(s, rearm), 0, false, false);
    rearm_window.stop();
    after.check(rearm_window, rearm_step);

    // The open frame ends whole with the old capture's records, and the new
    // capture sends from offset 0 with nothing discarded
    bench.check(host.cut_frames == cut && host.frame_log.size() > open_index &&
                    host.frame_log[open_index].offset == open_offset,
                bench.format("capture rearm: open frame at offset %u cut or missing", open_offset));
    if (host.frame_log.size() > open_index) {
        uint32_t planted = options.plant == "rearm" ? 1 : 0;
        check_taken(bench, host.frame_log[open_index].records, model, rearm,
                    old_first + open_offset / 64 + planted, "capture rearm: open frame");
    }
    bench.check(host.discarded == discarded + 1,
                bench.format("capture rearm: %llu frames discarded after the ARM, only the open one "
                             "expected", (unsigned long long)(host.discarded - discarded)));

    sim_time_t events_until = bench.now - 20000 * FS_PER_NS;
    bench.run_steps_with_traffic(10);
    check_events(bench, host.events, filter, events_until);
    bench.stop_run();

    printf("capture: %llu capture frames (%llu discarded), %llu acknowledgements, %llu cut frames, "
           "%llu trace lines matched\n", (unsigned long long)host.capture_frames,
           (unsigned long long)host.discarded, (unsigned long long)host.acks,
           (unsigned long long)host.cut_frames, (unsigned long long)bench.lines_compared);
    printf("capture: SDRAM %llu words written, %llu read, %u rule errors\n",
           (unsigned long long)bench.top->sdram_write_words,
           (unsigned long long)bench.top->sdram_read_words, bench.top->sdram_errors);
    printf("capture: %llu checks, %llu misses\n", (unsigned long long)bench.checks,
           (unsigned long long)bench.misses);
    return bench.misses ? 1 : 0;
}

// ============================================================================
// Domain resets in mid-capture
// ============================================================================

static const uint32_t HOLD_SDRAM = 1u << (8 + DOMAIN_SDRAM);

// A capture armed in the next step, with one domain held while one of its
// frames leaves
struct HeldFrame {
    uint32_t first;
    uint32_t offset;
    size_t   index;
    uint64_t cut;
};

static HeldFrame hold_during_frame(CaptureRun &run, int domain, uint32_t hold, const std::string &tag)
{
    Bench       &bench = run.bench;
    CaptureHost &host  = run.host;
    HeldFrame    held;

    run.setup();
    host.new_capture();
    held.first = run.write_in_step(CAP_ARM | run.control_bits(), bench.current_step() + 1);
    bench.run_steps_with_traffic(8);

    held.offset = wait_capture_frame_start(bench, false, tag);
    held.index  = host.frame_log.size();
    held.cut    = host.cut_frames;
    bench.write(REG_CONTROL, CONTROL_RUN | hold);
    bench.check(bench.tx_enable && host.frame_log.size() == held.index,
                tag + bench.format("the frame at offset %u ended before the hold was written", held.offset));
    bench.check(bench.wait_status(domain, true), tag + "STATUS shows the hold");
    return held;
}

// The open frame ends whole with the window records at its offset, and no
// frame starts after it
static void check_held_frame(CaptureRun &run, const HeldFrame &held, uint32_t planted, const std::string &tag)
{
    Bench       &bench = run.bench;
    CaptureHost &host  = run.host;

    sim_time_t limit = bench.now + 20000 * FS_PER_NS;
    while (host.frame_log.size() == held.index && host.cut_frames == held.cut && bench.now < limit)
        bench.advance();
    bench.check(host.cut_frames == held.cut && host.frame_log.size() == held.index + 1 &&
                    host.frame_log[held.index].offset == held.offset,
                tag + bench.format("frame at offset %u open at the hold cut or missing", held.offset));
    if (host.frame_log.size() > held.index)
        check_taken(bench, host.frame_log[held.index].records, run.model, run.settings,
                    held.first + held.offset / 64 + planted, tag + "frame open at the hold");
    check_taken(bench, host.records, run.model, run.settings, held.first, tag + "records taken before the hold");
}

static void reset_sdram_trial(Bench &bench, CaptureHost &host, const ModelTraces &model,
                              const qemt::CaptureSettings &settings, int gap)
{
    std::string tag = bench.format("sdram gap %d: ", gap);
    CaptureRun run { bench, host, model, settings, "sdram" };
    HeldFrame  held = hold_during_frame(run, DOMAIN_SDRAM, HOLD_SDRAM, tag);
    uint32_t status = bench.read(REG_CAP_STATUS);
    bench.check((status & (STATUS_ARMED | STATUS_WRITTEN | STATUS_DRAINED | CAP_SDRAM_READY | 0x20)) == 0,
                tag + bench.format("CAP_STATUS %02x while held, armed, written, drained, lost and "
                                   "ready must read 0", status));
    bench.expect_error(true, REG_CAP_CONTROL, CAP_ARM | run.control_bits(), tag + "ARM while held");

    check_held_frame(run, held, bench.options.plant == "reset-frame" ? 1 : 0, tag);
    uint64_t frames = host.capture_frames;
    bench.run_steps_with_traffic(3);

    // Release, ARM in the first cycles after it, refused until ready
    bench.write(REG_CONTROL, CONTROL_RUN);
    Response answer = bench.access(true, REG_CAP_CONTROL, CAP_ARM | run.control_bits(), gap);
    bench.check(answer.err, tag + "ARM after the release answered without hb_err, SDRAM not ready");
    bench.check(!(bench.read(REG_CAP_STATUS) & STATUS_ARMED), tag + "armed after a refused ARM");
    for (int tries = 0; !(bench.read(REG_CAP_STATUS) & CAP_SDRAM_READY); tries++) {
        if (tries > 300)
            tb_fatal(tag + "SDRAM not ready 300 us after the release");
        bench.run_for_ns(1000.0);
    }
    bench.check(host.capture_frames == frames,
                tag + bench.format("%llu capture frames sent after the hold",
                                   (unsigned long long)(host.capture_frames - frames)));
    short_capture(bench, host, model, settings, "after sdram reset");
}

static void reset_host_trial(Bench &bench, CaptureHost &host, const ModelTraces &model,
                             const qemt::CaptureSettings &settings, int gap)
{
    std::string tag = bench.format("host gap %d: ", gap);
    CaptureRun run { bench, host, model, settings, "host" };
    run.setup();
    host.new_capture();
    uint32_t first = run.write_in_step(CAP_ARM | run.control_bits(), bench.current_step() + 1);
    bench.run_steps_with_traffic(6);

    // Reset while a capture frame leaves
    sim_time_t limit = bench.now + 50000 * FS_PER_NS;
    while (!(bench.tx_enable && bench.tx_frame.size() > 60 && bench.tx_frame[52] == 0x83)) {
        bench.advance();
        if (bench.now > limit)
            tb_fatal(tag + "no capture frame leaves within 50 us");
    }
    uint32_t step_at = bench.current_step();
    int      cycle_at = bench.top->core_cycle;
    host.expect_no_drops = false;
    check_taken(bench, host.records, model, settings, first, tag + "records taken before the reset");
    bench.top->host_reset = 1;
    bench.run_for_ns(3000.0);
    bench.check(!bench.top->core_running, tag + "solver still running 3 us into the clk_host reset");
    uint32_t last = bench.step_start_time.rbegin()->first;
    bench.check(last == step_at || (cycle_at >= 80 && last == step_at + 1),
                tag + bench.format("reset at cycle %d of step %u, last step %u", cycle_at, step_at, last));
    bench.top->host_reset = 0;
    while (bench.top->domain_reset & 1)
        bench.advance();

    // First access after the release, refused or served
    qemt::CaptureWindow window(settings);
    for (uint32_t s = first; s <= last; s++)
        window.offer(s, model.record(s, settings), 0, false, false);
    window.stop();
    Response answer = bench.access(false, CAP_WRITTEN, 0, gap);
    bench.check(answer.err || answer.rdata == window.written(),
                tag + bench.format("WRITTEN after the release %u, reference %llu", answer.rdata,
                                   (unsigned long long)window.written()));
    bench.check(bench.read(CAP_WRITTEN) == window.written(), tag + "WRITTEN after the solver stop");
    bench.check(!(bench.read(REG_CAP_STATUS) & STATUS_ARMED), tag + "armed after the solver stop");

    // The drain stays stopped once the host is known again
    uint64_t frames = host.capture_frames;
    host.event_seq  = 0;
    host.lost_since = 0;
    host.sync();
    bench.run_for_ns(50000.0);
    bench.check(host.capture_frames == frames,
                tag + bench.format("%llu capture frames of the stopped capture after the release",
                                   (unsigned long long)(host.capture_frames - frames)));

    bench.start_run();
    bench.run_steps_with_traffic(3);
    short_capture(bench, host, model, settings, "after host reset");
}

static const uint32_t HOLD_SOLVER = 1u << (8 + DOMAIN_SOLVER);

// The held solver answers no register access, so the waits here carry no
// background traffic.
static void reset_solver_trial(Bench &bench, CaptureHost &host, const ModelTraces &model,
                               qemt::CaptureSettings &settings, const std::vector<RegWrite> &image,
                               int gap)
{
    std::string tag = bench.format("solver gap %d: ", gap);
    CaptureRun run { bench, host, model, settings, "solver" };
    HeldFrame  held = hold_during_frame(run, DOMAIN_SOLVER, HOLD_SOLVER, tag);
    bench.expect_held_error(false, CAP_WRITTEN, 0, tag + "WRITTEN while held");
    bench.expect_held_error(true, REG_CAP_CONTROL, CAP_ARM | run.control_bits(), tag + "ARM while held");

    check_held_frame(run, held, 0, tag);
    uint64_t frames = host.capture_frames;
    bench.run_for_ns(20000.0);

    // Release, then a write of an idle field 'gap' cycles after it
    bench.write(REG_CONTROL, 0);
    Response answer = bench.access(true, CAP_PRE, 5, gap);
    bench.check(bench.wait_status(DOMAIN_SOLVER, false), tag + "STATUS shows the release");
    uint32_t pre = bench.read(CAP_PRE);
    bench.check(pre == (answer.err ? 0u : 5u),
                tag + bench.format("first access %s, CAP_PRE reads %u", answer.err ? "refused" : "served", pre));
    uint32_t status = bench.read(REG_CAP_STATUS), written = bench.read(CAP_WRITTEN);
    uint32_t window = bench.read(CAP_DRAIN_WINDOW);
    bench.check((status & STATUS_ARMED) == 0 && written == 0 && window == 1024,
                tag + bench.format("CAP_STATUS %02x, WRITTEN %u and DRAIN_WINDOW %u after the release, "
                                   "not armed, 0 and 1,024 expected", status, written, window));

    // The probe table and CAP_SCALE share a block RAM, which the reset keeps
    int changed = 0;
    for (int k = 0; k < 32; k++) {
        uint32_t probe = bench.read(REG_PROBE + k) & 0x1ff, scale = bench.read(CAP_SCALE + k);
        changed += probe != settings.probe[k] || scale != uint8_t(settings.scale[k]);
    }
    bench.check(changed == 0, tag + bench.format("%d probe table or CAP_SCALE entries changed by the reset",
                                                 changed));

    // Restart from the image, no frame of the old capture
    bench.load_image(image, true);
    choose_probes(bench, model, settings);
    bench.start_run();
    bench.run_steps_with_traffic(3);
    bench.check(host.capture_frames == frames,
                tag + bench.format("%llu capture frames of the stopped capture after the release",
                                   (unsigned long long)(host.capture_frames - frames)));
    short_capture(bench, host, model, settings, "after solver reset");
}

static int scenario_capture_resets(Bench &bench)
{
    const Options &options = bench.options;
    std::vector<RegWrite> image = load_inputs(bench);
    if (options.domain != "sdram" && options.domain != "host" && options.domain != "solver")
        tb_fatal("capture-resets needs --domain sdram, host or solver");
    ModelTraces model = read_model(options);
    CaptureHost host(bench);
    open_capture(bench, host, image);
    qemt::CaptureSettings settings;
    choose_probes(bench, model, settings);
    settings.streaming    = true;
    settings.gate_words   = true;
    settings.drain_window = 8;
    wait_sdram_ready(bench);
    bench.start_run();
    bench.run_steps_with_traffic(3);

    for (int gap = 0; gap < options.gaps; gap++) {
        if (options.domain == "sdram")
            reset_sdram_trial(bench, host, model, settings, gap);
        else if (options.domain == "solver")
            reset_solver_trial(bench, host, model, settings, image, gap);
        else
            reset_host_trial(bench, host, model, settings, gap);
    }
    bench.stop_run();
    printf("capture resets %s: %d trials, %llu capture frames, %llu cut frames, %llu checks, %llu misses\n",
           options.domain.c_str(), options.gaps, (unsigned long long)host.capture_frames,
           (unsigned long long)host.cut_frames, (unsigned long long)bench.checks,
           (unsigned long long)bench.misses);
    return bench.misses ? 1 : 0;
}

// ============================================================================
// Both streams at full rate with frames lost
// ============================================================================

static const uint32_t LINK_RX_ERROR       = 1;
static const uint32_t LINK_CAP_FRAMES     = 7;
static const uint32_t LINK_CAP_RECORDS    = 8;
static const uint32_t LINK_CAP_ACKS       = 9;
static const uint32_t LINK_EVENT_FRAMES   = 10;
static const uint32_t LINK_EVENTS_SENT    = 11;
static const uint32_t LINK_EVENTS_DROPPED = 12;

static int scenario_capture_full(Bench &bench)
{
    const Options &options = bench.options;
    std::vector<RegWrite> image = load_inputs(bench);
    ModelTraces model = read_model(options);
    CaptureHost host(bench);
    open_capture(bench, host, image);

    // The filter at its longest. Every edge of the stimulus lies before
    // 480 ns, so the filtered levels are settled at the sample point.
    const uint32_t filter = 16;
    bench.write(REG_FILTER, filter);
    qemt::CaptureSettings settings;
    choose_probes(bench, model, settings);
    settings.streaming  = true;
    settings.gate_words = true;
    wait_sdram_ready(bench);

    host.expect_no_drops = false;
    host.lose_capture    = { 97, 40 };
    host.lose_ack        = { 23, 5 };
    host.lose_event      = { 29, 7 };
    bench.start_run();
    bench.run_steps_with_traffic(3);

    // Stream for the given steps, then stop the solver and drain
    CaptureRun run { bench, host, model, settings, "full rate" };
    run.setup();
    host.new_capture();
    uint64_t written_before = bench.top->sdram_write_words;
    sim_time_t armed_at = bench.now;
    uint64_t   event_bytes = host.event_bytes;
    host.largest_event_frame = 0;
    uint32_t first = run.write_in_step(CAP_ARM | run.control_bits(), bench.current_step() + 1);
    uint32_t stop  = run.write_in_step(CAP_STOP | run.control_bits(), first + options.steps);
    double   streamed_us = double(bench.now - armed_at) / FS_PER_NS / 1000.0;
    double   event_rate  = double(host.event_bytes - event_bytes) / streamed_us;
    bench.check(host.largest_event_frame == 128,
                bench.format("full rate: event frames of at most %u events while streaming, the credit "
                             "never limits them", host.largest_event_frame));
    bench.stop_run();

    qemt::CaptureWindow window(settings);
    for (uint32_t s = first; s < stop; s++)
        window.offer(s, model.record(s, settings), 0, false, false);
    window.stop();
    run.check(window, first);

    // Exactly 32 words per record reach the ring, so no event enters it
    uint64_t ring_words = bench.top->sdram_write_words - written_before;
    bench.check(ring_words == 32 * window.written(),
                bench.format("full rate: %llu words written to the SDRAM for %llu records",
                             (unsigned long long)ring_words, (unsigned long long)window.written()));

    // Events come to rest, then the drop count closes the tally
    uint64_t   frames = host.event_frames;
    sim_time_t quiet  = bench.now, limit = bench.now + 5000000 * FS_PER_NS;
    while (bench.now - quiet < 200000 * FS_PER_NS) {
        bench.run_for_ns(10000.0);
        if (host.event_frames != frames) {
            frames = host.event_frames;
            quiet  = bench.now;
        }
        if (bench.now > limit)
            tb_fatal("full rate: event frames still leave 5 ms after the solver stopped");
    }
    uint32_t dropped = host.link_read(LINK_EVENTS_DROPPED);
    EventTally tally = check_events(bench, host.sent_events, filter, bench.now, true);
    uint32_t counted = dropped + (options.plant == "drops" ? 1 : 0);
    bench.check(tally.edges == host.sent_events.size() + counted && tally.passed_over == counted,
                bench.format("full rate: %zu edges driven, %zu events sent and %u dropped, %zu edges "
                             "without an event", tally.edges, host.sent_events.size(), counted,
                             tally.passed_over));
    bench.check(dropped > 0, "full rate: no event dropped, the case does not reach the event limit");
    bench.check(host.seq_gaps == host.lost_event_frames,
                bench.format("full rate: seq gaps %llu for %llu event frames lost",
                             (unsigned long long)host.seq_gaps,
                             (unsigned long long)host.lost_event_frames));
    bench.check(host.last_dropped <= dropped,
                bench.format("full rate: last event frame counts %u drops, EVENTS_DROPPED %u",
                             host.last_dropped, dropped));

    // Link counters against the wire
    uint64_t records_sent = 0;
    for (const CaptureFrame &seen : host.frame_log)
        records_sent += seen.records.size();
    struct { uint32_t counter; uint64_t wire; const char *name; } counters[] = {
        { LINK_RX_ERROR,     host.damaged_acks,       "RX_ERROR" },
        { LINK_CAP_FRAMES,   host.capture_frames,     "CAP_FRAMES" },
        { LINK_CAP_RECORDS,  records_sent,            "CAP_RECORDS" },
        { LINK_CAP_ACKS,     host.acks - host.damaged_acks, "CAP_ACKS" },
        { LINK_EVENT_FRAMES, host.event_frames,       "EVENT_FRAMES" },
        { LINK_EVENTS_SENT,  host.sent_events.size(), "EVENTS_SENT" },
    };
    for (const auto &entry : counters) {
        uint32_t value = host.link_read(entry.counter);
        bench.check(value == uint32_t(entry.wire), bench.format("full rate: %s %u, %llu on the wire",
                                                                 entry.name, value,
                                                                 (unsigned long long)entry.wire));
    }
    bench.check(host.lost_capture > 0 && host.damaged_acks > 0 && host.lost_event_frames > 0,
                "full rate: the run lost no capture frame, acknowledgement or event frame");

    printf("full rate: %u records in %.1f us, %llu SDRAM words written, %llu read\n",
           uint32_t(window.written()), streamed_us, (unsigned long long)ring_words,
           (unsigned long long)bench.top->sdram_read_words);
    printf("full rate: %llu capture frames (%llu lost, %llu discarded), %llu acknowledgements "
           "(%llu damaged)\n", (unsigned long long)host.capture_frames,
           (unsigned long long)host.lost_capture, (unsigned long long)host.discarded,
           (unsigned long long)host.acks, (unsigned long long)host.damaged_acks);
    printf("full rate: %llu event frames (%llu lost), %zu events sent, %u dropped, %zu edges, "
           "event frames %.1f MB/s while streaming\n", (unsigned long long)host.event_frames,
           (unsigned long long)host.lost_event_frames, host.sent_events.size(), dropped, tally.edges,
           event_rate);
    printf("full rate: %llu checks, %llu misses\n", (unsigned long long)bench.checks,
           (unsigned long long)bench.misses);
    return bench.misses ? 1 : 0;
}

// ============================================================================
// Every probe in the late record words
// ============================================================================

// Words 25 to 31 are read at cycles 20 to 26 of the next step, when the
// tile is already computing v of that step. The first tables rotate v of
// nodes 0, 1 and 6 of every tile through each of these words. The others
// put seven probes there and the 25 that follow into words 0 to 24, so that
// every probe is read late in one capture and early in the one before.
static const int LATE_WORD = 25;

static std::vector<std::array<uint32_t, 32>> late_word_tables(std::vector<uint32_t> probes)
{
    std::vector<uint32_t> first;
    for (uint32_t tile = 0; tile < 4; tile++)
        for (uint32_t node : { 0u, 1u, 6u }) {
            uint32_t probe = tile << 7 | node;
            auto     found = std::find(probes.begin(), probes.end(), probe);
            if (found == probes.end())
                tb_fatal("capture-probes: " + ModelTraces::probe_name(probe) + " does not move in the model");
            probes.erase(found);
            first.push_back(probe);
        }
    probes.insert(probes.begin(), first.begin(), first.end());

    std::vector<std::array<uint32_t, 32>> tables;
    for (size_t t = 0; t < first.size(); t++) {
        std::array<uint32_t, 32> table;
        for (int k = 0; k < 32; k++)
            table[k] = k >= LATE_WORD ? first[(t + k - LATE_WORD) % first.size()]
                                      : probes[(first.size() + LATE_WORD * t + k) % probes.size()];
        tables.push_back(table);
    }

    const size_t late = 32 - LATE_WORD;
    for (size_t t = 0; t < (probes.size() + late - 1) / late; t++) {
        std::array<uint32_t, 32> table;
        for (int k = 0; k < 32; k++) {
            size_t place = k >= LATE_WORD ? k - LATE_WORD : late + k;
            table[k] = probes[(late * t + place) % probes.size()];
        }
        tables.push_back(table);
    }
    return tables;
}

struct WordTally {
    uint32_t           records = 0, differ = 0, next_step = 0;
    std::set<uint32_t> probes;
    std::string        first;
};

static int scenario_capture_probes(Bench &bench)
{
    const Options &options = bench.options;
    std::vector<RegWrite> image = load_inputs(bench);
    ModelTraces model = read_model(options);
    if (model.source.empty())
        tb_fatal("capture-probes needs --expect-source");
    CaptureHost host(bench);
    host.expect_no_drops = false;
    open_capture(bench, host, image);
    wait_sdram_ready(bench);

    std::vector<uint32_t>                 probes = moving_probes(model, { 0u, 1u, 2u, 3u });
    std::vector<std::array<uint32_t, 32>> tables = late_word_tables(probes);
    bench.start_run();
    bench.run_steps_with_traffic(3);

    // One short streaming capture per table, without gate words
    std::array<WordTally, 32> tally;
    std::set<uint32_t>        blind;
    for (size_t t = 0; t < tables.size(); t++) {
        qemt::CaptureSettings settings;
        settings.streaming = true;
        settings.probe     = tables[t];
        for (int k = 0; k < 32; k++)
            settings.scale[k] = full_range_scale(model, settings.probe[k], 0);
        write_probe_table(bench, settings);
        std::string name  = bench.format("probes %zu", t);
        uint32_t    first = short_capture(bench, host, model, settings, name.c_str(), options.steps, 2);

        for (size_t j = 0; j < host.records.size(); j++) {
            uint32_t     step   = first + uint32_t(j);
            qemt::Record wanted = model.record(step, settings);
            qemt::Record next   = model.record(step + 1, settings);
            for (int k = 0; k < 32; k++) {
                WordTally &word = tally[k];
                word.records++;
                if (host.records[j][k] != wanted[k]) {
                    if (word.differ++ == 0)
                        word.first = bench.format("step %u holds %04x for %04x of %s", step, host.records[j][k],
                                                  wanted[k], ModelTraces::probe_name(settings.probe[k]).c_str());
                    word.next_step += host.records[j][k] == next[k];
                    word.probes.insert(settings.probe[k]);
                }
            }
        }

        // A late probe whose code never changes from one step to the next
        // cannot show a read of the next step.
        for (int k = LATE_WORD; k < 32; k++) {
            bool changes = false;
            for (uint32_t s = first; s < first + options.steps && !changes; s++)
                changes = model.record(s, settings)[k] != model.record(s + 1, settings)[k];
            if (!changes)
                blind.insert(settings.probe[k]);
        }
    }

    // Words that differ, with the probes that they held
    for (int k = 0; k < 32; k++) {
        const WordTally &word = tally[k];
        std::string names;
        for (uint32_t probe : word.probes)
            names += (names.empty() ? "" : ", ") + ModelTraces::probe_name(probe);
        bench.check(word.differ == 0,
                    bench.format("capture probes: word %d differs in %u of %u records, %u of them hold the "
                                 "code of the next step, first %s (%s)", k, word.differ, word.records,
                                 word.next_step, word.first.c_str(), names.c_str()));
    }
    for (uint32_t tile = 0; tile < 4; tile++)
        for (uint32_t node : { 0u, 1u, 6u })
            bench.check(!blind.count(tile << 7 | node),
                        "capture probes: " + ModelTraces::probe_name(tile << 7 | node) +
                            " keeps its code from step to step in its late word, so a late read is not seen");
    bench.stop_run();

    std::string steady;
    for (uint32_t probe : blind)
        steady += (steady.empty() ? "" : ", ") + ModelTraces::probe_name(probe);
    printf("capture probes: %zu tables, %u records of 32 words, late probes that keep their code: %s\n",
           tables.size(), tally[0].records, steady.empty() ? "none" : steady.c_str());
    printf("capture probes: %llu checks, %llu misses\n", (unsigned long long)bench.checks,
           (unsigned long long)bench.misses);
    return bench.misses ? 1 : 0;
}
