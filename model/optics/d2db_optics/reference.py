"""Double-precision reference render of a case file (.case to .ref)."""

import argparse
import os
import time

from .build_tables import MASKS, tri_tone
from .files import read_case, valid_figures, write_ref
from .optics import Kernels
from .raster import render_bands

DEFAULT_KERNELS = os.path.join(os.path.dirname(__file__), "..", "data", "kernels.npz")


def render_case(kernels, bands, mask, step=1.0 / 32, workers=1):
    t_bg, t_layers = MASKS[mask]
    figures = [valid_figures(records, tri_tone(mask))[0] for _, records in bands]
    images = render_bands(kernels, figures, t_bg, t_layers, h=step, workers=workers)
    return [(number, image) for (number, _), image in zip(bands, images)]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--case", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--mask", choices=sorted(MASKS), default="binary")
    parser.add_argument("--kernels", default=DEFAULT_KERNELS)
    parser.add_argument("--step", type=int, default=32, help="raster cells per pixel")
    parser.add_argument("--workers", type=int, default=os.cpu_count())
    args = parser.parse_args()
    start = time.time()
    bands = read_case(args.case)
    images = render_case(Kernels.load(args.kernels), bands, args.mask, 1.0 / args.step, args.workers)
    write_ref(args.out, images)
    print(f"{args.out}: {len(images)} bands in {time.time() - start:.0f} s")


if __name__ == "__main__":
    main()
