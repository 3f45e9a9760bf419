# ============================================================================
# rgmii.py  RGMII nibble streams of frames
# ============================================================================

from .frames import with_fcs

PREAMBLE = b"\x55" * 7 + b"\xd5"


def wire_bytes(frame, append_fcs=True):
    """Bytes on the wire from the preamble to the FCS."""
    return PREAMBLE + (with_fcs(frame) if append_fcs else bytes(frame))


def to_cycles(frame, append_fcs=True, gap=12, error_at=None):
    """One (rxd_rise, rxd_fall, ctl_rise, ctl_fall) tuple per RXC cycle.

    The rising edge carries bits 3:0 and RX_DV, the falling edge bits 7:4
    and RX_DV xor RX_ER. error_at asserts RX_ER on that byte of the frame.
    """
    cycles = []
    for index, value in enumerate(wire_bytes(frame, append_fcs)):
        error = error_at is not None and index == error_at + len(PREAMBLE)
        cycles.append((value & 0xF, value >> 4, 1, 1 ^ int(error)))
    cycles.extend((0, 0, 0, 0) for _ in range(gap))
    return cycles


def from_bytes(samples):
    """Split a TX byte stream of (tx_en, byte) samples into frames.

    Each frame is returned from the destination address to the FCS, after
    the preamble and SFD have been checked.
    """
    frames = []
    current = None
    for enable, value in samples:
        if enable:
            current = bytearray() if current is None else current
            current.append(value)
        elif current is not None:
            frames.append(bytes(current))
            current = None
    if current is not None:
        frames.append(bytes(current))
    result = []
    for frame in frames:
        if not frame.startswith(PREAMBLE):
            raise ValueError(f"frame without preamble and SFD: {frame[:8].hex()}")
        result.append(frame[len(PREAMBLE):])
    return result
