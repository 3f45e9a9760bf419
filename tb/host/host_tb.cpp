// ============================================================================
// host_tb.cpp  Pin-level self-checking testbench of host_port
// ============================================================================

#include <algorithm>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <fstream>
#include <sstream>

#include "host_bench.h"

Checks checks;

// ============================================================================
// Test context
// ============================================================================

class Test {
public:
    Bench&             bench;
    ReferenceDevice    model;
    std::mt19937_64    rng;
    Endpoint           host;
    std::vector<Bytes> expected;
    size_t             frames_checked   = 0;
    size_t             accesses_checked = 0;

    Test(Bench& b, uint64_t seed) : bench(b), rng(seed * 0x9e3779b97f4a7c15ULL + 1)
    {
        host = {0x020000000001ULL | ((rng() & 0xffff) << 16), 0xc0a80a01,
                uint16_t(49152 + rng() % 16000)};
        configure((0x02ULL << 40) | (rng() & 0xffffffffffULL), 0x0a000000 | (rng() & 0xfffffe));
    }

    // ------------------------------------------------------------------------
    // Setup
    // ------------------------------------------------------------------------

    void configure(uint64_t mac, uint32_t ip)
    {
        model.mac = mac;
        model.ip  = ip;
        bench.set_device(mac, ip);
    }

    void preload(uint32_t address, uint32_t value)
    {
        model.memory[address] = value;
        bench.memory[address] = value;
    }

    void fault(uint32_t address)
    {
        model.faults.insert(address);
        bench.faults.insert(address);
    }

    void power_up()
    {
        bench.run_cycles(8);
        bench.release_reset();
        bool up = bench.run_until([&] { return bool(bench.top->phy_rst_n); },
                                  Bench::PHY_RESET_CYCLES + 50);
        checks.expect(TIMEOUT, up, "phy_rst_n still low %d cycles after the release",
                      Bench::PHY_RESET_CYCLES + 50);
        bench.run_cycles(20);
    }

    // ------------------------------------------------------------------------
    // Host frames
    // ------------------------------------------------------------------------

    UdpShape random_shape()
    {
        UdpShape s;
        s.identification = rng();
        s.flags_fragment = (rng() & 1) ? 0x4000 : 0;
        s.tos            = (rng() % 4 == 0) ? 0xb8 : 0;
        s.ttl            = 1 + rng() % 255;
        s.udp_checksum   = rng() & 1;
        return s;
    }

    Bytes frame_for(const Payload& p, const Endpoint& from, const UdpShape& shape)
    {
        return udp_frame(from, model.mac, model.ip, encode_payload(p), shape);
    }

    Bytes frame_for(const Payload& p) { return frame_for(p, host, random_shape()); }

    uint16_t seq() const { return model.expected; }

    int send(const Bytes& frame, int rx_error_at = -1, int gap = 12, bool to_model = true)
    {
        int id = bench.queue_frame(frame, rx_error_at, gap);
        if (to_model)
            for (Bytes& answer : model.receive(frame, rx_error_at >= 0)) expected.push_back(answer);
        return id;
    }

    void transact(const Payload& p)
    {
        send(frame_for(p));
        settle();
    }

    std::vector<uint32_t> random_words(size_t count)
    {
        std::vector<uint32_t> words(count);
        for (uint32_t& w : words) w = uint32_t(rng());
        return words;
    }

    // ------------------------------------------------------------------------
    // Waiting and comparing
    // ------------------------------------------------------------------------

    bool drained()
    {
        return bench.rx_idle() && bench.tx_frames.size() >= expected.size()
               && bench.accesses.size() >= model.accesses.size() && !bench.bus_busy()
               && !bench.tx_in_frame;
    }

    void wait_drained(uint64_t timeout)
    {
        if (drained()) return;
        uint64_t limit = checks.planted(TIMEOUT) ? 1 : timeout;
        bool ok = bench.run_until([&] { return drained(); }, limit);
        checks.expect(TIMEOUT, ok,
                      "no progress after %llu cycles: %zu of %zu frames, %zu of %zu accesses",
                      (unsigned long long)limit, bench.tx_frames.size(), expected.size(),
                      bench.accesses.size(), model.accesses.size());
    }

    void settle(uint64_t timeout = 40000, uint64_t quiet = 400)
    {
        wait_drained(timeout);
        bench.run_cycles(quiet);
        compare_frames();
        compare_accesses();
    }

    void settle_unordered(uint64_t timeout = 40000)
    {
        wait_drained(timeout);
        bench.run_cycles(400);
        compare_frames_unordered();
        compare_accesses();
    }

    static std::string first_difference(const Bytes& got, const Bytes& want)
    {
        size_t i = 0;
        while (i < got.size() && i < want.size() && got[i] == want[i]) i++;
        char text[120];
        snprintf(text, sizeof text, "first difference at byte %zu (%zu and %zu bytes)", i,
                 got.size(), want.size());
        return text;
    }

    bool frame_matches(const Bytes& got, Bytes want, const char* where, size_t index)
    {
        if (checks.planted(TX_FRAME)) want[want.size() / 2] ^= 0x01;
        return checks.expect(TX_FRAME, got == want, "%s frame %zu: got %s; expected %s; %s",
                             where, index, describe_frame(got).c_str(),
                             describe_frame(want).c_str(), first_difference(got, want).c_str());
    }

    void compare_frames()
    {
        size_t end = std::max(expected.size(), bench.tx_frames.size());
        for (; frames_checked < end; frames_checked++) {
            size_t i = frames_checked;
            if (i >= bench.tx_frames.size())
                checks.expect(TX_FRAME, false, "frame %zu missing: %s", i,
                              describe_frame(expected[i]).c_str());
            else if (i >= expected.size())
                checks.expect(TX_FRAME, false, "unexpected frame %zu: %s", i,
                              describe_frame(bench.tx_frames[i].bytes).c_str());
            else
                frame_matches(bench.tx_frames[i].bytes, expected[i], "answer", i);
        }
    }

    void compare_frames_unordered()
    {
        std::vector<Bytes> got, want;
        for (size_t i = frames_checked; i < bench.tx_frames.size(); i++)
            got.push_back(bench.tx_frames[i].bytes);
        for (size_t i = frames_checked; i < expected.size(); i++) want.push_back(expected[i]);

        // Responses leave in execution order even when ARP replies and NAKs go first.
        std::vector<Bytes> got_responses, want_responses;
        for (const Bytes& f : got)
            if (f.size() > 44 && f[44] == TYPE_RESPONSE) got_responses.push_back(f);
        for (const Bytes& f : want)
            if (f.size() > 44 && f[44] == TYPE_RESPONSE) want_responses.push_back(f);
        bool order = got_responses.size() == want_responses.size();
        for (size_t i = 0; order && i < got_responses.size(); i++)
            order = get16(got_responses[i], 46) == get16(want_responses[i], 46);
        checks.expect(TX_FRAME, order, "responses out of execution order");

        if (!want.empty() && checks.planted(TX_FRAME)) want[0][want[0].size() / 2] ^= 1;
        for (const Bytes& w : want) {
            auto it = std::find(got.begin(), got.end(), w);
            if (checks.expect(TX_FRAME, it != got.end(), "missing in burst: %s",
                              describe_frame(w).c_str()))
                got.erase(it);
        }
        for (const Bytes& g : got)
            checks.expect(TX_FRAME, false, "unexpected in burst: %s", describe_frame(g).c_str());
        frames_checked = std::max(expected.size(), bench.tx_frames.size());
    }

    bool access_matches(const BusAccess& got, BusAccess want, size_t index)
    {
        if (checks.planted(BUS_ACCESS)) want.data ^= 0x100;
        bool ok = got.write == want.write && got.address == want.address
                  && got.data == want.data && got.error == want.error;
        return checks.expect(BUS_ACCESS, ok, "access %zu: got %s; expected %s", index,
                             describe_access(got).c_str(), describe_access(want).c_str());
    }

    void compare_accesses()
    {
        size_t end = std::max(model.accesses.size(), bench.accesses.size());
        for (; accesses_checked < end; accesses_checked++) {
            size_t i = accesses_checked;
            if (i >= bench.accesses.size())
                checks.expect(BUS_ACCESS, false, "access %zu missing: %s", i,
                              describe_access(model.accesses[i]).c_str());
            else if (i >= model.accesses.size())
                checks.expect(BUS_ACCESS, false, "unexpected access %zu: %s", i,
                              describe_access(bench.accesses[i].access).c_str());
            else
                access_matches(bench.accesses[i].access, model.accesses[i], i);
        }
    }

