// ============================================================================
// host_frames.h  Host link frame encoder and decoder
// ============================================================================

#pragma once

#include <cstdint>
#include <cstdio>
#include <string>
#include <vector>

using Bytes = std::vector<uint8_t>;

// ----------------------------------------------------------------------------
// Protocol constants
// ----------------------------------------------------------------------------

constexpr uint16_t LINK_PORT        = 20805;
constexpr uint16_t LINK_MAGIC       = 0x5145;
constexpr uint16_t ETHERTYPE_IPV4   = 0x0800;
constexpr uint16_t ETHERTYPE_ARP    = 0x0806;
constexpr uint64_t BROADCAST_MAC    = 0xffffffffffffULL;

constexpr uint8_t TYPE_REQUEST      = 0x01;
constexpr uint8_t TYPE_CAPTURE_ACK  = 0x02;
constexpr uint8_t TYPE_RESPONSE     = 0x81;
constexpr uint8_t TYPE_NAK          = 0x82;

constexpr uint8_t CMD_SYNC          = 0x00;
constexpr uint8_t CMD_READ          = 0x01;
constexpr uint8_t CMD_WRITE         = 0x02;
constexpr uint8_t CMD_BLOCK_WRITE   = 0x03;
constexpr uint8_t CMD_LINK_READ     = 0x04;

constexpr uint32_t NAK_SEQUENCE     = 1;
constexpr uint32_t NAK_SYNC         = 2;

enum LinkCounter { RX_GOOD, RX_ERROR, RX_OVERFLOW, RX_IGNORED, REPLAYS, NAKS, TX_DROPPED };

// ----------------------------------------------------------------------------
// Field access, big-endian
// ----------------------------------------------------------------------------

inline void put16(Bytes& b, uint32_t v) { b.push_back(v >> 8); b.push_back(v); }
inline void put32(Bytes& b, uint32_t v) { put16(b, v >> 16); put16(b, v); }
inline void put48(Bytes& b, uint64_t v) { put16(b, v >> 32); put32(b, v); }

inline uint32_t get16(const Bytes& b, size_t at) { return (uint32_t(b[at]) << 8) | b[at + 1]; }
inline uint32_t get32(const Bytes& b, size_t at) { return (get16(b, at) << 16) | get16(b, at + 2); }
inline uint64_t get48(const Bytes& b, size_t at) { return (uint64_t(get16(b, at)) << 32) | get32(b, at + 2); }

inline void set16(Bytes& b, size_t at, uint32_t v) { b[at] = v >> 8; b[at + 1] = v; }

// ----------------------------------------------------------------------------
// Checksums
// ----------------------------------------------------------------------------

inline uint32_t crc32_ieee(const uint8_t* data, size_t length)
{
    uint32_t crc = 0xffffffffu;
    for (size_t i = 0; i < length; i++) {
        crc ^= data[i];
        for (int bit = 0; bit < 8; bit++)
            crc = (crc >> 1) ^ (0xedb88320u & (0u - (crc & 1u)));
    }
    return ~crc;
}

// The FCS goes out least significant byte first.
inline void append_fcs(Bytes& frame)
{
    uint32_t crc = crc32_ieee(frame.data(), frame.size());
    for (int i = 0; i < 4; i++) frame.push_back(crc >> (8 * i));
}

inline bool fcs_good(const Bytes& frame)
{
    if (frame.size() < 5) return false;
    uint32_t crc = crc32_ieee(frame.data(), frame.size() - 4);
    for (int i = 0; i < 4; i++)
        if (frame[frame.size() - 4 + i] != uint8_t(crc >> (8 * i))) return false;
    return true;
}

inline uint32_t ones_sum(const uint8_t* data, size_t length, uint32_t sum = 0)
{
    for (size_t i = 0; i + 1 < length; i += 2) sum += (uint32_t(data[i]) << 8) | data[i + 1];
    if (length & 1) sum += uint32_t(data[length - 1]) << 8;
    return sum;
}

inline uint16_t ones_fold(uint32_t sum)
{
    while (sum >> 16) sum = (sum & 0xffff) + (sum >> 16);
    return sum;
}

inline uint32_t udp_pseudo_sum(uint32_t source_ip, uint32_t dest_ip, uint32_t udp_length)
{
    return (source_ip >> 16) + (source_ip & 0xffff) + (dest_ip >> 16) + (dest_ip & 0xffff)
           + 17 + udp_length;
}

// ----------------------------------------------------------------------------
// Payloads
// ----------------------------------------------------------------------------

struct Endpoint {
    uint64_t mac;
    uint32_t ip;
    uint16_t port;
};

