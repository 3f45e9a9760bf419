# ============================================================================
# test_device.py  Reference device sequence rules
# ============================================================================

from qemt_link import frames as f
from qemt_link.device import Device

E = f.Endpoints()


def answer(device, request, **options):
    replies = device.receive(f.with_fcs(E.to_device(request.encode())), **options)
    return [f.decode_payload(f.parse_udp_frame(frame).payload) for frame in replies]


def test_sync_never_executes():
    device = Device(E.device_mac, E.device_ip)
    (reply,) = answer(device, f.Request(f.CMD_SYNC, 0x4321))
    assert reply.nak and reply.status == f.NAK_SYNC and reply.expected == 0
    assert device.expected == 0 and device.bus.log == []


def test_execute_replay_and_nak():
    device = Device(E.device_mac, E.device_ip)
    write = f.Request(f.CMD_WRITE, 0, 0x10, [5])
    first = answer(device, write)
    again = answer(device, write)
    assert first == again and not first[0].nak
    assert device.bus.log == [("write", 0x10, 5)]
    assert device.counters["REPLAYS"] == 1
    (nak,) = answer(device, f.Request(f.CMD_WRITE, 9, 0x10, [6]))
    assert nak.nak and nak.seq == 9 and nak.expected == 1
    assert len(device.bus.log) == 1


def test_no_replay_before_any_execution():
    device = Device(E.device_mac, E.device_ip)
    (nak,) = answer(device, f.Request(f.CMD_WRITE, 0xFFFF, 0x10, [5]))
    assert nak.nak and nak.expected == 0 and device.bus.log == []


def test_sequence_wraps():
    device = Device(E.device_mac, E.device_ip)
    device.expected = 0xFFFF
    answer(device, f.Request(f.CMD_WRITE, 0xFFFF, 0x10, [1]))
    assert device.expected == 0
    (replay,) = answer(device, f.Request(f.CMD_WRITE, 0xFFFF, 0x10, [1]))
    assert not replay.nak and replay.seq == 0xFFFF
    answer(device, f.Request(f.CMD_READ, 0, 0x10))
    assert device.expected == 1 and len(device.bus.log) == 2


def test_receive_errors_and_ignored_frames():
    device = Device(E.device_mac, E.device_ip)
    good = f.with_fcs(E.to_device(f.Request(f.CMD_READ, 0, 0).encode()))
    assert device.receive(good[:-1] + b"\x00") == []
    assert device.receive(good, rx_error=True) == []
    other = f.udp_frame(E.host_mac, E.device_mac, E.host_ip, E.device_ip, E.host_port,
                        f.DEVICE_PORT + 1, f.Request(f.CMD_READ, 0, 0).encode())
    assert device.receive(f.with_fcs(other)) == []
    assert device.counters["RX_ERROR"] == 2 and device.counters["RX_IGNORED"] == 1
    assert device.expected == 0


def test_block_write_counts_bus_errors():
    device = Device(E.device_mac, E.device_ip)
    device.bus.errors = {0x21}
    (reply,) = answer(device, f.Request(f.CMD_BLOCK_WRITE, 0, 0x20, [1, 2, 3]))
    assert reply.errors == 1
    assert [entry[1] for entry in device.bus.log] == [0x20, 0x21, 0x22]