    size_t writes_to(uint32_t address) const
    {
        size_t n = 0;
        for (const ObservedAccess& a : bench.accesses)
            n += a.access.write && a.access.address == address;
        return n;
    }

    void expect_single_write(uint32_t address)
    {
        size_t wanted = checks.planted(BUS_ACCESS) ? 2 : 1;
        size_t n = writes_to(address);
        checks.expect(BUS_ACCESS, n == wanted, "%zu bus writes to %06x, %zu expected", n, address,
                      wanted);
    }

    // The word gap is checked from the acknowledge of one write to the
    // request of the next.
    void check_word_timing(size_t first, size_t last)
    {
        int64_t widest = -1;
        for (size_t i = first; i + 1 < last && i + 1 < bench.accesses.size(); i++) {
            const ObservedAccess& a = bench.accesses[i];
            const ObservedAccess& b = bench.accesses[i + 1];
            int64_t gap = int64_t(b.first_edge) - int64_t(a.ack_edge) - 1;
            int64_t limit = checks.planted(BUS_TIMING) ? -1 : 3;
            checks.expect(BUS_TIMING, gap <= limit,
                          "%lld idle cycles between block write words %06x and %06x",
                          (long long)gap, a.access.address, b.access.address);
            widest = std::max(widest, gap);
        }
        if (last - first >= 2)
            printf("  block of %zu words: at most %lld idle cycles between words\n", last - first,
                   (long long)widest);
    }

    // Counters that the reference cannot know are read raw. The rest of the
    // response is still compared.
    uint32_t read_counter_raw(int counter)
    {
        send(frame_for(make_request(CMD_LINK_READ, seq(), counter)));
        size_t index = expected.size() - 1;
        bench.run_until([&] { return bench.tx_frames.size() > index; }, 20000);
        uint32_t value = 0;
        if (bench.tx_frames.size() > index && bench.tx_frames[index].bytes.size() >= 62) {
            value = get32(bench.tx_frames[index].bytes, 58);
            Bytes& want = expected[index];
            want.resize(want.size() - 4);
            for (int i = 0; i < 4; i++) want[58 + i] = uint8_t(value >> (24 - 8 * i));
            append_fcs(want);
        }
        settle();
        return value;
    }

    void read_counters(std::initializer_list<int> list)
    {
        for (int c : list) transact(make_request(CMD_LINK_READ, seq(), c));
    }

    // After a reset the reference follows what the bus really saw.
    void reconcile_after_reset()
    {
        size_t seen = bench.accesses.size();
        for (; accesses_checked < std::min(seen, model.accesses.size()); accesses_checked++)
            access_matches(bench.accesses[accesses_checked].access,
                           model.accesses[accesses_checked], accesses_checked);
        accesses_checked = seen;
        if (model.accesses.size() > seen) model.accesses.resize(seen);
        while (model.accesses.size() < seen) model.accesses.push_back(bench.accesses[model.accesses.size()].access);
        model.memory = bench.memory;
        if (expected.size() > bench.tx_frames.size()) expected.resize(bench.tx_frames.size());
        compare_frames();
        model.reset();
    }

    void finish()
    {
        bench.run_cycles(1500);
        compare_frames();
        compare_accesses();

        std::set<uint32_t> addresses;
        for (auto& [a, v] : model.memory) addresses.insert(a);
        for (auto& [a, v] : bench.memory) addresses.insert(a);
        bool first = true;
        for (uint32_t a : addresses) {
            uint32_t want = model.read_memory(a);
            if (first && checks.planted(MEMORY)) want ^= 1;
            first = false;
            uint32_t got = bench.memory.count(a) ? bench.memory[a] : 0;
            checks.expect(MEMORY, got == want, "memory %06x holds %08x, %08x expected", a, got,
                          want);
        }
    }
};

static Bytes with_new_fcs(Bytes frame)
{
    frame.resize(frame.size() - 4);
    append_fcs(frame);
    return frame;
}

// ============================================================================
// Scenarios
// ============================================================================

static void scenario_arp(Test& t)
{
    t.power_up();
    ReferenceDevice& m = t.model;
    Endpoint h = t.host;

    // Requests that are answered
    t.send(arp_frame(BROADCAST_MAC, h.mac, 1, h.mac, h.ip, 0, m.ip));
    t.settle();
    t.send(arp_frame(BROADCAST_MAC, h.mac, 1, 0x0200000000aaULL, 0xc0a80a63, 0, m.ip));
    t.settle();
    t.send(arp_frame(m.mac, h.mac, 1, h.mac, h.ip, 0x123456789abcULL, m.ip));
    t.settle();
    Bytes padded = arp_frame(BROADCAST_MAC, h.mac, 1, h.mac, h.ip, 0, m.ip);
    for (size_t i = 42; i < 60; i++) padded[i] = uint8_t(t.rng());
    t.send(with_new_fcs(padded));
    t.settle();

    // Requests that are not
    t.send(arp_frame(BROADCAST_MAC, h.mac, 1, h.mac, h.ip, 0, m.ip ^ 1));
    t.send(arp_frame(m.mac, h.mac, 2, h.mac, h.ip, m.mac, m.ip));
    t.send(arp_frame(0x020000000077ULL, h.mac, 1, h.mac, h.ip, 0, m.ip));
    Bytes sizes = arp_frame(BROADCAST_MAC, h.mac, 1, h.mac, h.ip, 0, m.ip);
    sizes[18] = 8;
    t.send(with_new_fcs(sizes));
    Bytes protocol = arp_frame(BROADCAST_MAC, h.mac, 1, h.mac, h.ip, 0, m.ip);
    set16(protocol, 16, 0x86dd);
    t.send(with_new_fcs(protocol));
    Bytes hardware = arp_frame(BROADCAST_MAC, h.mac, 1, h.mac, h.ip, 0, m.ip);
    set16(hardware, 14, 6);
    t.send(with_new_fcs(hardware));
    t.settle();

    // A reply still answers after the ignored ones
    t.send(arp_frame(BROADCAST_MAC, h.mac, 1, h.mac, h.ip, 0, m.ip));
    t.settle();
    t.read_counters({RX_GOOD, RX_IGNORED, RX_ERROR});
}

static void scenario_read_write(Test& t)
{
    t.preload(0x000000, 0x51454d54);
    uint32_t preloaded = 0x100000 + (t.rng() & 0xfff);
    t.preload(preloaded, uint32_t(t.rng()));
    t.power_up();

    t.transact(make_request(CMD_SYNC, uint16_t(t.rng()), 0));

    uint32_t a = t.rng() & 0xffffff;
    uint32_t b = t.rng() & 0xffffff;
    t.transact(make_request(CMD_WRITE, t.seq(), a, {uint32_t(t.rng())}));
    t.transact(make_request(CMD_READ, t.seq(), a));
    t.transact(make_request(CMD_WRITE, t.seq(), b, {uint32_t(t.rng())}));
    t.transact(make_request(CMD_READ, t.seq(), b));
    t.transact(make_request(CMD_READ, t.seq(), 0));
    t.transact(make_request(CMD_READ, t.seq(), preloaded));
    t.transact(make_request(CMD_READ, t.seq(), 0x0badad));
    t.transact(make_request(CMD_WRITE, t.seq(), 0xffffff, {0xa5a5f00f}));
    t.transact(make_request(CMD_READ, t.seq(), 0xffffff));
    t.transact(make_request(CMD_WRITE, t.seq(), a, {uint32_t(t.rng())}));
    t.transact(make_request(CMD_READ, t.seq(), a));

    for (uint32_t counter : {0u, 1u, 2u, 3u, 4u, 5u, 6u, 7u, 0x123456u})
        t.transact(make_request(CMD_LINK_READ, t.seq(), counter));
}