struct Payload {
    uint16_t magic   = LINK_MAGIC;
    uint8_t  type    = TYPE_REQUEST;
    uint8_t  command = 0;
    uint16_t seq     = 0;
    uint16_t count   = 0;
    uint32_t address = 0;
    std::vector<uint32_t> words;
};

inline Bytes encode_payload(const Payload& payload)
{
    Bytes b;
    put16(b, payload.magic);
    b.push_back(payload.type);
    b.push_back(payload.command);
    put16(b, payload.seq);
    put16(b, payload.count);
    put32(b, payload.address);
    for (uint32_t w : payload.words) put32(b, w);
    return b;
}

inline Payload make_request(uint8_t command, uint16_t seq, uint32_t address,
                            std::vector<uint32_t> words = {})
{
    Payload payload;
    payload.command = command;
    payload.seq     = seq;
    payload.address = address;
    switch (command) {
    case CMD_SYNC:        payload.count = 0; break;
    case CMD_BLOCK_WRITE: payload.count = words.size(); break;
    default:              payload.count = 1; break;
    }
    payload.words = std::move(words);
    return payload;
}

inline Payload make_response(uint8_t command, uint16_t seq, uint16_t count, uint32_t address,
                             uint32_t errors, uint32_t data)
{
    Payload payload;
    payload.type    = TYPE_RESPONSE;
    payload.command = command;
    payload.seq     = seq;
    payload.count   = count;
    payload.address = address;
    payload.words   = {errors & 0xffff, data};
    return payload;
}

inline Payload make_nak(uint8_t command, uint16_t seq, uint32_t cause, uint16_t expected)
{
    Payload payload;
    payload.type    = TYPE_NAK;
    payload.command = command;
    payload.seq     = seq;
    payload.words   = {cause, expected};
    return payload;
}

// ----------------------------------------------------------------------------
// UDP frames as the host sends them
// ----------------------------------------------------------------------------

// Knobs that break one receive rule at a time. The defaults give a frame
// that the device must take.
struct UdpShape {
    uint64_t dest_mac_override   = 0;
    bool     use_dest_mac        = false;
    uint32_t dest_ip_xor         = 0;
    uint16_t dest_port           = LINK_PORT;
    uint16_t ethertype           = ETHERTYPE_IPV4;
    bool     vlan_tag            = false;
    uint8_t  version_ihl         = 0x45;
    uint8_t  tos                 = 0;
    uint16_t identification      = 0;
    uint16_t flags_fragment      = 0x4000;
    uint8_t  ttl                 = 64;
    uint8_t  protocol            = 17;
    int      total_length_delta  = 0;
    int      udp_length_delta    = 0;
    uint16_t ip_checksum_xor     = 0;
    bool     udp_checksum        = true;
    uint16_t udp_checksum_xor    = 0;
    bool     pad                 = true;
    size_t   frame_length        = 64;
    uint8_t  pad_byte            = 0;
};

inline Bytes udp_frame(const Endpoint& source, uint64_t dest_mac, uint32_t dest_ip,
                       const Bytes& payload, const UdpShape& shape = UdpShape())
{
    Bytes frame;
    put48(frame, shape.use_dest_mac ? shape.dest_mac_override : dest_mac);
    put48(frame, source.mac);
    if (shape.vlan_tag) { put16(frame, 0x8100); put16(frame, 0x0001); }
    put16(frame, shape.ethertype);

    // IPv4 header
    size_t ip_at = frame.size();
    uint32_t total_length = 28 + payload.size() + shape.total_length_delta;
    frame.push_back(shape.version_ihl);
    frame.push_back(shape.tos);
    put16(frame, total_length);
    put16(frame, shape.identification);
    put16(frame, shape.flags_fragment);
    frame.push_back(shape.ttl);
    frame.push_back(shape.protocol);
    put16(frame, 0);
    put32(frame, source.ip);
    put32(frame, dest_ip ^ shape.dest_ip_xor);
    uint16_t ip_checksum = ~ones_fold(ones_sum(&frame[ip_at], 20)) & 0xffff;
    set16(frame, ip_at + 10, ip_checksum ^ shape.ip_checksum_xor);

    // UDP header and payload
    size_t udp_at = frame.size();
    uint32_t udp_length = 8 + payload.size() + shape.udp_length_delta;
    put16(frame, source.port);
    put16(frame, shape.dest_port);
    put16(frame, udp_length);
    put16(frame, 0);
    frame.insert(frame.end(), payload.begin(), payload.end());
    if (shape.udp_checksum) {
        uint32_t sum = udp_pseudo_sum(source.ip, dest_ip ^ shape.dest_ip_xor, udp_length);
        uint16_t value = ~ones_fold(ones_sum(&frame[udp_at], frame.size() - udp_at, sum)) & 0xffff;
        if (value == 0) value = 0xffff;
        set16(frame, udp_at + 6, value ^ shape.udp_checksum_xor);
    }

    while (shape.pad && frame.size() + 4 < shape.frame_length) frame.push_back(shape.pad_byte);
    append_fcs(frame);
    return frame;
}

