"""Discretization error of the reference render: one band at several raster steps."""

import argparse
import os
import sys
import time

import numpy as np

from .build_tables import MASKS, tri_tone
from .files import read_case, valid_figures
from .gate import DATA, ROOT
from .optics import Kernels
from .raster import render_band


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--case", default=os.path.join(ROOT, "tests", "cases", "accept_jogs.case"))
    parser.add_argument("--band", type=int, default=0, help="index of the band in the case")
    parser.add_argument("--mask", choices=sorted(MASKS), default="binary")
    parser.add_argument("--steps", default="16,32,64", help="raster cells per pixel, coarse to fine")
    parser.add_argument("--kernels", default=os.path.join(DATA, "kernels.npz"))
    parser.add_argument("--workers", type=int, default=os.cpu_count())
    parser.add_argument("--report")
    args = parser.parse_args(argv)
    kernels = Kernels.load(args.kernels)
    number, records = read_case(args.case)[args.band]
    figures, _ = valid_figures(records, tri_tone(args.mask))
    t_bg, t_fig = MASKS[args.mask]
    steps = [int(s) for s in args.steps.split(",")]
    images = {}
    lines = [f"{os.path.basename(args.case)} band {number}, {args.mask} mask, {len(figures)} figures"]
    for step in steps:
        start = time.time()
        images[step] = render_band(kernels, figures, t_bg, t_fig, h=1.0 / step, workers=args.workers)
        lines.append(f"  1/{step} px raster rendered in {time.time() - start:.0f} s")
    finest = steps[-1]
    lines.append(f"difference from the 1/{finest} px raster, % of clear field:")
    for step in steps[:-1]:
        diff = images[step] - images[finest]
        lines.append(f"  1/{step:<3d} px  peak {100 * np.abs(diff).max():.5f}  rms {100 * np.sqrt(np.mean(diff ** 2)):.6f}")
    text = "\n".join(lines)
    print(text)
    if args.report:
        with open(args.report, "w") as handle:
            handle.write(text + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
