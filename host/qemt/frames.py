# ============================================================================
# frames.py  Accumulator frame numbers from the tile full scales
# ============================================================================

import math

from .program import LANES, SLOTS_PER_LANE, ACCUMULATORS, ACC_V, ACC_J, ACC_SLOT, ACC_LINE

HEADROOM = 16
TERM_LIMIT = 253
SUM_LIMIT = 247
FRAME_MAX = 1023

# Accumulators that no term or readout uses keep this frame, in which one
# unit is 2^-60 as in the worked examples.
UNUSED_FRAME = 256


class FrameError(ValueError):
    pass


def frame_number(bounds):
    """Smallest frame number Q for one accumulator.

    bounds is the magnitude bound of every term into the accumulator, in volts
    or amperes and without the headroom. Q is the smallest value in 0 to 1023
    with 16 b < 2^(Q - 253) for every bound b and 16 sum(b) < 2^(Q - 247).
    FrameError is raised when no such Q exists.
    """
    scaled = []
    for bound in bounds:
        value = HEADROOM * float(bound)
        if not (math.isfinite(value) and value >= 0.0):
            raise FrameError(f"term bound {bound!r} is not a finite magnitude")
        scaled.append(value)

    # frexp gives 2^(e-1) <= x < 2^e, so x < 2^(Q - limit) first holds at Q = limit + e
    q = 0
    for value in scaled:
        if value > 0.0:
            q = max(q, TERM_LIMIT + math.frexp(value)[1])
    total = math.fsum(scaled)
    if not math.isfinite(total):
        raise FrameError("sum of the term bounds is not finite")
    if total > 0.0:
        q = max(q, SUM_LIMIT + math.frexp(total)[1])
    if q > FRAME_MAX:
        raise FrameError(f"needs frame number {q}, above {FRAME_MAX}")
    return q


def history_bound(conductance, vfs, ifs):
    """Ihb of a slot."""
    return ifs + 2.0 * abs(conductance) * vfs


def line_bound(admittance, vfs, ifs):
    """Lb of a line value, with the full scales of the tile that forms it."""
    return 3.0 * abs(admittance) * vfs + ifs


def source_bound(dc, amplitude):
    """srcb of a source channel."""
    return abs(dc) + abs(amplitude)


def tile_bounds(tile):
    """Term bounds of every used accumulator of a compiled tile.

    Returns {(lane, accumulator): [bound, ...]}. The tile must carry scale
    (VFS, IFS), node_index, inverses and conductances of every loaded state,
    k_matrix, slot_conductance, pass_terms and lines, as the compiler fills
    them. A Ginv x J term is bounded by its largest value over the loaded
    states, with the injection bounded in each state by the smaller of the
    conductance row sum and its own terms, and a line-in term by Lb with the
    partner tile's full scales.
    """
    vfs, ifs = tile.scale
    used = sorted(tile.node_index.values())
    bounds = {}

    for i in used:
        lane, row = divmod(i, 2)
        bounds[(lane, ACC_J[row])] = [abs(float(tile.k_matrix[i, k])) * vfs for k in used]
    for node, bound in pass_term_bounds(tile):
        bounds[(node // 2, ACC_J[node % 2])].append(bound)

    # Jb_k(s), the smaller of the two bounds that hold in state s
    injection = {}
    for state, g in tile.conductances.items():
        for k in used:
            row_sum = vfs * sum(abs(float(g[k, m])) for m in used)
            terms = math.fsum(bounds[(k // 2, ACC_J[k % 2])])
            injection[state, k] = min(row_sum, terms)

    for i in used:
        lane, row = divmod(i, 2)
        bounds[(lane, ACC_V[row])] = [
            max(abs(float(inverse[i, k])) * injection[state, k]
                for state, inverse in tile.inverses.items())
            for k in used]

    for slot, conductance in tile.slot_conductance.items():
        lane, j = divmod(slot, SLOTS_PER_LANE)
        bounds[(lane, ACC_SLOT + j)] = [abs(conductance) * vfs, ifs,
                                        history_bound(conductance, vfs, ifs)]

    for line in tile.lines.values():
        bounds[(line["lane"], ACC_LINE)] = [2.0 * abs(line["y"]) * vfs,
                                            line_bound(line["y"], *line["partner_scale"])]
    return bounds


def pass_term_bounds(tile):
    """(node, bound) of every pass term into a J row."""
    vfs, ifs = tile.scale
    terms = []
    for node, kind, key in tile.pass_terms:
        if kind == "history":
            bound = history_bound(tile.slot_conductance[key], vfs, ifs)
        elif kind == "source":
            bound = tile.channel_bound[key]
        else:
            line = tile.lines[key]
            bound = line_bound(line["y"], *line["partner_scale"])
        terms.append((node, bound))
    return terms


def tile_frames(tile):
    """Frame table of a compiled tile, 6 lanes of 16 frame numbers."""
    return frame_table(tile_bounds(tile))


def frame_table(bounds):
    """Frame table from the term bounds of the used accumulators."""
    table = [[UNUSED_FRAME] * ACCUMULATORS for _ in range(LANES)]
    for (lane, accumulator), bounds in sorted(bounds.items()):
        try:
            table[lane][accumulator] = frame_number(bounds)
        except FrameError as error:
            raise FrameError(f"lane {lane} accumulator {accumulator}: {error}") from None
    return table