static void scenario_block_write(Test& t)
{
    t.bench.delay_min = 0;
    t.bench.delay_max = 0;
    t.power_up();

    struct Block { uint32_t address; size_t words; };
    std::vector<Block> blocks = {{0xffff80, 256}, {uint32_t(t.rng() & 0xffffff), 1},
                                 {uint32_t(t.rng() & 0xffffff), 100},
                                 {uint32_t(t.rng() & 0xffffff), 17}};
    for (const Block& block : blocks) {
        size_t first = t.bench.accesses.size();
        t.transact(make_request(CMD_BLOCK_WRITE, t.seq(), block.address, t.random_words(block.words)));
        t.check_word_timing(first, t.bench.accesses.size());
    }

    // Read back across the wrap
    for (uint32_t address : {0xffff80u, 0xffffc0u, 0xffffffu, 0x000000u, 0x00007fu, 0x000080u})
        t.transact(make_request(CMD_READ, t.seq(), address));
    t.transact(make_request(CMD_READ, t.seq(), (blocks[2].address + 99) & 0xffffff));

    // Counts outside 1 to 256, and a count that disagrees with the words
    Payload too_many = make_request(CMD_BLOCK_WRITE, t.seq(), 0x2000, t.random_words(257));
    t.send(t.frame_for(too_many));
    Payload none = make_request(CMD_BLOCK_WRITE, t.seq(), 0x2000);
    none.count = 0;
    t.send(t.frame_for(none));
    Payload short_block = make_request(CMD_BLOCK_WRITE, t.seq(), 0x2000, t.random_words(4));
    short_block.count = 3;
    t.send(t.frame_for(short_block));
    t.settle();

    // Under random stalls
    t.bench.delay_max = 9;
    size_t first = t.bench.accesses.size();
    t.transact(make_request(CMD_BLOCK_WRITE, t.seq(), 0x3000, t.random_words(64)));
    t.check_word_timing(first, t.bench.accesses.size());
    t.transact(make_request(CMD_READ, t.seq(), 0x303f));
}

static void scenario_sequence(Test& t)
{
    t.power_up();
    uint32_t address = 0x010000 + (t.rng() & 0xff);

    // Expected number executes, copies replay
    Bytes first = t.frame_for(make_request(CMD_WRITE, t.seq(), address, {0xcafe0001}));
    t.send(first);
    t.settle();
    t.send(first);
    t.settle();
    t.send(t.frame_for(make_request(CMD_WRITE, 0, address, {0xcafe0001})));
    t.settle();
    t.expect_single_write(address);

    // Damaged frames of each class change nothing
    Bytes damaged = first;
    damaged[55] ^= 0x80;
    t.send(damaged);
    t.send(first, 40);
    UdpShape bad_sum = t.random_shape();
    bad_sum.udp_checksum = true;
    bad_sum.udp_checksum_xor = 0x8000;
    t.send(t.frame_for(make_request(CMD_WRITE, 0, address, {0xcafe0001}), t.host, bad_sum));
    t.send(t.frame_for(make_request(CMD_SYNC, 0x1234, 0)), 20);
    UdpShape bad_header = t.random_shape();
    bad_header.ip_checksum_xor = 0x0400;
    t.send(t.frame_for(make_request(CMD_WRITE, 9, 0x020000, {9}), t.host, bad_header));
    Payload long_sync = make_request(CMD_SYNC, 0x1235, 0);
    long_sync.words.push_back(0);
    t.send(t.frame_for(long_sync));
    t.settle();
    t.expect_single_write(address);

    // Other numbers
    for (uint16_t s : {uint16_t(5), uint16_t(0xffff), uint16_t(0x8001), uint16_t(2)})
        t.transact(make_request(CMD_WRITE, s, 0x020000, {s}));
    t.transact(make_request(CMD_READ, 7, 0x020000));
    t.transact(make_request(CMD_SYNC, 0x4242, 0));

    // SYNC leaves the kept response alone
    t.send(first);
    t.settle();
    t.expect_single_write(address);

    t.transact(make_request(CMD_READ, t.seq(), address));

    // Stale copy of 0 after 1 executed
    t.send(first);
    t.settle();
    t.expect_single_write(address);

    // A replayed read carries the data of its execution
    Bytes read = t.frame_for(make_request(CMD_READ, t.seq(), address));
    t.send(read);
    t.settle();
    t.send(read);
    t.settle();

    t.read_counters({REPLAYS, NAKS, RX_GOOD});
}

static void scenario_lost_response(Test& t)
{
    t.power_up();

    // Lost response to a write
    uint32_t address = 0x004000 + (t.rng() & 0xff);
    Bytes write = t.frame_for(make_request(CMD_WRITE, t.seq(), address, {uint32_t(t.rng())}));
    t.send(write);
    t.settle();
    t.send(write);
    t.settle();
    t.expect_single_write(address);

    // Lost response to a block write
    uint32_t block = 0x005000;
    Bytes block_write = t.frame_for(make_request(CMD_BLOCK_WRITE, t.seq(), block, t.random_words(64)));
    t.send(block_write);
    t.settle();
    t.send(block_write);
    t.settle();
    for (uint32_t i = 0; i < 64; i += 21) t.expect_single_write(block + i);

    // Lost request, damaged on the way
    uint32_t again = 0x006000;
    Bytes request = t.frame_for(make_request(CMD_WRITE, t.seq(), again, {0x600d600d}));
    Bytes damaged = request;
    damaged[60] ^= 0x04;
    t.send(damaged);
    t.settle();
    Bytes cut(request.begin(), request.begin() + 50);
    t.send(cut);
    t.settle();
    t.send(request);
    t.settle();
    t.expect_single_write(again);

    // Lost response to a read
    Bytes read = t.frame_for(make_request(CMD_READ, t.seq(), block + 5));
    t.send(read);
    t.settle();
    t.send(read);
    t.settle();
    t.transact(make_request(CMD_READ, t.seq(), again));
}

