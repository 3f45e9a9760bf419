// ============================================================================
// host_reference.h  Reference host link device for the testbench
// ============================================================================

#pragma once

#include <map>
#include <set>
#include <string>
#include <vector>

#include "host_frames.h"

struct BusAccess {
    bool     write;
    uint32_t address;
    uint32_t data;
    bool     error;
};

inline std::string describe_access(const BusAccess& a)
{
    char text[80];
    snprintf(text, sizeof text, "%s %06x %08x%s", a.write ? "write" : "read", a.address, a.data,
             a.error ? " err" : "");
    return text;
}

// Takes whole frames in arrival order, as if each answer left before the
// next frame came in, and keeps the bus contents.
class ReferenceDevice {
public:
    uint64_t mac = 0;
    uint32_t ip  = 0;

    std::map<uint32_t, uint32_t> memory;
    std::set<uint32_t>           faults;
    std::vector<BusAccess>       accesses;

    uint16_t expected    = 0;
    bool     kept_valid  = false;
    Payload  kept;
    Endpoint host        = {0, 0, 0};
    uint32_t counters[7] = {};

    void reset()
    {
        expected   = 0;
        kept_valid = false;
        host       = {0, 0, 0};
        for (uint32_t& c : counters) c = 0;
    }

    uint32_t read_memory(uint32_t address) const
    {
        auto it = memory.find(address);
        return it == memory.end() ? 0 : it->second;
    }

    // Returns the answers owed and a word on the outcome.
    std::vector<Bytes> receive(const Bytes& frame, bool rx_error, std::string* outcome = nullptr)
    {
        std::string note;
        std::vector<Bytes> answers = take(frame, rx_error, note);
        if (outcome) *outcome = note;
        return answers;
    }

private:
    BusAccess bus(bool write, uint32_t address, uint32_t data)
    {
        BusAccess a{write, address & 0xffffff, 0, false};
        if (faults.count(a.address)) {
            a.error = true;
            a.data  = write ? data : 0;
        } else if (write) {
            memory[a.address] = data;
            a.data = data;
        } else {
            a.data = read_memory(a.address);
        }
        accesses.push_back(a);
        return a;
    }

    std::vector<Bytes> ignore(std::string& note, const char* why)
    {
        counters[RX_IGNORED]++;
        note = std::string("ignored, ") + why;
        return {};
    }

    std::vector<Bytes> take(const Bytes& frame, bool rx_error, std::string& note)
    {
        // Frame checks
        if (rx_error || frame.size() < 64 || frame.size() > 1518 || !fcs_good(frame)) {
            counters[RX_ERROR]++;
            note = "receive error";
            return {};
        }
        counters[RX_GOOD]++;
        size_t length = frame.size() - 4;
        uint64_t dest = get48(frame, 0);
        uint32_t ethertype = get16(frame, 12);

        // ARP
        if (ethertype == ETHERTYPE_ARP) {
            if (dest != mac && dest != BROADCAST_MAC) return ignore(note, "ARP address");
            if (get16(frame, 14) != 1 || get16(frame, 16) != ETHERTYPE_IPV4 || frame[18] != 6 || frame[19] != 4
                || get16(frame, 20) != 1 || get32(frame, 38) != ip)
                return ignore(note, "ARP fields");
            note = "ARP reply";
            return {device_arp_reply(mac, ip, get48(frame, 22), get32(frame, 28))};
        }

        // IPv4 and UDP
        if (ethertype != ETHERTYPE_IPV4) return ignore(note, "ethertype");
        if (dest != mac) return ignore(note, "destination MAC");
        if (frame[14] != 0x45) return ignore(note, "version or header length");
        uint32_t total = get16(frame, 16);
        if (total < 28 || total > 1500 || 14 + total > length) return ignore(note, "total length");
        if (get16(frame, 20) & 0x3fff) return ignore(note, "fragment");
        if (frame[23] != 17) return ignore(note, "protocol");
        if (ones_fold(ones_sum(&frame[14], 20)) != 0xffff) return ignore(note, "header checksum");
        if (get32(frame, 30) != ip) return ignore(note, "destination IP");
        if (get16(frame, 36) != LINK_PORT) return ignore(note, "UDP port");
        uint32_t udp_length = get16(frame, 38);
        if (udp_length != total - 20) return ignore(note, "UDP length");
        if (get16(frame, 40) != 0) {
            uint32_t sum = udp_pseudo_sum(get32(frame, 26), get32(frame, 30), udp_length);
            if (ones_fold(ones_sum(&frame[34], udp_length, sum)) != 0xffff)
                return ignore(note, "UDP checksum");
        }

        // Request rules
        uint32_t payload_length = udp_length - 8;
        if (payload_length < 12) return ignore(note, "payload length");
        if (get16(frame, 42) != LINK_MAGIC) return ignore(note, "magic");
        if (frame[44] != TYPE_REQUEST) return ignore(note, "type");
        Payload request;
        request.type    = frame[44];
        request.command = frame[45];
        request.seq     = get16(frame, 46);
        request.count   = get16(frame, 48);
        request.address = get32(frame, 50);
        if (request.command > CMD_LINK_READ) return ignore(note, "command");
        bool count_ok = request.command == CMD_SYNC ? request.count == 0
                      : request.command == CMD_BLOCK_WRITE ? request.count >= 1 && request.count <= 256
                      : request.count == 1;
        if (!count_ok) return ignore(note, "count");
        uint32_t words = (request.command == CMD_WRITE || request.command == CMD_BLOCK_WRITE)
                       ? request.count : 0;
        if (payload_length != 12 + 4 * words) return ignore(note, "request length");
        if (request.address >> 24) return ignore(note, "address bits 31:24");
        for (uint32_t i = 0; i < words; i++) request.words.push_back(get32(frame, 54 + 4 * i));

        // Accepted, so the sender becomes the host
        host = {get48(frame, 6), get32(frame, 26), uint16_t(get16(frame, 34))};

        // Sequence rules
        if (request.command == CMD_SYNC) {
            counters[NAKS]++;
            note = "SYNC";
            return {device_udp_frame(mac, ip, host,
                                     make_nak(request.command, request.seq, NAK_SYNC, expected))};
        }
        if (request.seq == expected) {
            note = "executed";
            kept = execute(request);
            kept_valid = true;
            expected = request.seq + 1;
            return {device_udp_frame(mac, ip, host, kept)};
        }
        if (kept_valid && request.seq == uint16_t(expected - 1)) {
            counters[REPLAYS]++;
            note = "replay";
            return {device_udp_frame(mac, ip, host, kept)};
        }
        counters[NAKS]++;
        note = "sequence NAK";
        return {device_udp_frame(mac, ip, host,
                                 make_nak(request.command, request.seq, NAK_SEQUENCE, expected))};
    }

    Payload execute(const Payload& request)
    {
        uint32_t errors = 0;
        uint32_t data   = 0;
        switch (request.command) {
        case CMD_READ: {
            BusAccess a = bus(false, request.address, 0);
            errors = a.error;
            data   = a.data;
            break;
        }
        case CMD_WRITE:
        case CMD_BLOCK_WRITE:
            for (uint32_t i = 0; i < request.count; i++)
                errors += bus(true, request.address + i, request.words[i]).error;
            break;
        case CMD_LINK_READ:
            data = request.address <= TX_DROPPED ? counters[request.address] : 0;
            break;
        }
        return make_response(request.command, request.seq, request.count, request.address, errors, data);
    }
};
