"""Python emulation of the table renderer, in double precision or in the fixed-point arithmetic."""

import numpy as np

from .clip import BIN_PX, MARGIN_PX, Q, bin_pieces, vertices
from .files import BAND_LINES, STRIPE_PX, valid_figures
from .raster import check_layers, layer_steps
from .tables import lookup_float, lookup_int, to_parts

T_ONE = 1 << 15


def band_vertices(figures):
    """One row (bin row, bin column, x, y, type, sign, piece xl, xr, y0, y1, al, ar, layer) per vertex.

    Coordinates are q from the bin origin.
    """
    rows = []
    for (row, col), pieces in bin_pieces(figures).items():
        for piece in pieces:
            shape = (piece.xl, piece.xr, piece.y0, piece.y1, piece.al, piece.ar)
            for x, y, a, s in vertices(piece):
                rows.append((row, col, x, y, a, s) + shape + (piece.layer,))
    if not rows:
        return np.zeros((0, 13), np.int64)
    return np.array(rows, np.int64)


def of_layer(verts, layer):
    return verts[verts[:, 12] == layer]


def meets_window(shape, cx, cy):
    """The piece and the open 14 x 14 px window around (cx, cy) share an area."""
    xl, xr, y0, y1, al, ar = (shape[:, n][:, None] for n in range(6))
    low = np.maximum(y0, cy[None, :] - MARGIN_PX * Q)
    high = np.minimum(y1, cy[None, :] + MARGIN_PX * Q)
    left = np.minimum(xl + al * (low - y0), xl + al * (high - y0))
    right = np.maximum(xr + ar * (low - y0), xr + ar * (high - y0))
    return (low < high) & (left < cx[None, :] + MARGIN_PX * Q) & (right > cx[None, :] - MARGIN_PX * Q)


