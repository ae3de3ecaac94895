"""Compare lookup schemes in double precision on the acceptance cases."""

import argparse
import os
import sys
import time

import numpy as np

from .build_tables import MASKS, tri_tone
from .emulate import bilinear, render_float
from .files import read_case, valid_figures
from .gate import ACCEPTANCE, DATA, ROOT, case_path, reference
from .optics import Kernels
from .tables import TYPES, dense_integrals, fitted_tables, sampled_tables


def schemes(kernels, dense):
    sampled = sampled_tables(kernels, dense)
    fitted = fitted_tables(kernels, dense)
    return {
        "0 bilinear 1/4 px, sampled": (bilinear(sampled), sampled.dc),
        "1 bilinear 1/4 px, least squares": (bilinear(fitted), fitted.dc),
    }


def evaluate(kernels, lookup, dc, case_path, mask, refs):
    t_bg, t_fig = MASKS[mask]
    peak = 0.0
    square = 0.0
    count = 0
    for (number, records), (_, ref) in zip(read_case(case_path), refs):
        figures, _ = valid_figures(records, tri_tone(mask))
        error = render_float(lookup, dc, figures, t_bg, t_fig) - ref
        peak = max(peak, np.abs(error).max())
        square += np.sum(error ** 2)
        count += error.size
    return 100 * peak, 100 * np.sqrt(square / count)


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--kernels", default=os.path.join(DATA, "kernels.npz"))
    parser.add_argument("--cases", default=os.path.join(ROOT, "tests", "cases"))
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "optics", "gate"))
    parser.add_argument("--masks", default="binary,attpsm")
    parser.add_argument("--step", type=int, default=32)
    parser.add_argument("--workers", type=int, default=os.cpu_count())
    parser.add_argument("--report")
    args = parser.parse_args(argv)
    start = time.time()
    kernels = Kernels.load(args.kernels)
    dense = {a: dense_integrals(kernels, a) for a in TYPES}
    candidates = schemes(kernels, dense)

    lines = [f"{'scheme':34s} {'case':20s} {'mask':7s} {'peak %':>8s} {'rms %':>8s}"]
    summary = {}
    for mask in args.masks.split(","):
        for name in ACCEPTANCE:
            case = case_path(args.cases, name, mask)
            refs = reference(args.kernels, case, mask, os.path.join(args.work, "refs"), args.step, args.workers)
            for scheme, (lookup, dc) in candidates.items():
                peak, rms = evaluate(kernels, lookup, dc, case, mask, refs)
                lines.append(f"{scheme:34s} {name:20s} {mask:7s} {peak:8.4f} {rms:8.4f}")
                worst = summary.get(scheme, (0.0, 0.0))
                summary[scheme] = (max(worst[0], peak), max(worst[1], rms))
    lines.append("")
    lines.append("worst over all cases and masks:")
    for scheme, (peak, rms) in summary.items():
        lines.append(f"  {scheme:34s} peak {peak:.4f}%  rms {rms:.4f}%")
    lines.append(f"{time.time() - start:.0f} s")
    text = "\n".join(lines)
    print(text)
    if args.report:
        with open(args.report, "w") as handle:
            handle.write(text + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