inline Bytes arp_frame(uint64_t eth_dest, uint64_t eth_source, uint16_t operation,
                       uint64_t sender_mac, uint32_t sender_ip, uint64_t target_mac,
                       uint32_t target_ip)
{
    Bytes frame;
    put48(frame, eth_dest);
    put48(frame, eth_source);
    put16(frame, ETHERTYPE_ARP);
    put16(frame, 1);
    put16(frame, ETHERTYPE_IPV4);
    frame.push_back(6);
    frame.push_back(4);
    put16(frame, operation);
    put48(frame, sender_mac);
    put32(frame, sender_ip);
    put48(frame, target_mac);
    put32(frame, target_ip);
    while (frame.size() < 60) frame.push_back(0);
    append_fcs(frame);
    return frame;
}

// ----------------------------------------------------------------------------
// Frames as the device sends them
// ----------------------------------------------------------------------------

inline Bytes device_udp_frame(uint64_t device_mac, uint32_t device_ip, const Endpoint& host,
                              const Payload& payload)
{
    Bytes body = encode_payload(payload);
    Bytes frame;
    put48(frame, host.mac);
    put48(frame, device_mac);
    put16(frame, ETHERTYPE_IPV4);

    size_t ip_at = frame.size();
    frame.push_back(0x45);
    frame.push_back(0);
    put16(frame, 28 + body.size());
    put16(frame, 0);
    put16(frame, 0x4000);
    frame.push_back(64);
    frame.push_back(17);
    put16(frame, 0);
    put32(frame, device_ip);
    put32(frame, host.ip);
    set16(frame, ip_at + 10, ~ones_fold(ones_sum(&frame[ip_at], 20)) & 0xffff);

    put16(frame, LINK_PORT);
    put16(frame, host.port);
    put16(frame, 8 + body.size());
    put16(frame, 0);
    frame.insert(frame.end(), body.begin(), body.end());
    while (frame.size() < 60) frame.push_back(0);
    append_fcs(frame);
    return frame;
}

inline Bytes device_arp_reply(uint64_t device_mac, uint32_t device_ip, uint64_t requester_mac,
                              uint32_t requester_ip)
{
    return arp_frame(requester_mac, device_mac, 2, device_mac, device_ip, requester_mac,
                     requester_ip);
}

// ----------------------------------------------------------------------------
// Decoding for messages
// ----------------------------------------------------------------------------

inline std::string hex_bytes(const Bytes& b)
{
    std::string s;
    char text[4];
    for (uint8_t v : b) { snprintf(text, sizeof text, "%02x", v); s += text; }
    return s;
}

inline Bytes parse_hex(const std::string& s)
{
    Bytes b;
    for (size_t i = 0; i + 1 < s.size(); i += 2) b.push_back(std::stoul(s.substr(i, 2), nullptr, 16));
    return b;
}

inline std::string describe_frame(const Bytes& frame)
{
    char text[200];
    if (frame.size() < 14) {
        snprintf(text, sizeof text, "%zu-byte fragment", frame.size());
        return text;
    }
    uint32_t ethertype = get16(frame, 12);
    if (ethertype == ETHERTYPE_ARP && frame.size() >= 42) {
        snprintf(text, sizeof text, "ARP op %u to %012llx, %zu bytes", get16(frame, 20),
                 (unsigned long long)get48(frame, 0), frame.size());
        return text;
    }
    if (ethertype == ETHERTYPE_IPV4 && frame.size() >= 62 && get16(frame, 42) == LINK_MAGIC) {
        snprintf(text, sizeof text,
                 "type %02x cmd %u seq %u count %u addr %06x w0 %08x w1 %08x to port %u, %zu bytes",
                 frame[44], frame[45], get16(frame, 46), get16(frame, 48), get32(frame, 50), get32(frame, 54),
                 get32(frame, 58), get16(frame, 36), frame.size());
        return text;
    }
    snprintf(text, sizeof text, "ethertype %04x, %zu bytes", ethertype, frame.size());
    return text;
}