// Each bad frame would write its own address with the expected number if
// it were taken, so one that slips through shows on the bus.
static void scenario_bad_frames(Test& t)
{
    t.power_up();
    ReferenceDevice& m = t.model;
    int index = 0;

    auto base = [&](uint8_t command = CMD_WRITE) {
        index++;
        std::vector<uint32_t> words;
        if (command == CMD_WRITE) words = {uint32_t(0xbad00000 + index)};
        return make_request(command, t.seq(), 0x000400 + index, words);
    };
    auto shaped = [&](const Payload& p, const std::function<void(UdpShape&)>& change) {
        UdpShape s = t.random_shape();
        change(s);
        return t.frame_for(p, t.host, s);
    };
    auto drop = [&](const char* name, const Bytes& frame, int rx_error_at = -1) {
        std::string outcome;
        ReferenceDevice probe = m;
        probe.receive(frame, rx_error_at >= 0, &outcome);
        checks.expect(SELF_TEST, outcome != "executed", "bad frame '%s' taken by the reference",
                      name);
        t.send(frame, rx_error_at);
        t.settle(40000, 300);
    };

    // Receive errors
    Bytes f = t.frame_for(base());
    f.back() ^= 0x01;
    drop("FCS", f);
    f = t.frame_for(base());
    f[50] ^= 0x10;
    drop("payload bit", f);
    drop("RX_ER in header", t.frame_for(base()), 30);
    f = t.frame_for(base());
    drop("RX_ER in FCS", f, int(f.size()) - 1);
    f = t.frame_for(base());
    drop("cut at 10", Bytes(f.begin(), f.begin() + 10));
    f = t.frame_for(base());
    drop("cut at 40", Bytes(f.begin(), f.begin() + 40));
    f = t.frame_for(base());
    drop("cut before FCS", Bytes(f.begin(), f.end() - 4));
    f = t.frame_for(base());
    drop("one byte short", Bytes(f.begin(), f.end() - 1));
    drop("runt", shaped(base(CMD_READ), [](UdpShape& s) { s.pad = false; }));
    drop("1519 bytes", shaped(base(), [](UdpShape& s) { s.frame_length = 1519; }));
    drop("1522 bytes", shaped(base(), [](UdpShape& s) { s.frame_length = 1522; }));
    drop("2112 bytes", shaped(base(), [](UdpShape& s) { s.frame_length = 2112; }));
    drop("4168 bytes", shaped(base(), [](UdpShape& s) { s.frame_length = 4168; }));

    // Ethernet and IPv4 rules
    drop("other MAC", shaped(base(), [](UdpShape& s) {
        s.use_dest_mac = true;
        s.dest_mac_override = 0x02000000beefULL;
    }));
    drop("broadcast IPv4", shaped(base(), [](UdpShape& s) {
        s.use_dest_mac = true;
        s.dest_mac_override = BROADCAST_MAC;
    }));
    drop("multicast", shaped(base(), [](UdpShape& s) {
        s.use_dest_mac = true;
        s.dest_mac_override = 0x01005e000001ULL;
    }));
    drop("ethertype", shaped(base(), [](UdpShape& s) { s.ethertype = 0x86dd; }));
    drop("VLAN", shaped(base(), [](UdpShape& s) { s.vlan_tag = true; }));
    drop("IHL 6", shaped(base(), [](UdpShape& s) { s.version_ihl = 0x46; }));
    drop("version 6", shaped(base(), [](UdpShape& s) { s.version_ihl = 0x65; }));
    drop("total length 20", shaped(base(), [](UdpShape& s) { s.total_length_delta = -24; }));
    drop("total length past end", shaped(base(), [](UdpShape& s) { s.total_length_delta = 40; }));
    drop("total length short", shaped(base(), [](UdpShape& s) { s.total_length_delta = -4; }));
    drop("MF", shaped(base(), [](UdpShape& s) { s.flags_fragment = 0x2000; }));
    drop("offset", shaped(base(), [](UdpShape& s) { s.flags_fragment = 0x4001; }));
    drop("TCP", shaped(base(), [](UdpShape& s) { s.protocol = 6; }));
    drop("IP checksum", shaped(base(), [](UdpShape& s) { s.ip_checksum_xor = 0x0001; }));
    drop("IP checksum inverted", shaped(base(), [](UdpShape& s) { s.ip_checksum_xor = 0xffff; }));
    drop("other IP", shaped(base(), [](UdpShape& s) { s.dest_ip_xor = 0x00000001; }));
    drop("other network", shaped(base(), [](UdpShape& s) { s.dest_ip_xor = 0xff000000; }));

    // UDP rules
    drop("port 20806", shaped(base(), [](UdpShape& s) { s.dest_port = 20806; }));
    drop("port swapped", shaped(base(), [](UdpShape& s) { s.dest_port = 0x4551; }));
    drop("UDP length long", shaped(base(), [](UdpShape& s) { s.udp_length_delta = 4; }));
    drop("UDP length short", shaped(base(), [](UdpShape& s) { s.udp_length_delta = -4; }));
    drop("UDP checksum", shaped(base(), [](UdpShape& s) {
        s.udp_checksum = true;
        s.udp_checksum_xor = 0x0100;
    }));

    // Request rules
    Payload p = base();
    p.magic = 0x4551;
    drop("magic", t.frame_for(p));
    p = base();
    p.type = TYPE_RESPONSE;
    drop("type response", t.frame_for(p));
    p = base();
    p.type = TYPE_CAPTURE_ACK;
    drop("capture acknowledgement", t.frame_for(p));
    p = base();
    p.command = 5;
    drop("command 5", t.frame_for(p));
    p = base();
    p.command = 0x82;
    drop("command 0x82", t.frame_for(p));
    p = base();
    p.count = 2;
    drop("WRITE count 2", t.frame_for(p));
    p = base();
    p.words.push_back(0x12345678);
    drop("WRITE two words", t.frame_for(p));
    p = base(CMD_READ);
    p.count = 0;
    drop("READ count 0", t.frame_for(p));
    p = base(CMD_READ);
    p.words.push_back(0x12345678);
    drop("READ with data", t.frame_for(p));
    p = base(CMD_SYNC);
    p.count = 1;
    drop("SYNC count 1", t.frame_for(p));
    p = base(CMD_LINK_READ);
    p.words.push_back(0);
    drop("LINK_READ with data", t.frame_for(p));
    p = base();
    p.address |= 0x01000000;
    drop("address bit 24", t.frame_for(p));
    p = base(CMD_BLOCK_WRITE);
    p.count = 0;
    drop("BLOCK_WRITE count 0", t.frame_for(p));

    // Nothing advanced the number
    t.transact(make_request(CMD_WRITE, t.seq(), 0x000400, {0x600dbeef}));
    t.read_counters({RX_ERROR, RX_IGNORED, RX_GOOD, RX_OVERFLOW});
}

static void scenario_accept_corners(Test& t)
{
    t.power_up();
    auto shaped = [&](const Payload& p, const Endpoint& from,
                      const std::function<void(UdpShape&)>& change) {
        UdpShape s = t.random_shape();
        change(s);
        return t.frame_for(p, from, s);
    };

    // Header values that the rules ignore
    t.send(shaped(make_request(CMD_WRITE, t.seq(), 0x100, {1}), t.host,
                  [](UdpShape& s) { s.flags_fragment = 0; }));
    t.settle();
    t.send(shaped(make_request(CMD_WRITE, t.seq(), 0x101, {2}), t.host, [](UdpShape& s) {
        s.tos = 0xff;
        s.ttl = 1;
        s.identification = 0xffff;
    }));
    t.settle();
    t.send(shaped(make_request(CMD_WRITE, t.seq(), 0x102, {3}), t.host,
                  [](UdpShape& s) { s.udp_checksum = false; }));
    t.settle();

    // A checksum that computes to zero goes out as 0xffff. The data word
    // is chosen to make the sum come out that way.
    Payload p = make_request(CMD_WRITE, t.seq(), 0x103, {0});
    UdpShape no_sum;
    no_sum.udp_checksum = false;
    Bytes f = udp_frame(t.host, t.model.mac, t.model.ip, encode_payload(p), no_sum);
    uint32_t sum = udp_pseudo_sum(t.host.ip, t.model.ip, get16(f, 38));
    p.words[0] = 0xffff - ones_fold(ones_sum(&f[34], get16(f, 38), sum));
    UdpShape with_sum;
    Bytes all_ones = udp_frame(t.host, t.model.mac, t.model.ip, encode_payload(p), with_sum);
    checks.expect(SELF_TEST, get16(all_ones, 40) == 0xffff, "UDP checksum %04x, 0xffff wanted",
                  get16(all_ones, 40));
    t.send(all_ones);
    t.settle();

    // Padding after the datagram, up to the largest frame
    t.send(shaped(make_request(CMD_WRITE, t.seq(), 0x104, {5}), t.host, [](UdpShape& s) {
        s.frame_length = 1518;
        s.pad_byte = 0xa5;
    }));
    t.settle();
    t.send(shaped(make_request(CMD_READ, t.seq(), 0x104), t.host, [](UdpShape& s) {
        s.frame_length = 200;
        s.pad_byte = 0xff;
    }));
    t.settle();

    // Answers go to the sender of the latest accepted request
    Endpoint second = {0x02000000b0b0ULL, 0xc0a80a33, 40001};
    Endpoint third  = {0x02000000c0c0ULL, 0xc0a80a44, 40002};
    t.send(t.frame_for(make_request(CMD_WRITE, t.seq(), 0x105, {6}), second, t.random_shape()));
    t.settle();
    t.send(t.frame_for(make_request(CMD_READ, uint16_t(t.seq() + 9), 0x105), third, t.random_shape()));
    t.settle();
    Endpoint moved = t.host;
    moved.port = uint16_t(moved.port + 1);
    t.send(t.frame_for(make_request(CMD_WRITE, uint16_t(t.seq() - 1), 0x105, {6}), moved,
                       t.random_shape()));
    t.settle();
    t.send(t.frame_for(make_request(CMD_SYNC, 0x7777, 0), third, t.random_shape()));
    t.settle();
    t.transact(make_request(CMD_READ, t.seq(), 0x105));
}

static void scenario_back_to_back(Test& t)
{
    t.power_up();
    ReferenceDevice& m = t.model;
    Endpoint h = t.host;

    // Mixed frames at the minimum gap
    t.send(t.frame_for(make_request(CMD_WRITE, t.seq(), 0x800, {0x11})));
    Bytes bad = t.frame_for(make_request(CMD_WRITE, t.seq(), 0x801, {0x22}));
    bad[45] ^= 0x40;
    t.send(bad);
    t.send(arp_frame(BROADCAST_MAC, h.mac, 1, h.mac, h.ip, 0, m.ip));
    UdpShape other = t.random_shape();
    other.use_dest_mac = true;
    other.dest_mac_override = 0x020000001234ULL;
    t.send(t.frame_for(make_request(CMD_WRITE, t.seq(), 0x802, {0x33}), h, other));
    t.send(t.frame_for(make_request(CMD_READ, t.seq(), 0x800)));
    t.send(t.frame_for(make_request(CMD_SYNC, 0x1111, 0)));
    t.send(t.frame_for(make_request(CMD_LINK_READ, t.seq(), RX_GOOD)));
    UdpShape port = t.random_shape();
    port.dest_port = 1234;
    t.send(t.frame_for(make_request(CMD_WRITE, t.seq(), 0x803, {0x44}), h, port));
    t.send(t.frame_for(make_request(CMD_BLOCK_WRITE, t.seq(), 0x810, t.random_words(4))));
    t.send(t.frame_for(make_request(CMD_READ, t.seq(), 0x813)));
    t.settle_unordered();

    // Sixteen requests in a row
    for (int i = 0; i < 16; i++) {
        uint32_t address = 0x900 + i / 2;
        if (i & 1)
            t.send(t.frame_for(make_request(CMD_READ, t.seq(), address)));
        else
            t.send(t.frame_for(make_request(CMD_WRITE, t.seq(), address, {uint32_t(t.rng())})));
    }
    t.settle();

    // Requests and ARP interleaved
    for (int i = 0; i < 8; i++) {
        t.send(t.frame_for(make_request(CMD_WRITE, t.seq(), 0xa00 + i, {uint32_t(i)})));
        t.send(arp_frame(BROADCAST_MAC, h.mac, 1, h.mac, h.ip, 0, m.ip));
    }
    t.settle_unordered();
    t.read_counters({RX_GOOD, RX_ERROR, RX_IGNORED, TX_DROPPED});
}