def pixel_pairs(verts):
    """Expand vertices against the pixels of their bin whose window their piece meets: offsets d = p - v, q."""
    local = np.arange(BIN_PX)
    px = (Q * local + Q // 2)
    gx, gy = np.meshgrid(px, px, indexing="xy")         # pixel centres, line by line
    gx, gy = gx.ravel(), gy.ravel()
    ix, iy = np.meshgrid(local, local, indexing="xy")
    ix, iy = ix.ravel(), iy.ravel()
    row, col, x, y, a, s = (verts[:, n] for n in range(6))
    keep = meets_window(verts[:, 6:12], gx, gy).ravel()
    dx = gx[None, :] - x[:, None]
    dy = gy[None, :] - y[:, None]
    line = (BIN_PX * row)[:, None] + iy[None, :]
    column = (BIN_PX * col)[:, None] + ix[None, :]
    pixel = (line * STRIPE_PX + column).ravel()
    return (pixel[keep], dx.ravel()[keep], dy.ravel()[keep],
            np.repeat(a, BIN_PX * BIN_PX)[keep], np.repeat(s, BIN_PX * BIN_PX)[keep])


def table_sums(lookup, verts, kernels, dtype):
    """Sum of s_v times lookup over the vertices of the pieces that meet each pixel's window, shape (kernel, lines, pixels)."""
    size = BAND_LINES * STRIPE_PX
    sums = np.zeros((kernels, size), dtype)
    if verts.shape[0] == 0:
        return sums.reshape(kernels, BAND_LINES, STRIPE_PX)
    chunk = 40000
    for start in range(0, verts.shape[0], chunk):
        pixel, dx, dy, a, s = pixel_pairs(verts[start:start + chunk])
        for t in (0, 1, -1):
            pick = a == t
            if not np.any(pick):
                continue
            u = dx[pick] - t * dy[pick]
            values = lookup(t, u, dy[pick]) * s[pick]
            for k in range(kernels):
                if np.iscomplexobj(values):
                    sums[k] += np.bincount(pixel[pick], values[k].real, size)
                    sums[k] += 1j * np.bincount(pixel[pick], values[k].imag, size)
                else:
                    sums[k] += np.bincount(pixel[pick], values[k], size).astype(dtype)
    return sums.reshape(kernels, BAND_LINES, STRIPE_PX)


def render_float(lookup, dc, figures, t_bg, t_fig):
    """Normalized intensity with double-precision lookups (candidates, not bit-exact); t_fig one value per layer."""
    check_layers(figures, t_bg, t_fig)
    verts = band_vertices(figures)
    amplitude = t_bg * dc[:, None, None] + np.zeros((dc.size, BAND_LINES, STRIPE_PX), complex)
    for layer, step in enumerate(layer_steps(t_bg, t_fig)):
        amplitude += step * table_sums(lookup, of_layer(verts, layer), dc.size, complex)
    return np.sum(np.abs(amplitude) ** 2, axis=0) / np.sum(np.abs(dc) ** 2)


def bilinear(tables):
    def lookup(a, u, w):
        return lookup_float(tables.values[a], u, w, a)
    return lookup


# fixed-point path

def _sat18(x):
    return np.clip(x, -(1 << 17), (1 << 17) - 1)


def combine(sums, dc_parts, settings, layer1_sums=None):
    """Pixel combiner on wrapped 32-bit part sums (8, lines, pixels) of layer 0 and layer 1; returns codes.

    The layer-1 sums count only in tri-tone mode (CONTROL bit 1), as in the model.
    """
    tbg = (settings["TBG_RE"], settings["TBG_IM"])
    tfig = (settings["TFIG0_RE"], settings["TFIG0_IM"])
    d = (_sat18(tfig[0] - tbg[0]), _sat18(tfig[1] - tbg[1]))
    tfig1 = (settings.get("TFIG1_RE", 0), settings.get("TFIG1_IM", 0))
    d1 = (_sat18(tfig1[0] - tbg[0]), _sat18(tfig1[1] - tbg[1]))
    tri = bool(settings.get("CONTROL", 1) & 2) and layer1_sums is not None
    total = np.zeros(sums.shape[1:], np.int64)
    for k in range(sums.shape[0] // 2):
        sr = _sat18(sums[2 * k] >> 8)
        si = _sat18(sums[2 * k + 1] >> 8)
        dr, di = dc_parts[2 * k], dc_parts[2 * k + 1]
        ar = (tbg[0] * dr - tbg[1] * di) + (d[0] * sr - d[1] * si)
        ai = (tbg[0] * di + tbg[1] * dr) + (d[0] * si + d[1] * sr)
        if tri:
            s1r = _sat18(layer1_sums[2 * k] >> 8)
            s1i = _sat18(layer1_sums[2 * k + 1] >> 8)
            ar = ar + (d1[0] * s1r - d1[1] * s1i)
            ai = ai + (d1[0] * s1i + d1[1] * s1r)
        ar = _sat18((ar + (1 << 14)) >> 15)
        ai = _sat18((ai + (1 << 14)) >> 15)
        power = ar * ar + ai * ai
        pq = np.minimum((power + (1 << 15)) >> 16, (1 << 18) - 1)
        total += settings[f"WEIGHT{k}"] * pq
    return np.minimum((total + (1 << 13)) >> 14, 65535)


def render_fixed(int_tables, figures, settings):
    """Codes of one band in the arithmetic of the combiner."""
    parts = {a: to_parts(v) for a, v in int_tables.values.items()}

    def lookup(a, u, w):
        return lookup_int(parts[a], u, w, a)

    def wrapped(verts):
        # float64 sums of integers below 2^53 are exact; wrap them like the 32-bit accumulator
        sums = table_sums(lookup, verts, 8, np.float64).astype(np.int64)
        return ((sums + (1 << 31)) % (1 << 32)) - (1 << 31)

    verts = band_vertices(figures)
    layer1 = of_layer(verts, 1)
    dc_parts = [settings[f"DC_{p}{k}"] for k in range(4) for p in ("RE", "IM")]
    return combine(wrapped(of_layer(verts, 0)), dc_parts, settings, wrapped(layer1) if layer1.size else None)


def render_case_fixed(int_tables, bands, settings):
    tri_tone = bool(settings.get("CONTROL", 1) & 2)
    images = []
    for number, records in bands:
        figures, _ = valid_figures(records, tri_tone)
        images.append((number, 0, render_fixed(int_tables, figures, settings).astype(np.uint16)))
    return images


def clear_powers(dc_parts):
    """Pq of every kernel for a clear field, where the combiner sees a_k = D_k."""
    powers = []
    for k in range(len(dc_parts) // 2):
        power = dc_parts[2 * k] ** 2 + dc_parts[2 * k + 1] ** 2
        powers.append(min((power + (1 << 15)) >> 16, (1 << 18) - 1))
    return powers


def clear_weight(dc_parts, clear_code):
    """Equal kernel weight that maps a clear field to the clear code, and the code it really gives."""
    total = sum(clear_powers(dc_parts))
    weight = int(round(clear_code * (1 << 14) / total))
    return weight, weight * total / (1 << 14)
