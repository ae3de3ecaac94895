"""Double-precision reference render by exact area coverage and FFT convolution.

Every trapezoid is rasterized to its exact area in each cell of a fine grid,
and the grid is convolved with the cell averages of the windowed kernels.
The cell average makes fully covered cells exact, so the only discretization
error comes from the kernel varying across partly covered cells.

Each figure adds the step t_l - t_bg of its layer to the transmission, so
overlapping figures add their steps, as the combiner's sum does.
"""

import numpy as np

from .files import BAND_LINES, STRIPE_PX
from .optics import WINDOW_HALF

Q = 64
WINDOW = int(WINDOW_HALF)


def _ramp_integral(z, h):
    """Integral of clip(t, 0, h) from 0 to z."""
    return np.where(z <= 0, 0.0, np.where(z >= h, h * z - 0.5 * h * h, 0.5 * z * z))


def _area_left(x_at_low, slope, low, high, left_edges, h):
    """Area of each cell column left of a side, for y in [low, high]; broadcasts rows x columns."""
    g_low = x_at_low - left_edges
    if slope == 0:
        return (high - low) * np.clip(g_low, 0.0, h)
    g_high = g_low + slope * (high - low)
    return (_ramp_integral(g_high, h) - _ramp_integral(g_low, h)) / slope


def layer_steps(t_bg, t_fig):
    """Transmission step of each layer; t_fig is one value for layer 0 or one per layer."""
    t_layers = np.atleast_1d(np.asarray(t_fig))
    if t_layers.ndim != 1 or not 1 <= t_layers.size <= 2:
        raise ValueError(f"expected one or two layer transmissions, got {t_fig!r}")
    return t_layers - t_bg


def check_layers(figures, t_bg, t_fig):
    steps = layer_steps(t_bg, t_fig)
    stray = sum(1 for fig in figures if fig.layer >= steps.size)
    if stray:
        raise ValueError(f"{stray} figures of layer {steps.size} or above, but only {steps.size} transmissions given")


def coverage(figures, x_start, y_start, columns, rows, h):
    """Exact covered area (px^2) of every cell; cell (j, i) spans x_start + i h, y_start + j h."""
    grid = np.zeros((rows, columns))
    for fig in figures:
        y0, y1 = fig.y0 / Q, fig.y1 / Q
        xl, xr = fig.xl / Q, fig.xr / Q
        height = y1 - y0
        xmin = min(xl, xl + fig.al * height)
        xmax = max(xr, xr + fig.ar * height)
        j0 = max(0, int(np.floor((y0 - y_start) / h)))
        j1 = min(rows, int(np.ceil((y1 - y_start) / h)))
        i0 = max(0, int(np.floor((xmin - x_start) / h)))
        i1 = min(columns, int(np.ceil((xmax - x_start) / h)))
        if j1 <= j0 or i1 <= i0:
            continue
        low = np.maximum(y_start + np.arange(j0, j1) * h, y0)[:, None]
        high = np.minimum(y_start + np.arange(j0 + 1, j1 + 1) * h, y1)[:, None]
        edges = (x_start + np.arange(i0, i1) * h)[None, :]
        right = _area_left(xr + fig.ar * (low - y0), fig.ar, low, high, edges, h)
        left = _area_left(xl + fig.al * (low - y0), fig.al, low, high, edges, h)
        grid[j0:j1, i0:i1] += right - left
    return grid


def cell_kernels(kernels, h):
    """Cell averages of the windowed kernels at offsets (n + 1/2) h, shape (kernel, w, u)."""
    n = int(round(2 * WINDOW / h))
    centres = -WINDOW + (np.arange(n) + 0.5) * h
    f = kernels.frequencies()
    damping = np.sinc(f * h)
    e = np.exp(2j * np.pi * np.outer(centres, f)) * damping[None, :]
    values = np.einsum("ua,kab,wb->kwu", e, kernels.coefficient_grid(), e, optimize=True)
    return values


def _fft_size(n, step):
    """Smallest size of the form step * 2^a * (1, 3/2 or 5/4) that holds n."""
    best = None
    for factor in (4, 5, 6):
        size = step * factor
        while size < n:
            size *= 2
        best = size if best is None else min(best, size)
    return best


def _decimation_phase(size, per_px, offset):
    k = np.fft.fftfreq(size) * size
    return np.exp(2j * np.pi * k * offset / size)