static void scenario_bus_stall(Test& t)
{
    t.bench.delay_min = 0;
    t.bench.delay_max = 40;
    t.bench.long_stall_permille = 15;
    t.bench.long_stall_cycles = 600;
    for (uint32_t a : {0x200005u, 0x200011u, 0x20003fu, 0x7f0000u}) t.fault(a);
    t.power_up();

    // Errors are counted and every word is issued
    t.transact(make_request(CMD_BLOCK_WRITE, t.seq(), 0x200000, t.random_words(64)));
    t.transact(make_request(CMD_READ, t.seq(), 0x200005));
    t.transact(make_request(CMD_READ, t.seq(), 0x200006));
    t.transact(make_request(CMD_WRITE, t.seq(), 0x7f0000, {1}));
    t.transact(make_request(CMD_READ, t.seq(), 0x7f0000));

    // A copy that arrives while its request executes is replayed
    Bytes block = t.frame_for(make_request(CMD_BLOCK_WRITE, t.seq(), 0x210000, t.random_words(48)));
    t.send(block);
    t.send(block);
    t.settle();
    t.expect_single_write(0x210000);
    t.expect_single_write(0x21002f);

    // SYNC and the next request wait for the one executing
    t.send(t.frame_for(make_request(CMD_BLOCK_WRITE, t.seq(), 0x220000, t.random_words(32))));
    t.send(t.frame_for(make_request(CMD_SYNC, 0x5555, 0)));
    t.settle();
    t.send(t.frame_for(make_request(CMD_BLOCK_WRITE, t.seq(), 0x230000, t.random_words(32))));
    t.send(t.frame_for(make_request(CMD_READ, t.seq(), 0x23001f)));
    t.settle();

    // Long stalls on every access
    t.bench.long_stall_permille = 1000;
    t.bench.long_stall_cycles = 250;
    t.transact(make_request(CMD_BLOCK_WRITE, t.seq(), 0x240000, t.random_words(4)));
    t.transact(make_request(CMD_READ, t.seq(), 0x240003));
}

// A frame that starts before the receive side leaves reset is dropped whole,
// one that starts later is taken. Within one rgmii_rxc cycle of the third
// edge either outcome is accepted, but it must be whole.
static void scenario_reset_release(Test& t)
{
    t.power_up();
    const int offsets[] = {-70, -40, -10, -9, -8, -5, -3, -2, -1, 0, 1, 2, 3, 5, 9};
    uint32_t address = 0x070000;

    for (int offset : offsets) {
        t.transact(make_request(CMD_WRITE, t.seq(), address + 0x100, {uint32_t(t.rng())}));
        t.transact(make_request(CMD_WRITE, t.seq(), address + 0x101, {uint32_t(t.rng())}));

        // The last two offsets get a reset pulse of one and two cycles
        uint64_t hold = offset == 5 ? 1 : offset == 9 ? 2 : 24 + t.rng() % 8;
        uint64_t assert_cycle  = t.bench.host_cycle + 120;
        uint64_t release_cycle = assert_cycle + hold;
        int64_t  release_time  = t.bench.host_edge_time(release_cycle);
        uint64_t third_edge    = t.bench.rx_edges_until(release_time) + 3;
        uint64_t start_edge    = third_edge + offset;

        uint32_t target = address + 0x200 + uint32_t(offset + 100);
        Payload p = make_request(CMD_WRITE, 0, target, {uint32_t(t.rng())});
        Bytes frame = t.frame_for(p);
        size_t frames_before = t.bench.tx_frames.size();
        size_t writes_before = t.writes_to(target);
        int frame_id = t.bench.schedule_frame(frame, start_edge);

        t.bench.run_until([&] { return t.bench.host_cycle >= assert_cycle; }, 1000);
        t.bench.assert_reset();
        t.bench.release_reset_at(release_cycle);
        t.bench.run_until([&] { return !t.bench.release_cycle_pending; }, 200);
        checks.expect(SELF_TEST, t.bench.release_time == release_time
                                     && t.bench.rx_edges + 3 == third_edge,
                      "release at %lld fs after rxc edge %llu, %lld fs and edge %llu planned",
                      (long long)t.bench.release_time, (unsigned long long)t.bench.rx_edges,
                      (long long)release_time, (unsigned long long)(third_edge - 3));
        t.reconcile_after_reset();

        t.bench.run_until([&] { return t.bench.rx_idle(); }, 2000);
        t.bench.run_cycles(600);
        checks.expect(SELF_TEST, t.bench.frame_start_edge[frame_id] == start_edge,
                      "frame started at rxc edge %llu, %llu planned",
                      (unsigned long long)t.bench.frame_start_edge[frame_id],
                      (unsigned long long)start_edge);

        size_t writes = t.writes_to(target) - writes_before;
        size_t answers = t.bench.tx_frames.size() - frames_before;
        bool taken   = writes == 1 && answers == 1;
        bool dropped = writes == 0 && answers == 0;
        bool must_drop = offset <= -2;
        bool must_take = offset >= 2;
        bool ok = (taken && !must_drop) || (dropped && !must_take);
        if (checks.planted(RESET_WHOLE)) ok = !ok;
        checks.expect(RESET_WHOLE, ok,
                      "frame starting %d rgmii_rxc cycles from the third edge after release: "
                      "%zu writes, %zu answers",
                      offset, writes, answers);

        if (taken) t.expected.push_back(t.model.receive(frame, false)[0]);
        t.compare_frames();
        t.compare_accesses();

        // A fresh device answers the probe
        t.transact(make_request(CMD_SYNC, uint16_t(0x5000 + offset), 0));
        t.transact(make_request(CMD_READ, t.seq(), target));
    }
}

static void scenario_reset_exec(Test& t)
{
    t.power_up();
    t.transact(make_request(CMD_WRITE, t.seq(), 0x300000, {1}));
    t.transact(make_request(CMD_WRITE, t.seq(), 0x300001, {2}));

    t.bench.delay_min = 8;
    t.bench.delay_max = 8;
    uint16_t stale = t.seq();
    Bytes block = t.frame_for(make_request(CMD_BLOCK_WRITE, stale, 0x310000, t.random_words(200)));
    size_t before = t.bench.accesses.size();
    t.send(block);
    t.send(t.frame_for(make_request(CMD_WRITE, uint16_t(stale + 1), 0x320000, {0x5ca1e})));

    // Reset with a word on the bus and the next request in the receive FIFO
    bool midway = t.bench.run_until(
        [&] { return t.bench.accesses.size() >= before + 60 && t.bench.bus_busy(); }, 20000);
    checks.expect(TIMEOUT, midway, "block write never reached word 60");
    t.bench.assert_reset();
    t.bench.run_cycles(16);
    uint64_t release_cycle = t.bench.host_cycle + 1;
    int64_t release_time = t.bench.host_edge_time(release_cycle);
    uint64_t third_edge = t.bench.rx_edges_until(release_time) + 3;

    // The host retries the request whose answer never came
    Bytes retry = block;
    t.bench.schedule_frame(retry, third_edge + 2);
    t.bench.release_reset_at(release_cycle);
    t.bench.run_until([&] { return !t.bench.release_cycle_pending; }, 10);
    t.reconcile_after_reset();
    size_t written = t.bench.accesses.size() - before;
    checks.expect(BUS_ACCESS, written >= 60 && written < 200,
                  "%zu words of the interrupted block written", written);

    for (Bytes& answer : t.model.receive(retry, false)) t.expected.push_back(answer);
    t.settle(40000, 3000);

    t.transact(make_request(CMD_SYNC, 0x0bad, 0));
    t.transact(make_request(CMD_WRITE, t.seq(), 0x320000, {0xf00d}));
    t.expect_single_write(0x320000);
    t.transact(make_request(CMD_READ, t.seq(), 0x310000));
    t.read_counters({RX_GOOD, RX_IGNORED, NAKS, REPLAYS});
}

