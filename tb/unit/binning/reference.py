"""Reference of the group scheduler: the hash pairing of vertex_cancel, the
lane masks of the window test, the schedule rules, rule by rule, and the
split of a pixel unit into layer units. Also the per-lane lookups that every
unit must add up to, and a cycle estimate of the claim order."""
from collections import Counter

SLOPE = {0: 0, 1: 1, 3: -1}
HALF = 448
LANES = (4, 2)   # quad, pair
WAYS = 4


def bucket_of(x, y, code, layer):
    def rot9(v, k):
        return ((v << k) | (v >> (9 - k))) & 511
    x &= 0xFFF
    y &= 0xFFF
    return (rot9(y & 511, 4) ^ rot9(x & 511, 2) ^ (x >> 6) ^ ((y >> 9) << 5)
            ^ (code << 7) ^ (layer << 6))


def vertices(pieces):
    """(x, y, type code, neg, layer), corners bl, br, tl, tr of every piece."""
    out = []
    for xl, xr, y0, y1, al, ar, layer in pieces:
        h = y1 - y0
        out += [(xl, y0, al, 0, layer), (xr, y0, ar, 1, layer),
                (xl + SLOPE[al] * h, y1, al, 1, layer), (xr + SLOPE[ar] * h, y1, ar, 0, layer)]
    return out


def cancel(verts):
    """Alive flags after the load-time pairing, WAYS ways per bucket. The lowest
    way of the same key and the other sign pairs. Otherwise the vertex enters
    the lowest free way above every way of its own key, so that of one key the
    lower way is always the older entry, and is kept without an entry when
    there is none."""
    alive = [1] * len(verts)
    table = {}
    for i, (x, y, t, neg, layer) in enumerate(verts):
        ways = table.setdefault(bucket_of(x, y, t, layer), [None] * WAYS)
        key = (x, y, t, layer)
        same = [w is not None and w[0] == key for w in ways]
        hit = next((w for w in range(WAYS) if same[w] and ways[w][1] != neg), None)
        if hit is not None:
            alive[i] = alive[ways[hit][2]] = 0
            ways[hit] = None
            continue
        above = max((w for w in range(WAYS) if same[w]), default=-1)
        free = next((w for w in range(above + 1, WAYS) if ways[w] is None), None)
        if free is not None:
            ways[free] = (key, neg, i)
    return alive


def meets_window(piece, cx, cy):
    """The piece and the open window of the pixel centred at (cx, cy) share an area."""
    xl, xr, y0, y1, al, ar, _ = piece
    ylo, yhi = max(y0, cy - HALF), min(y1, cy + HALF)
    if ylo >= yhi:
        return False
    left = min(xl + SLOPE[al] * (ylo - y0), xl + SLOPE[al] * (yhi - y0))
    right = max(xr + SLOPE[ar] * (ylo - y0), xr + SLOPE[ar] * (yhi - y0))
    return left < cx + HALF and right > cx - HALF


def centre(px, line):
    return 64 * px + 32, 64 * line + 32


def lane_mask(piece, px, line, lanes):
    cx, cy = centre(px, line)
    return sum(1 << j for j in range(lanes) if meets_window(piece, cx + 64 * j, cy))


def dropped(code, dx, dy, lanes):
    s = SLOPE[code]
    span = 64 * (lanes - 1)
    if dy <= -HALF:
        return True
    return dx + span <= -HALF if s == 0 else dx + span - s * dy <= -2 * HALF


def saturated(code, dx, dy):
    s = SLOPE[code]
    return dx - s * dy >= (2 * HALF if s else HALF)


def schedule_group(pieces, alive, px, line, lanes, skips=True, cull_per_group=False, counts=None):
    """Tokens (mask, layer, neg, type code, dy, dx) of one unit, in slot order and
    corners bl, br, tl, tr. counts, if given, collects how often each rule fired."""
    cx, cy = centre(px, line)
    span = 64 * (lanes - 1)
    verts = vertices(pieces)
    out = []
    for i, piece in enumerate(pieces):
        mask = lane_mask(piece, px, line, lanes)
        if not mask:
            continue
        if cull_per_group:
            mask = (1 << lanes) - 1
        v = verts[4 * i:4 * i + 4]
        d = [(cx - x, cy - y) for x, y, _, _, _ in v]
        gone = [None] * 4
        if skips:
            # rule 2: paired vertices inside every lane window
            for k in range(4):
                x, y = v[k][:2]
                if (not alive[4 * i + k] and cx + span - HALF < x < cx + HALF
                        and cy - HALF < y < cy + HALF):
                    gone[k] = "coincident"
            # rule 3: sides 7 px below the unit
            for a, b in ((0, 2), (1, 3)):
                if gone[a] is None and gone[b] is None and d[a][1] >= HALF and d[b][1] >= HALF:
                    gone[a] = gone[b] = "side"
            # rule 4: edges whose sides have one type and saturate in U
            for a, b in ((0, 1), (2, 3)):
                if (gone[a] is None and gone[b] is None and piece[4] == piece[5]
                        and saturated(v[a][2], *d[a]) and saturated(v[b][2], *d[b])):
                    gone[a] = gone[b] = "edge"
            # rule 1
            for k in range(4):
                if gone[k] is None and dropped(v[k][2], *d[k], lanes):
                    gone[k] = "drop"
        for k in range(4):
            if counts is not None and gone[k]:
                counts[gone[k]] += 1
            if gone[k] is None:
                x, y, code, neg, layer = v[k]
                out.append((mask, layer, neg, code, d[k][1], d[k][0]))
    return out