def _decimate(spectrum, per_px):
    """Spectrum of every per_px-th sample, from the full spectrum with the offset applied."""
    ny, nx = spectrum.shape
    folded = spectrum.reshape(per_px, ny // per_px, per_px, nx // per_px).sum(axis=(0, 2))
    return folded / (per_px * per_px)


class _Plan:
    """FFT sizes and kernel spectra for one grid step and chunk width."""

    def __init__(self, kernels, h, chunk_px):
        self.h = h
        self.chunk_px = chunk_px
        cell = cell_kernels(kernels, h)
        self.per_px = int(round(1.0 / h))
        self.dc = cell.sum(axis=(1, 2)) * h * h
        size = cell.shape[1]
        self.rows = self.per_px * (BAND_LINES + 2 * WINDOW)
        self.columns = self.per_px * (chunk_px + 2 * WINDOW)
        fy = _fft_size(self.rows + size - 1, self.per_px)
        fx = _fft_size(self.columns + size - 1, self.per_px)
        self.shape = (fy, fx)

        # Pixel i of a chunk sits at index per_px (i + 14.5) - 1 of the full
        # convolution. The phase moves that sample to index 0 so that folding
        # the spectrum gives the pixel-rate output directly.
        offset = self.per_px * (2 * WINDOW) + self.per_px // 2 - 1
        phase = (_decimation_phase(fy, self.per_px, offset)[:, None]
                 * _decimation_phase(fx, self.per_px, offset)[None, :])
        self.spectra = [np.fft.fft2(k, s=self.shape) * phase for k in cell]

    def chunk(self, figures, t_bg, t_fig, x_lo):
        steps = layer_steps(t_bg, t_fig)
        grid = np.zeros((self.rows, self.columns), complex if np.iscomplexobj(steps) else float)
        for layer, step in enumerate(steps):
            mine = [fig for fig in figures if fig.layer == layer]
            if mine:
                grid += step * coverage(mine, x_lo - WINDOW, -WINDOW, self.columns, self.rows, self.h)
        grid_spectrum = np.fft.fft2(grid, s=self.shape)
        power = np.zeros((BAND_LINES, self.chunk_px))
        for k, spectrum in enumerate(self.spectra):
            field = np.fft.ifft2(_decimate(grid_spectrum * spectrum, self.per_px))
            amplitude = t_bg * self.dc[k] + field[:BAND_LINES, :self.chunk_px]
            power += np.abs(amplitude) ** 2
        return power / np.sum(np.abs(self.dc) ** 2)


_plans = {}
_worker_kernels = None


def _plan(kernels, h, chunk_px):
    key = (h, chunk_px)
    if key not in _plans:
        _plans[key] = _Plan(kernels, h, chunk_px)
    return _plans[key]


def _init_worker(kernels):
    global _worker_kernels
    _worker_kernels = kernels


def _chunk_task(args):
    figures, t_bg, t_fig, x_lo, h, chunk_px = args
    return _plan(_worker_kernels, h, chunk_px).chunk(figures, t_bg, t_fig, x_lo)


def _worker_limit(workers, h, chunk_px):
    """Cap the pool so that every worker's spectra fit in half the free memory."""
    per_px = int(round(1.0 / h))
    fy = _fft_size(per_px * (BAND_LINES + 4 * WINDOW), per_px)
    fx = _fft_size(per_px * (chunk_px + 4 * WINDOW), per_px)
    need = 8 * fy * fx * 16
    try:
        with open("/proc/meminfo") as handle:
            free = next(int(line.split()[1]) * 1024 for line in handle if line.startswith("MemAvailable"))
    except (OSError, StopIteration):
        return workers
    return max(1, min(workers, free // (2 * need)))


def render_bands(kernels, bands, t_bg, t_fig, h=1.0 / 32, chunk_px=128, workers=1, x_range=(0, STRIPE_PX)):
    """Normalized intensity of each band; bands is a list of figure lists, t_fig one value per layer."""
    for figures in bands:
        check_layers(figures, t_bg, t_fig)
    starts = range(x_range[0], x_range[1], chunk_px)
    tasks = [(figures, t_bg, t_fig, x_lo, h, chunk_px) for figures in bands for x_lo in starts]
    workers = min(_worker_limit(workers, h, chunk_px), len(tasks))
    if workers > 1:
        # Spawned workers, because a forked child can hang in the BLAS thread
        # pool that the parent has already started.
        import multiprocessing
        context = multiprocessing.get_context("spawn")
        with context.Pool(workers, _init_worker, (kernels,)) as pool:
            chunks = pool.map(_chunk_task, tasks, chunksize=1)
    else:
        _init_worker(kernels)
        chunks = [_chunk_task(task) for task in tasks]
    per_band = len(starts)
    return [np.concatenate(chunks[n * per_band:(n + 1) * per_band], axis=1) for n in range(len(bands))]


def render_band(kernels, figures, t_bg, t_fig, h=1.0 / 32, chunk_px=128, workers=1, x_range=(0, STRIPE_PX)):
    return render_bands(kernels, [figures], t_bg, t_fig, h, chunk_px, workers, x_range)[0]