static void scenario_reset_tx(Test& t)
{
    t.power_up();

    // Reset while a response is on the wire
    t.transact(make_request(CMD_WRITE, t.seq(), 0x400000, {0x1234}));
    t.send(t.frame_for(make_request(CMD_READ, t.seq(), 0x400000)));
    bool sending = t.bench.run_until(
        [&] { return t.bench.tx_in_frame && t.bench.tx_bytes.size() >= 30; }, 20000);
    checks.expect(TIMEOUT, sending, "response never started");
    t.bench.assert_reset();
    t.bench.run_cycles(10);
    t.bench.release_reset();
    t.reconcile_after_reset();
    t.bench.run_cycles(2000);
    checks.expect(TX_FRAME, t.bench.cut_frames.size() == 1, "%zu frames cut by the reset, 1 expected",
                  t.bench.cut_frames.size());
    t.compare_frames();

    t.transact(make_request(CMD_READ, t.seq(), 0x400000));

    // Reset while an access waits for hb_ack
    t.bench.long_stall_permille = 1000;
    t.bench.long_stall_cycles = 5000;
    t.send(t.frame_for(make_request(CMD_WRITE, t.seq(), 0x410000, {0x77})));
    bool waiting = t.bench.run_until([&] { return t.bench.bus_busy(); }, 20000);
    checks.expect(TIMEOUT, waiting, "write never reached the bus");
    t.bench.run_cycles(50);
    uint64_t abandoned = t.bench.abandoned;
    t.bench.assert_reset();
    t.bench.run_cycles(3);
    uint64_t release_cycle = t.bench.host_cycle + 1;
    uint64_t third_edge = t.bench.rx_edges_until(t.bench.host_edge_time(release_cycle)) + 3;
    Bytes first = t.frame_for(make_request(CMD_WRITE, 0, 0x420000, {0x88}));
    t.bench.schedule_frame(first, third_edge + 2);
    t.bench.release_reset_at(release_cycle);
    t.bench.run_until([&] { return !t.bench.release_cycle_pending; }, 10);
    checks.expect(BUS_ACCESS, t.bench.abandoned == abandoned + 1,
                  "the stalled access was not outstanding at the reset");
    t.bench.long_stall_permille = 0;
    t.reconcile_after_reset();
    t.model.memory.erase(0x410000);
    for (Bytes& answer : t.model.receive(first, false)) t.expected.push_back(answer);
    t.settle();
    t.expect_single_write(0x420000);
    checks.expect(BUS_ACCESS, t.writes_to(0x410000) == 0, "abandoned write completed later");
    t.read_counters({RX_GOOD, RX_ERROR, NAKS});
}

// Frames that arrive while a slow block write executes fill the receive
// FIFO. Each is either taken later or counted as lost.
static void flood_during_block(Test& t, uint32_t address, int frames)
{
    t.send(t.frame_for(make_request(CMD_BLOCK_WRITE, t.seq(), address, t.random_words(256))));
    UdpShape port = t.random_shape();
    port.dest_port = 7;
    for (int i = 0; i < frames; i++)
        t.send(t.frame_for(make_request(CMD_WRITE, t.seq(), address + 0x1000 + i, {uint32_t(i)}),
                           t.host, port),
               -1, 12, false);
    t.settle(80000);
}

static void scenario_overflow(Test& t)
{
    t.bench.delay_min = 30;
    t.bench.delay_max = 30;
    t.power_up();

    // Fewer than 32 lost in a row, counted exactly
    const int flood = 60;
    flood_during_block(t, 0x500000, flood);
    t.bench.delay_max = t.bench.delay_min = 0;
    uint32_t overflow = t.read_counter_raw(RX_OVERFLOW);
    uint32_t ignored  = t.read_counter_raw(RX_IGNORED);
    uint32_t errors   = t.read_counter_raw(RX_ERROR);
    uint32_t total    = checks.planted(FRAME_ACCOUNT) ? flood + 1 : flood;
    checks.expect(FRAME_ACCOUNT, overflow >= 1 && overflow + ignored == total && errors == 0,
                  "%d frames sent during the block write: RX_OVERFLOW %u, RX_IGNORED %u, "
                  "RX_ERROR %u",
                  total, overflow, ignored, errors);
    printf("  overflow: RX_OVERFLOW %u RX_IGNORED %u of %d\n", overflow, ignored, flood);
    t.transact(make_request(CMD_WRITE, t.seq(), 0x520000, {0x1}));
    t.transact(make_request(CMD_READ, t.seq(), 0x5000ff));

    // The frame cut by the full FIFO carries the overflow bit in its marker,
    // and the marker counts up to 31 frames lost behind it. A longer episode
    // therefore adds 31 or 32.
    const int long_flood = 100;
    t.bench.delay_min = t.bench.delay_max = 40;
    flood_during_block(t, 0x600000, long_flood);
    t.bench.delay_max = t.bench.delay_min = 0;
    uint32_t overflow_after = t.read_counter_raw(RX_OVERFLOW);
    uint32_t ignored_after  = t.read_counter_raw(RX_IGNORED);
    uint32_t lost = long_flood - (ignored_after - ignored);
    uint32_t counted = overflow_after - overflow;
    checks.expect(FRAME_ACCOUNT, lost > 32 && (counted == 31 || counted == 32),
                  "%u of %d frames not taken, RX_OVERFLOW grew by %u", lost, long_flood, counted);
    printf("  saturation: %u lost, RX_OVERFLOW +%u\n", lost, counted);
    t.transact(make_request(CMD_READ, t.seq(), 0x6000ff));
}

// The parser drains frames that queued behind a slow block write faster
// than the transmitter sends their answers, so the ARP and NAK slots fill.
static void scenario_slot_drop(Test& t)
{
    t.bench.delay_min = 20;
    t.bench.delay_max = 20;
    t.power_up();
    ReferenceDevice& m = t.model;
    const int burst = 12;

    auto answers_after = [&](size_t first) {
        t.bench.run_until(
            [&] {
                return t.bench.rx_idle() && !t.bench.bus_busy()
                       && t.bench.accesses.size() >= t.model.accesses.size();
            },
            40000);
        t.bench.run_cycles(3000);
        return std::vector<TxFrame>(t.bench.tx_frames.begin() + first, t.bench.tx_frames.end());
    };

    // ARP requests
    t.send(t.frame_for(make_request(CMD_BLOCK_WRITE, t.seq(), 0x700000, t.random_words(128))));
    size_t first = t.expected.size();
    Bytes arp = arp_frame(BROADCAST_MAC, t.host.mac, 1, t.host.mac, t.host.ip, 0, m.ip);
    for (int i = 0; i < burst; i++) t.send(arp, -1, 12, false);
    std::vector<TxFrame> got = answers_after(first);
    Bytes reply = device_arp_reply(m.mac, m.ip, t.host.mac, t.host.ip);
    size_t replies = 0;
    for (const TxFrame& f : got) {
        replies++;
        t.frame_matches(f.bytes, reply, "ARP burst", replies);
        t.expected.push_back(f.bytes);
    }
    t.frames_checked = t.expected.size();
    uint32_t dropped = t.read_counter_raw(TX_DROPPED);
    uint32_t total = checks.planted(FRAME_ACCOUNT) ? burst + 1 : burst;
    checks.expect(FRAME_ACCOUNT, dropped >= 1 && replies + dropped == total,
                  "%d ARP requests: %zu replies, TX_DROPPED %u", total, replies, dropped);
    printf("  ARP: %zu replies, TX_DROPPED %u\n", replies, dropped);

    // NAK-class requests
    t.send(t.frame_for(make_request(CMD_BLOCK_WRITE, t.seq(), 0x710000, t.random_words(128))));
    first = t.expected.size();
    uint16_t expected_number = t.seq();
    std::vector<Bytes> naks;
    for (int i = 0; i < burst; i++) {
        uint16_t number = uint16_t(0x6000 + i);
        t.send(t.frame_for(make_request(CMD_SYNC, number, 0)), -1, 12, false);
        naks.push_back(device_udp_frame(m.mac, m.ip, t.host,
                                        make_nak(CMD_SYNC, number, NAK_SYNC, expected_number)));
    }
    got = answers_after(first);
    size_t sent = 0, next = 0;
    for (const TxFrame& f : got) {
        while (next < naks.size() && naks[next] != f.bytes) next++;
        checks.expect(TX_FRAME, next < naks.size(), "NAK burst: unexpected or reordered %s",
                      describe_frame(f.bytes).c_str());
        next++;
        sent++;
        t.expected.push_back(f.bytes);
    }
    t.frames_checked = t.expected.size();
    uint32_t dropped_after = t.read_counter_raw(TX_DROPPED);
    checks.expect(FRAME_ACCOUNT, dropped_after > dropped && sent + dropped_after - dropped == burst,
                  "%d SYNC requests: %zu NAKs, TX_DROPPED grew by %u", burst, sent,
                  dropped_after - dropped);
    printf("  NAK: %zu sent, TX_DROPPED +%u\n", sent, dropped_after - dropped);
    t.transact(make_request(CMD_READ, t.seq(), 0x71007f));
}