def layer_units(tokens):
    """A pixel unit's tokens as its two layer units, each in arrival order. The
    stream sends the layer-1 unit only when it is not empty, and the layer-0
    unit always, as one empty token when it is empty."""
    return [t for t in tokens if t[1] == 1], [t for t in tokens if t[1] == 0]


def lookup_key(layer, code, dx, dy):
    """Identifies a lookup's value; None where the lookup is zero."""
    s = SLOPE[code]
    limit = 2 * HALF if s else HALF
    u = dx - s * dy
    if dy <= -HALF or u <= -limit:
        return None
    return (layer, s, min(u, limit), min(dy, HALF))


def lane_sums(tokens, lanes):
    """Signed count of every nonzero lookup, per lane, as the lanes add the tokens."""
    sums = [Counter() for _ in range(lanes)]
    for mask, layer, neg, code, dy, dx in tokens:
        for j in range(lanes):
            key = lookup_key(layer, code, dx + 64 * j, dy) if mask >> j & 1 else None
            if key:
                sums[j][key] += -1 if neg else 1
    return [{k: n for k, n in c.items() if n} for c in sums]


def direct_sums(pieces, px, line, lanes):
    """The same per lane from the arithmetic of the pixel alone: every vertex of
    every piece that meets the lane's window."""
    verts = vertices(pieces)
    cx, cy = centre(px, line)
    sums = []
    for j in range(lanes):
        c = Counter()
        for i, piece in enumerate(pieces):
            if not meets_window(piece, cx + 64 * j, cy):
                continue
            for x, y, code, neg, layer in verts[4 * i:4 * i + 4]:
                key = lookup_key(layer, code, cx + 64 * j - x, cy - y)
                if key:
                    c[key] += -1 if neg else 1
        sums.append({k: n for k, n in c.items() if n})
    return sums


def unit_cost(tokens, pieces):
    """Cycles of a pixel unit: one per token, with one for an empty layer-0
    unit, or its scanned words if more. The scanner reads each layer's region
    two pieces a word, and the layer-0 region one word at least."""
    upper, lower = layer_units(tokens)
    counts = [sum(1 for p in pieces if p[6] == layer) for layer in (0, 1)]
    words = (counts[1] + 1) // 2 + max((counts[0] + 1) // 2, 1)
    return max(len(upper) + max(len(lower), 1), words)


def claim_schedule(costs, load_cycles):
    """Cycle estimate of the claim order for a run of bins.

    costs[b][g][k] is the cost of unit k (pixel pair index, even for the quad)
    of bin b for group g, load_cycles[b] the loading time of bin b. Two bins are
    held, a bin loads once the bin two before it has been left by both groups,
    and a switch of unit or bin costs nothing. Returns the cycle at which both
    groups are done and the units each group took."""
    bins = len(costs)
    loaded = [None] * bins
    freed = [None] * bins
    front, back = [0] * bins, [32] * bins
    last_use = [0] * bins
    clock = [0, 0]
    where = [0, 0]
    units = [0, 0]
    load_free = 0
    for b in range(min(2, bins)):
        load_free = loaded[b] = load_free + load_cycles[b]

    def need(g, b):
        return front[b] + 2 <= back[b] if g == 0 else back[b] - 1 >= front[b]

    while where[0] < bins or where[1] < bins:
        # the group that is free first claims next, the quad on a tie; a group
        # whose bin has no load time yet waits for the other one
        order = [0, 1] if clock[0] <= clock[1] else [1, 0]
        g = next(g for g in order if where[g] < bins and loaded[where[g]] is not None)
        b = where[g]
        start = max(clock[g], loaded[b])
        if not need(g, b):
            where[g] += 1
            clock[g] = start
            if where[0] > b and where[1] > b:
                freed[b] = max(last_use[b], start)
                if b + 2 < bins:
                    load_free = loaded[b + 2] = max(load_free, freed[b]) + load_cycles[b + 2]
            continue
        if g == 0:
            k = front[b]
            front[b] += 2
        else:
            back[b] -= 1
            k = back[b]
        clock[g] = start + costs[b][g][k]
        last_use[b] = max(last_use[b], clock[g])
        units[g] += 1
    return max(clock), units
