# ============================================================================
# test_frames.py  Host link frame codec
# ============================================================================

import struct
import zlib

import pytest

from qemt_link import frames as f
from qemt_link import rgmii

E = f.Endpoints()


def test_fcs_matches_the_ethernet_residue():
    frame = E.to_device(f.Request(f.CMD_READ, 1, 0).encode())
    wire = f.with_fcs(frame)
    assert f.check_fcs(wire)
    assert zlib.crc32(wire) == 0x2144DF1C
    assert not f.check_fcs(wire[:-1] + bytes([wire[-1] ^ 0x80]))


def test_ipv4_header_checksum():
    header = f.ipv4_header("192.168.10.1", "192.168.10.2", 48)
    assert f.ones_sum(header) == 0xFFFF
    assert header[6:8] == b"\x40\x00"


@pytest.mark.parametrize("request_", [
    f.Request(f.CMD_SYNC, 0xFFFF),
    f.Request(f.CMD_READ, 7, 0x100003),
    f.Request(f.CMD_WRITE, 8, 0x000002, [0xDEADBEEF]),
    f.Request(f.CMD_BLOCK_WRITE, 9, 0x300000, list(range(256))),
    f.Request(f.CMD_LINK_READ, 10, 4),
])
def test_request_round_trip(request_):
    frame = E.to_device(request_.encode())
    datagram = f.parse_udp_frame(frame)
    assert datagram.dst_port == f.DEVICE_PORT
    assert datagram.udp_checksum != 0
    decoded = f.decode_payload(datagram.payload)
    assert decoded.command == request_.command
    assert decoded.seq == request_.seq
    assert decoded.address == request_.address
    assert decoded.data == request_.data


def test_request_sizes():
    assert len(E.to_device(f.Request(f.CMD_READ, 0).encode())) == 60
    block = f.Request(f.CMD_BLOCK_WRITE, 0, 0, [0] * 256).encode()
    assert len(f.with_fcs(E.to_device(block))) == 1082


def test_response_and_nak_layout():
    response = f.Response(f.CMD_READ, 0x1234, 1, 0x000010, 1, 0xCAFEF00D)
    frame = E.from_device(response.encode())
    assert len(frame) == 62
    payload = f.parse_udp_frame(frame).payload
    assert payload == bytes.fromhex("5145 81 01 1234 0001 00000010 00000001 cafef00d".replace(" ", ""))
    nak = f.decode_payload(f.Response(f.CMD_WRITE, 5, 0, 0, f.NAK_SEQUENCE, 3, nak=True).encode())
    assert nak.nak and nak.expected == 3 and nak.status == f.NAK_SEQUENCE


def test_stream_frames_round_trip():
    records = bytes(range(64)) * 16
    capture = f.decode_payload(f.Capture(0x00100000, records).encode())
    assert capture.offset == 0x00100000 and capture.records == records
    ack = f.decode_payload(f.CaptureAck(0xFFFFFC00).encode())
    assert ack.offset == 0xFFFFFC00
    events = [f.Event(12345, 149, 1, 31), f.Event(12346, 0, 0, 0)]
    decoded = f.decode_payload(f.Events(7, 99, events).encode())
    assert decoded.events == events and decoded.dropped == 99 and decoded.frame == 7


def test_arp_request_and_reply():
    request = f.parse_arp(E.arp_request())
    assert request.operation == 1 and request.target_ip == E.device_ip
    reply = E.arp_reply()
    assert len(reply) == 60
    parsed = f.parse_arp(reply)
    assert parsed.operation == 2 and parsed.target_mac == E.host_mac


@pytest.mark.parametrize("offset, value, message", [
    (14, 0x46, "options"),
    (23, 6, "not UDP"),
    (20, 0x20, "fragment"),
    (24, 0x00, "header checksum"),
    (40, 0x00, "UDP checksum"),
])
def test_broken_datagrams_are_refused(offset, value, message):
    frame = bytearray(E.to_device(f.Request(f.CMD_WRITE, 0, 0, [1]).encode()))
    frame[offset] = value if frame[offset] != value else value ^ 1
    if offset in (20, 23):
        frame[24:26] = b"\x00\x00"
        frame[24:26] = struct.pack(">H", f.internet_checksum(bytes(frame[14:34])))
    with pytest.raises(f.FrameError, match=message):
        f.parse_udp_frame(bytes(frame))


def test_bad_payloads_are_refused():
    with pytest.raises(f.FrameError, match="magic"):
        f.decode_payload(b"\x00" * 12)
    short = struct.pack(">HBBHHI", f.MAGIC, f.TYPE_REQUEST, f.CMD_BLOCK_WRITE, 0, 4, 0) + bytes(8)
    with pytest.raises(f.FrameError, match="count"):
        f.decode_payload(short)


def test_rgmii_nibbles_and_back():
    frame = E.arp_request()
    cycles = rgmii.to_cycles(frame, gap=3)
    wire = rgmii.wire_bytes(frame)
    assert len(cycles) == len(wire) + 3
    assert cycles[0] == (0x5, 0x5, 1, 1) and cycles[7] == (0x5, 0xD, 1, 1)
    rebuilt = bytes(rise | (fall << 4) for rise, fall, en, _ in cycles if en)
    assert rebuilt == wire
    samples = [(1, b) for b in wire] + [(0, 0)]
    assert rgmii.from_bytes(samples) == [f.with_fcs(frame)]
    errored = rgmii.to_cycles(frame, gap=0, error_at=5)
    assert errored[8 + 5][3] == 0


def test_from_bytes_needs_a_preamble():
    with pytest.raises(ValueError):
        rgmii.from_bytes([(1, 0x00), (0, 0)])