// The expected number wraps from 0xffff to 0 after 65,536 executions. The
// requests go in groups of 16, which the transmitter keeps up with.
static void scenario_sequence_wrap(Test& t)
{
    t.bench.delay_min = 0;
    t.bench.delay_max = 0;
    t.power_up();
    UdpShape shape;
    shape.udp_checksum = false;

    while (t.seq() != 0xfff0 || t.expected.empty()) {
        for (int i = 0; i < 16 && t.seq() != 0xfff0; i++)
            t.send(t.frame_for(make_request(CMD_LINK_READ, t.seq(), RX_GOOD), t.host, shape));
        t.settle(40000, 0);
    }
    for (int i = 0; i < 15; i++) t.transact(make_request(CMD_LINK_READ, t.seq(), REPLAYS));

    // Around the wrap
    Bytes last = t.frame_for(make_request(CMD_WRITE, t.seq(), 0x0fffff, {0xffff}));
    t.send(last);
    t.settle();
    t.send(last);
    t.settle();
    t.transact(make_request(CMD_SYNC, 0xffff, 0));
    t.transact(make_request(CMD_WRITE, 0xfffe, 0x0ffffe, {0xfffe}));
    Bytes zero = t.frame_for(make_request(CMD_WRITE, t.seq(), 0x100000, {0}));
    t.send(zero);
    t.settle();
    t.send(zero);
    t.settle();
    t.send(last);
    t.settle();
    t.expect_single_write(0x0fffff);
    t.expect_single_write(0x100000);
    t.read_counters({REPLAYS, NAKS});
}

static void scenario_self_test(Test& t)
{
    const char* digits = "123456789";
    uint32_t crc = crc32_ieee((const uint8_t*)digits, 9);
    uint32_t want = checks.planted(SELF_TEST) ? 0xcbf43927 : 0xcbf43926;
    checks.expect(SELF_TEST, crc == want, "CRC-32 check value %08x", crc);

    Bytes header = parse_hex("450000730000400040110000c0a80001c0a800c7");
    uint16_t sum = ~ones_fold(ones_sum(header.data(), header.size())) & 0xffff;
    checks.expect(SELF_TEST, sum == 0xb861, "IPv4 checksum %04x, b861 expected", sum);

    Payload p = make_request(CMD_WRITE, 0, 0x42, {7});
    std::string outcome;
    ReferenceDevice probe = t.model;
    probe.receive(t.frame_for(p), false, &outcome);
    checks.expect(SELF_TEST, outcome == "executed", "reference outcome '%s'", outcome.c_str());
    Bytes answer = device_udp_frame(t.model.mac, t.model.ip, t.host,
                                    make_response(CMD_WRITE, 0, 1, 0x42, 0, 0));
    checks.expect(SELF_TEST, answer.size() == 66 && fcs_good(answer), "response of %zu bytes",
                  answer.size());
    Bytes arp = device_arp_reply(t.model.mac, t.model.ip, t.host.mac, t.host.ip);
    checks.expect(SELF_TEST, arp.size() == 64 && fcs_good(arp), "ARP reply of %zu bytes", arp.size());
}

// ============================================================================
// Case files
// ============================================================================

struct CaseLine {
    std::string kind;
    Bytes       bytes;
    int         rx_error = -1;
    uint32_t    first    = 0;
    uint32_t    second   = 0;
    int         number   = 0;
};

static std::vector<CaseLine> read_case(const std::string& path)
{
    std::ifstream in(path);
    if (!in) {
        checks.expect(CASE_REFERENCE, false, "cannot open %s", path.c_str());
        return {};
    }
    std::vector<CaseLine> lines;
    std::string text;
    int number = 0;
    while (std::getline(in, text)) {
        number++;
        std::istringstream words(text);
        CaseLine line;
        line.number = number;
        if (!(words >> line.kind) || line.kind[0] == '#') continue;
        std::string a, b, c;
        words >> a >> b >> c;
        if (line.kind == "send" || line.kind == "expect" || line.kind == "may") {
            line.bytes = parse_hex(a);
            if (b == "rx_error") line.rx_error = std::stoi(c);
        } else if (line.kind == "device") {
            line.bytes  = parse_hex(a);
            line.first  = std::stoul(b, nullptr, 16);
        } else if (line.kind == "idle") {
            line.first = std::stoul(a);
        } else if (line.kind == "write" || line.kind == "read" || line.kind == "memory") {
            line.first  = std::stoul(a, nullptr, 16);
            line.second = std::stoul(b, nullptr, 16);
        } else if (line.kind == "fault") {
            line.first = std::stoul(a, nullptr, 16);
        } else {
            checks.expect(CASE_REFERENCE, false, "%s:%d: unknown line '%s'", path.c_str(), number,
                          line.kind.c_str());
            continue;
        }
        lines.push_back(line);
    }
    return lines;
}

struct Expected {
    Bytes bytes;
    bool  optional;
};

// Frames in order, where an optional frame may be absent.
static void match_frames(Check check, const std::vector<Bytes>& got,
                         const std::vector<Expected>& want, const char* who)
{
    size_t j = 0;
    for (size_t i = 0; i < want.size(); i++) {
        bool present = j < got.size() && got[j] == want[i].bytes;
        if (want[i].optional && !present) continue;
        Bytes w = want[i].bytes;
        if (checks.planted(check)) w[w.size() / 2] ^= 1;
        if (j >= got.size()) {
            checks.expect(check, false, "%s: frame %zu missing: %s", who, i,
                          describe_frame(w).c_str());
            continue;
        }
        checks.expect(check, got[j] == w, "%s: frame %zu is %s; expected %s; %s", who, i,
                      describe_frame(got[j]).c_str(), describe_frame(w).c_str(),
                      Test::first_difference(got[j], w).c_str());
        j++;
    }
    for (; j < got.size(); j++)
        checks.expect(check, false, "%s: unexpected frame %s", who, describe_frame(got[j]).c_str());
}

static void play_case(Test& t, const std::string& path)
{
    std::vector<CaseLine> lines = read_case(path);

    // Device, bus contents and faults
    ReferenceDevice reference;
    for (const CaseLine& line : lines) {
        if (line.kind == "device") {
            uint64_t mac = 0;
            for (uint8_t b : line.bytes) mac = (mac << 8) | b;
            t.configure(mac, line.first);
        } else if (line.kind == "memory") {
            t.preload(line.first, line.second);
        } else if (line.kind == "fault") {
            t.fault(line.first);
        }
    }
    reference.mac = t.model.mac;
    reference.ip = t.model.ip;
    reference.memory = t.model.memory;
    reference.faults = t.model.faults;

    // What the case expects, and what the reference makes of its frames
    std::vector<Expected>  wanted;
    std::vector<BusAccess> wanted_accesses;
    std::vector<Bytes>     predicted;
    for (const CaseLine& line : lines) {
        if (line.kind == "send") {
            for (Bytes& answer : reference.receive(line.bytes, line.rx_error >= 0))
                predicted.push_back(answer);
        } else if (line.kind == "expect" || line.kind == "may") {
            wanted.push_back({line.bytes, line.kind == "may"});
            const Bytes& f = line.bytes;
            bool sane = fcs_good(f) && (f.size() == 64 || f.size() == 66);
            if (sane && get16(f, 12) == ETHERTYPE_IPV4)
                sane = ones_fold(ones_sum(&f[14], 20)) == 0xffff;
            checks.expect(CASE_REFERENCE, sane, "line %d: expected frame is malformed: %s",
                          line.number, describe_frame(f).c_str());
        } else if (line.kind == "write" || line.kind == "read") {
            bool write = line.kind == "write";
            wanted_accesses.push_back({write, line.first, line.second,
                                       reference.faults.count(line.first) > 0});
        }
    }
    match_frames(CASE_REFERENCE, predicted, wanted, "reference");
    bool same = reference.accesses.size() == wanted_accesses.size();
    for (size_t i = 0; same && i < wanted_accesses.size(); i++)
        same = reference.accesses[i].write == wanted_accesses[i].write
               && reference.accesses[i].address == wanted_accesses[i].address
               && reference.accesses[i].data == wanted_accesses[i].data;
    checks.expect(CASE_REFERENCE, same, "reference makes %zu bus accesses, the case lists %zu",
                  reference.accesses.size(), wanted_accesses.size());

    // Replay at the pins. The host waits for the answers listed before each
    // frame unless an idle line asks for the frame to follow at once.
    t.power_up();
    size_t answers_before = 0;
    bool   follow = false;
    int    gap    = 12;
    for (const CaseLine& line : lines) {
        if (line.kind == "idle") {
            follow = true;
            gap = std::max<int>(int(line.first), 1);
        } else if (line.kind == "send") {
            if (!follow) {
                bool ok = t.bench.run_until(
                    [&] {
                        return t.bench.tx_frames.size() >= answers_before && !t.bench.bus_busy()
                               && !t.bench.tx_in_frame;
                    },
                    40000);
                checks.expect(TIMEOUT, ok, "line %d: waited for %zu answers, got %zu", line.number,
                              answers_before, t.bench.tx_frames.size());
            }
            t.bench.queue_frame(line.bytes, line.rx_error, follow ? gap : 12);
            follow = false;
            gap = 12;
        } else if (line.kind == "expect") {
            answers_before++;
        }
    }
    bool done = t.bench.run_until(
        [&] {
            return t.bench.rx_idle() && t.bench.tx_frames.size() >= answers_before
                   && t.bench.accesses.size() >= wanted_accesses.size() && !t.bench.bus_busy();
        },
        60000);
    checks.expect(TIMEOUT, done, "case did not finish: %zu of %zu frames", t.bench.tx_frames.size(),
                  answers_before);
    t.bench.run_cycles(3000);

    std::vector<Bytes> got;
    for (const TxFrame& f : t.bench.tx_frames) got.push_back(f.bytes);
    match_frames(TX_FRAME, got, wanted, "device");
    t.frames_checked = t.bench.tx_frames.size();

    for (size_t i = 0; i < std::max(wanted_accesses.size(), t.bench.accesses.size()); i++) {
        if (i >= t.bench.accesses.size())
            checks.expect(BUS_ACCESS, false, "access %zu missing: %s", i,
                          describe_access(wanted_accesses[i]).c_str());
        else if (i >= wanted_accesses.size())
            checks.expect(BUS_ACCESS, false, "unexpected access %zu: %s", i,
                          describe_access(t.bench.accesses[i].access).c_str());
        else
            t.access_matches(t.bench.accesses[i].access, wanted_accesses[i], i);
    }
    t.model.memory = reference.memory;
    t.model.accesses.clear();
    for (const ObservedAccess& a : t.bench.accesses) t.model.accesses.push_back(a.access);
    t.accesses_checked = t.bench.accesses.size();
    t.expected.assign(got.begin(), got.end());
}

// ============================================================================
// Frame dump for the cross-check in Python
// ============================================================================

static void dump_frames(Test& t)
{
    Endpoint h = t.host;
    UdpShape plain;
    UdpShape summed;
    summed.udp_checksum = true;
    UdpShape long_frame;
    long_frame.frame_length = 1518;
    printf("request %s\n", hex_bytes(t.frame_for(make_request(CMD_WRITE, 3, 0x1234, {0xdeadbeef}), h, summed)).c_str());
    plain.udp_checksum = false;
    printf("request %s\n", hex_bytes(t.frame_for(make_request(CMD_READ, 4, 0xabcdef), h, plain)).c_str());
    printf("request %s\n", hex_bytes(t.frame_for(make_request(CMD_BLOCK_WRITE, 5, 0x10, t.random_words(256)), h, summed)).c_str());
    printf("request %s\n", hex_bytes(t.frame_for(make_request(CMD_SYNC, 6, 0), h, long_frame)).c_str());
    printf("arp %s\n", hex_bytes(arp_frame(BROADCAST_MAC, h.mac, 1, h.mac, h.ip, 0, t.model.ip)).c_str());
    printf("response %s\n", hex_bytes(device_udp_frame(t.model.mac, t.model.ip, h, make_response(CMD_READ, 4, 1, 0xabcdef, 1, 0x12345678))).c_str());
    printf("nak %s\n", hex_bytes(device_udp_frame(t.model.mac, t.model.ip, h, make_nak(CMD_WRITE, 9, NAK_SEQUENCE, 7))).c_str());
    printf("arp_reply %s\n", hex_bytes(device_arp_reply(t.model.mac, t.model.ip, h.mac, h.ip)).c_str());
    printf("device %012llx %08x host %012llx %08x %u\n", (unsigned long long)t.model.mac,
           t.model.ip, (unsigned long long)h.mac, h.ip, h.port);
}

// ============================================================================
// Main
// ============================================================================

int main(int argc, char** argv)
{
    std::string test;
    std::string case_file;
    std::string plant;
    uint64_t    seed = 1;
    double      ppm  = 100;
    bool        dump = false;
    bool        verbose = false;

    for (int i = 1; i < argc; i++) {
        std::string arg = argv[i];
        auto value = [&]() -> std::string {
            if (i + 1 >= argc) {
                fprintf(stderr, "%s needs a value\n", arg.c_str());
                exit(2);
            }
            return argv[++i];
        };
        if (arg == "--test") test = value();
        else if (arg == "--case") case_file = value();
        else if (arg == "--seed") seed = std::stoull(value());
        else if (arg == "--ppm") ppm = std::stod(value());
        else if (arg == "--plant") plant = value();
        else if (arg == "--dump") dump = true;
        else if (arg == "--verbose") verbose = true;
        else {
            fprintf(stderr, "unknown option %s\n", arg.c_str());
            return 2;
        }
    }

    std::map<std::string, void (*)(Test&)> scenarios = {
        {"arp", scenario_arp},
        {"read_write", scenario_read_write},
        {"block_write", scenario_block_write},
        {"sequence", scenario_sequence},
        {"lost_response", scenario_lost_response},
        {"bad_frames", scenario_bad_frames},
        {"accept_corners", scenario_accept_corners},
        {"back_to_back", scenario_back_to_back},
        {"bus_stall", scenario_bus_stall},
        {"reset_release", scenario_reset_release},
        {"reset_exec", scenario_reset_exec},
        {"reset_tx", scenario_reset_tx},
        {"overflow", scenario_overflow},
        {"slot_drop", scenario_slot_drop},
        {"sequence_wrap", scenario_sequence_wrap},
        {"self_test", scenario_self_test},
    };
    if (case_file.empty() && !dump && !scenarios.count(test)) {
        fprintf(stderr, "unknown test '%s'\n", test.c_str());
        return 2;
    }

    checks.plant = plant;
    Bench bench(seed, ppm);
    bench.verbose = verbose;
    Test t(bench, seed);
    if (dump) {
        dump_frames(t);
        return 0;
    }

    std::string name = case_file.empty() ? test : case_file;
    printf("test %s seed %llu rxc %+.0f ppm%s%s\n", name.c_str(), (unsigned long long)seed, ppm,
           plant.empty() ? "" : " plant ", plant.c_str());
    if (case_file.empty())
        scenarios[test](t);
    else
        play_case(t, case_file);
    t.finish();

    for (int c = 0; c < CHECK_COUNT; c++)
        if (checks.evaluated[c])
            printf("check %-14s %8llu evaluated %6llu failed\n", check_name(c),
                   (unsigned long long)checks.evaluated[c], (unsigned long long)checks.failed[c]);
    if (!plant.empty() && !checks.plant_used) printf("plant %s not reached\n", plant.c_str());
    printf("cycles %llu\n", (unsigned long long)bench.host_cycle);
    bool pass = checks.total_failed() == 0;
    printf("result %s %s\n", pass ? "PASS" : "FAIL", name.c_str());
    return pass ? 0 : 1;
}
