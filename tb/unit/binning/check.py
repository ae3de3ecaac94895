#!/usr/bin/env python3
"""Compare the bench outputs with the model and the scheduler reference.

usage: check.py figures DIR LISTING
       check.py render DIR [--rate [--model CYCLES]] [--expect KIND ...]
       check.py model MODEL_TOKENS LISTING [FLAG]
       check.py pairing MODEL_TOKENS [--exact] [--ways N] LISTING ...
"""
import json
import subprocess
import sys
from collections import defaultdict
from multiprocessing import Pool

import reference
from reference import (LANES, cancel, claim_schedule, direct_sums, lane_sums, layer_units,
                       schedule_group, unit_cost, vertices)

SIGNED = {0: 0, 1: 1, 3: -1}


def fail(message):
    print("FAIL:", message)
    sys.exit(1)


def figures(out, listing):
    model = []
    for line in open(listing):
        w = line.split()
        if w[0] == "band":
            model.append({"counts": [int(w[i]) for i in (3, 5, 7, 9, 11)],
                          "overflow": int(w[13]), "slots": [], "pieces": defaultdict(list)})
        else:
            r, c = int(w[1]), int(w[2])
            model[-1]["slots"].append((r, c, int(w[4]), w[19], w[20]))
            model[-1]["pieces"][(r, c)].append(
                (int(w[6]), int(w[8]), int(w[10]), int(w[12]), SIGNED[int(w[14])],
                 SIGNED[int(w[16])], int(w[18])))
    bands, pieces = [], defaultdict(list)
    for line in open(f"{out}/figure_out.txt"):
        w = line.split()
        if w[0] == "P":
            v = list(map(int, w[1:]))
            v[6], v[7] = SIGNED[v[6]], SIGNED[v[7]]
            pieces[(v[0], v[1])].append(tuple(v[2:]))
        elif w[0] == "D":
            bands.append({"overflow": int(w[2]), "counts": list(map(int, w[3:8])),
                          "pieces": pieces, "slots": []})
            pieces = defaultdict(list)
        elif w[0] == "S":
            bands[-1]["slots"].append((int(w[1]), int(w[2]), int(w[3]), w[4], w[5]))
    if len(bands) != len(model):
        fail(f"{len(bands)} bands done, model has {len(model)}")
    stored = 0
    for i, (m, b) in enumerate(zip(model, bands)):
        if b["counts"] != m["counts"] or b["overflow"] != m["overflow"]:
            fail(f"band {i}: counters {b['counts']} overflow {b['overflow']}, "
                 f"model {m['counts']} overflow {m['overflow']}")
        for key, listed in m["pieces"].items():
            if b["pieces"].get(key, [])[:128] != listed:
                fail(f"band {i} bin {key}: clipper pieces differ from the model")
        if sum(len(v) for v in b["pieces"].values()) != m["counts"][3] + m["counts"][4]:
            fail(f"band {i}: clipper sent a piece the model does not have")
        if b["slots"] != m["slots"]:
            fail(f"band {i}: SRAM contents differ from the model")
        stored += len(m["slots"])
    print(f"figures: {len(model)} bands, {stored} stored pieces, "
          f"{sum(m['counts'][4] for m in model)} dropped on full bins, all as the model")


def parse_render(out):
    """Pixel units of both streams, band markers, row claims and bin loading
    times. A pixel unit is an optional layer-1 unit and the layer-0 unit of
    the same place right behind it in the same stream."""
    units, open_unit, upper = [], [None, None], [None, None]
    marks = {"start": {}, "end": {}, "abort": None, "claims": [], "loads": [], "state": {},
             "closes": [[], []], "fired": None}
    head = None
    for line in open(f"{out}/render_out.txt"):
        w = line.split()
        if w[0] == "T":
            cycle, g, last, empty, mask, px, ln, layer, neg, vtype, dy, dx = map(int, w[1:])
            if open_unit[g] is None:
                open_unit[g] = {"layer": layer, "px": px, "line": ln, "tokens": [], "empty": 0,
                                "first": cycle}
            u = open_unit[g]
            if (px, ln) != (u["px"], u["line"]):
                fail(f"stream {g} changed unit without last at {px},{ln}")
            if layer != u["layer"]:
                fail(f"stream {g}: token of layer {layer} in a layer-{u['layer']} unit at {px},{ln}")
            if empty:
                if not last:
                    fail(f"stream {g}: empty token without last at {px},{ln}")
                u["empty"] += 1
            else:
                u["tokens"].append((mask, layer, neg, vtype, dy, dx))
            if not last:
                continue
            # an empty token after vertices closes a unit cut off by an abort
            u["cut"] = bool(u["tokens"]) and u["empty"] > 0
            u["last"] = cycle
            open_unit[g] = None
            if layer == 1:
                if upper[g] is not None:
                    fail(f"stream {g}: layer-1 unit at {px},{ln} after the layer-1 unit at "
                         f"{upper[g]['px']},{upper[g]['line']} without its layer-0 unit")
                if not u["tokens"]:
                    fail(f"stream {g}: layer-1 unit at {px},{ln} without a vertex")
                upper[g] = u
                continue
            if upper[g] is not None and (upper[g]["px"], upper[g]["line"]) != (px, ln):
                fail(f"stream {g}: layer-0 unit at {px},{ln} after the layer-1 unit at "
                     f"{upper[g]['px']},{upper[g]['line']}")
            first = upper[g]["first"] if upper[g] else u["first"]
            units.append({"group": g, "px": px, "line": ln, "upper": upper[g], "lower": u,
                          "first": first, "last": cycle,
                          "cut": u["cut"] or bool(upper[g] and upper[g]["cut"])})
            upper[g] = None
        elif w[0] == "S":
            marks["start"][int(w[1])] = int(w[2])
        elif w[0] == "E":
            marks["end"][int(w[1])] = int(w[2])
            if open_unit != [None, None] or upper != [None, None]:
                fail(f"band {w[1]} ended with a unit open")
        elif w[0] == "A":
            marks["abort"] = int(w[1])
            marks["claims"] = []
            head = None
        elif w[0] == "X":
            # a group's pixel unit state, and the place of its newest token, as it took the abort
            marks["state"][int(w[1])] = tuple(map(int, w[2:5]))
        elif w[0] == "P":
            # a token pushed by that group after the abort: last empty mask layer px line
            marks["closes"][int(w[1])].append(tuple(map(int, w[2:8])))
        elif w[0] == "F":
            marks["fired"] = (int(w[1]), int(w[2]))
        elif w[0] == "B":
            marks["claims"].append(int(w[1]))
        elif w[0] == "H":
            head = (int(w[1]), int(w[2]))
        elif w[0] == "L":
            # beyond 8 cycles per piece, not counting the waits for bin fetch
            marks["loads"].append(int(w[1]) - head[0] - 8 * head[1] - int(w[2]))
            head = None
    return units, marks


def unit_tokens(u):
    return (u["upper"]["tokens"] if u["upper"] else []) + u["lower"]["tokens"]


def cut_kind(u, upper_ref, lower_ref):
    """How an abort closed a pixel unit, or None when its tokens break the
    abort rule. The tokens sent must be the start of each layer unit of the
    reference, a cut layer-1 unit is followed by an empty layer-0 unit, and
    a layer-0 unit follows every layer-1 unit."""
    upper, lower = u["upper"], u["lower"]
    if upper is None and upper_ref:
        return None
    if upper is not None:
        if upper["tokens"] != upper_ref[:len(upper["tokens"])]:
            return None
        if upper["cut"]:
            return "layer-1-cut" if not lower["tokens"] and lower["empty"] == 1 else None
        if upper["tokens"] != upper_ref:
            return None
    if lower["tokens"] != lower_ref[:len(lower["tokens"])]:
        return None
    if lower["cut"]:
        return "layer-0-cut-after-layer-1" if upper else "layer-0-cut"
    if lower["tokens"] == [] and lower["empty"] == 1 and lower_ref and upper:
        return "empty-layer-0-after-layer-1"
    return None


# what a group pushes after the abort, by its pixel unit state then: nothing
# between pixel units, an empty last token of layer 1 and an empty layer-0
# unit while a layer-1 unit is open, and an empty layer-0 token once the
# layer-1 unit is closed or while a layer-0 unit is open
STATES = ("between pixel units", "layer-1 unit open", "layer-1 unit closed, layer-0 unit not begun",
          "layer-0 unit open after its layer-1 unit", "layer-0 unit open, no layer-1 unit")
CLOSES = {0: [], 1: [1, 0], 2: [0], 3: [0], 4: [0]}


def abort_rule(marks):
    """The closing tokens of each group after the abort, against the state in
    which the group took it; with a triggered abort, also that the trigger's
    group took it in the state asked for."""
    for g in range(2):
        if g not in marks["state"]:
            fail(f"group {g} did not take the abort")
        state, px, line = marks["state"][g]
        want = [(1, 1, 0, layer, px, line) for layer in CLOSES[state]]
        if marks["closes"][g] != want:
            fail(f"group {g} took the abort with its {STATES[state]} at {px},{line} and pushed "
                 f"{marks['closes'][g]}, the abort rule asks for {want}")
        print(f"abort: {'quad' if g == 0 else 'pair'} took it with its {STATES[state]}, "
              f"{len(want)} closing tokens as the rule")
    if marks["fired"] and marks["state"][marks["fired"][0]][0] != marks["fired"][1]:
        fail(f"the abort was given in state {marks['fired'][1]} of group {marks['fired'][0]}, "
             f"which took it in state {marks['state'][marks['fired'][0]][0]}")


def check_bin(task):
    """Compare the pixel units of one bin with the reference; also the cost of
    every unit either group could have taken, for the cycle estimate. Units
    that an abort may have closed are held to the abort rule instead."""
    band, index, pieces, taken, sample, costs_wanted, abort = task
    alive = cancel(vertices(pieces))
    errors, cuts, issued, sampled = [], [], 0, 0
    for n, u in enumerate(taken):
        g, lanes = u["group"], LANES[u["group"]]
        px, line = u["px"] & 7, u["line"] & 7
        ref = schedule_group(pieces, alive, px, line, lanes)
        upper_ref, lower_ref = layer_units(ref)
        where = f"band {band} bin {index // 128},{index % 128} group {g} unit at {u['px']},{u['line']}"
        upper, lower = u["upper"], u["lower"]
        whole = ((upper["tokens"] if upper else None) == (upper_ref or None)
                 and (upper is None or upper["empty"] == 0)
                 and lower["tokens"] == lower_ref and lower["empty"] == (0 if lower_ref else 1))
        if not whole and abort is not None and u["last"] >= abort:
            kind = cut_kind(u, upper_ref, lower_ref)
            if kind:
                cuts.append((kind, g, u["px"], u["line"]))
                continue
            errors.append(f"{where}: closed by the abort against the rule, layer 1 "
                          f"{upper and (len(upper['tokens']), upper['empty'])} of {len(upper_ref)} tokens, "
                          f"layer 0 {(len(lower['tokens']), lower['empty'])} of {len(lower_ref)}")
            continue
        if u["cut"]:
            errors.append(f"{where}: closed outside an abort")
            continue
        issued += len(ref)
        if not whole:
            got = unit_tokens(u)
            diff = next((i for i, (a, b) in enumerate(zip(got, ref)) if a != b), min(len(got), len(ref)))
            errors.append(f"{where}: {len(upper['tokens']) if upper else 'no'} layer-1 and "
                          f"{len(lower['tokens'])} layer-0 tokens, reference {len(upper_ref)} and "
                          f"{len(lower_ref)}, first difference at {diff}: "
                          f"{got[diff:diff + 1]} against {ref[diff:diff + 1]}")
        if sample and n % sample == 0:
            sampled += 1
            if lane_sums(unit_tokens(u), lanes) != direct_sums(pieces, px, line, lanes):
                errors.append(f"{where}: lane sums differ from the window arithmetic")
    costs = None
    if costs_wanted:
        costs = [{}, {}]
        for g, lanes in enumerate(LANES):
            for k in range(0, 32, 2 - g):
                t = schedule_group(pieces, alive, 2 * (k & 3), k >> 2, lanes)
                costs[g][k] = unit_cost(t, pieces)
    return errors, issued, sampled, costs, cuts


def render(out, rate=False, model_cycles=None, expect=(), sample=5, jobs=4):
    halves = json.load(open(f"{out}/bins.json"))
    units, marks = parse_render(out)
    aborted = marks["abort"] is not None
    if sorted(marks["end"]) != [0, 1]:
        fail("a band did not finish")
    if marks["claims"] != list(range(8)) * (1 if aborted else 2):
        fail(f"row claims {marks['claims']}")

    # units by band and bin; claim order from the units no abort touched
    per_bin = defaultdict(list)
    order = [[[], []], [[], []]]
    for u in units:
        band = 0 if u["last"] <= marks["end"][0] else 1
        if u["cut"] and not (aborted and band == 0 and u["last"] >= marks["abort"]):
            fail(f"unit at {u['px']},{u['line']} closed outside an abort")
        if u["group"] == 0 and u["px"] % 4:
            fail(f"quad unit at odd pair {u['px']},{u['line']}")
        index = (u["line"] >> 3) * 128 + (u["px"] >> 3)
        k = 4 * (u["line"] & 7) + (u["px"] & 7) // 2
        per_bin[(band, index)].append(u)
        if not u["cut"]:
            order[band][u["group"]].append((index, k))

    # claim order: bins in fetch order, the quad from the front, the pair from the back
    for band in ([1] if aborted else [0, 1]):
        for g in range(2):
            seq = [i for i, _ in order[band][g]]
            if seq != sorted(seq):
                fail(f"band {band} group {g} left the fetch order of the bins")
        for index in range(1024):
            quad = [k for i, k in order[band][0] if i == index]
            pair = [k for i, k in order[band][1] if i == index]
            if quad != list(range(0, 2 * len(quad), 2)) or pair != list(range(31, 31 - len(pair), -1)) \
                    or 2 * len(quad) + len(pair) != 32:
                fail(f"band {band} bin {index // 128},{index % 128}: quad took {quad}, pair {pair}")

    tasks = []
    for (band, index), taken in sorted(per_bin.items()):
        pieces = halves[band].get(f"{index // 128} {index % 128}", [])
        tasks.append((band, index, pieces, taken, sample, rate and not (aborted and band == 0),
                      marks["abort"] if aborted and band == 0 else None))
    with Pool(jobs) as pool:
        results = pool.map(check_bin, tasks, chunksize=16)
    errors = [e for r in results for e in r[0]]
    if errors:
        for e in errors[:8]:
            print(e)
        fail(f"{len(errors)} units differ from the reference")
    issued = sum(r[1] for r in results)
    sampled = sum(r[2] for r in results)
    cuts = [c for r in results for c in r[4]]
    checked = sum(len(t[3]) for t in tasks) - len(cuts)
    upper_units = sum(1 for u in units if u["upper"] and not u["cut"])
    print(f"render: {checked} pixel units token for token as the reference ({issued} vertex tokens, "
          f"{upper_units} with a layer-1 unit), {sampled} units with lane sums as the window arithmetic, "
          f"{len(cuts)} units closed by the abort")
    kinds = defaultdict(list)
    for kind, g, px, line in cuts:
        kinds[kind].append(f"{'quad' if g == 0 else 'pair'} {px},{line}")
    for kind, where in sorted(kinds.items()):
        print(f"abort: {kind}: {', '.join(where)}")
    for kind in expect:
        if kind not in kinds:
            fail(f"no unit closed as '{kind}'")
    if aborted:
        abort_rule(marks)

    loads = marks["loads"]
    print(f"loading: {len(loads)} bins, at most 8 cycles per piece plus {max(loads)}")

    if rate:
        costs = {(t[0], t[1]): r[3] for t, r in zip(tasks, results) if r[3]}
        for band in ([1] if aborted else [0, 1]):
            start, end = marks["start"][band], marks["end"][band]
            cycles = end - start
            bins = [costs[(band, i)] for i in range(1024)]
            counts = [len(halves[band].get(f"{i // 128} {i % 128}", [])) for i in range(1024)]
            estimate, _ = claim_schedule(bins, [8 * n + 8 for n in counts])
            line = [f"band {band}: {cycles} cycles, {65536 * 125 / cycles:.2f} Mpx/s at 125 MHz, "
                    f"estimate {estimate} cycles ({cycles / estimate:.3f})"]
            for g, name in enumerate(("quad", "pair")):
                mine = [u for u in units if u["group"] == g and not u["cut"]
                        and (u["last"] <= end) and (u["first"] >= start)]
                tokens = sum((len(u["upper"]["tokens"]) if u["upper"] else 0) + max(len(u["lower"]["tokens"]), 1)
                             for u in mine)
                span = max(u["last"] for u in mine) - start
                line.append(f"{name} {len(mine)} units, {tokens / len(mine):.2f} tokens and "
                            f"{span / len(mine):.2f} cycles per unit")
            print("rate: " + "; ".join(line))
            # switches of unit, group and bin lose no cycle, so the band ends
            # within a pipeline's length per bin of the estimate
            if cycles > 1.01 * estimate:
                fail(f"band {band}: {cycles} cycles, more than 1% above the estimate of {estimate}")
            # band 0 is the model's own band, whose pairing it takes to be complete
            if band == 0 and model_cycles:
                print(f"rate: band 0 against the model's {model_cycles} cycles: {cycles / model_cycles:.4f}")
                if abs(cycles / model_cycles - 1) > 0.005:
                    fail(f"band 0: {cycles} cycles, more than 0.5% from the model's {model_cycles}")


def model(tool, listing, *flags):
    """Every unit either group could take, the reference against the model's
    schedule_group, both with the alive flags of the hash pairing. With
    --layer-units, the reference's layer units against the model's
    schedule_layer_units, and --swap-layers puts layer 0 first, which must
    fail."""
    from cases import read_listing
    split = "--layer-units" in flags
    swap = "--swap-layers" in flags
    flags = [f for f in flags if f != "--swap-layers"]
    bins = [[p[:7] for p in pieces] for _, pieces in sorted(read_listing(listing, 0).items())]
    text, want = [], []
    for pieces in bins:
        alive = cancel(vertices(pieces))
        units = [(2 * (k & 3), k >> 2, lanes) for lanes in LANES for k in range(0, 32, 8 // lanes)]
        text.append(f"bin {len(pieces)}")
        text += [" ".join(map(str, p)) for p in pieces]
        text.append(" ".join(map(str, alive)))
        text.append(f"units {len(units)}")
        text += [f"{px} {line} {lanes}" for px, line, lanes in units]
        want += [(px, line, lanes, schedule_group(pieces, alive, px, line, lanes)) for px, line, lanes in units]
    got = subprocess.run([tool, *flags], input="\n".join(text) + "\n", capture_output=True, text=True, check=True)
    lines = got.stdout.split("\n")[:-1]
    if len(lines) != len(want):
        fail(f"model gave {len(lines)} units, expected {len(want)}")
    tokens = upper_units = 0
    for line, (px, ln, lanes, ref) in zip(lines, want):
        parts = line.split("|") if split else [line]
        theirs = [[tuple(map(int, t.split())) for t in part.split(";") if t] for part in parts]
        ours = list(layer_units(ref)) if split else [ref]
        if swap:
            ours.reverse()
        tokens += len(ref)
        upper_units += bool(split and ours[0])
        if theirs != ours:
            fail(f"unit at {px},{ln} of {lanes} lanes: tokens differ from the model "
                 f"({[len(t) for t in theirs]} there, {[len(t) for t in ours]} here)")
    what = f"layer units as schedule_layer_units, {upper_units} with layer 1" if split else "as schedule_group"
    print(f"model: {len(want)} units of {len(bins)} bins, {tokens} tokens, reference {what}")


def pairing(tool, *args):
    """The hash pairing of the reference, bin by bin, against the model's own
    pairing of every coincident vertex. With --exact a single difference
    fails. --ways sets the ways of the reference's table."""
    from cases import read_listing
    args = list(args)
    exact = "--exact" in args
    if exact:
        args.remove("--exact")
    if "--ways" in args:
        at = args.index("--ways")
        reference.WAYS = int(args[at + 1])
        del args[at:at + 2]
    if not args:
        fail("pairing: no listing")
    for listing in args:
        bands = sum(1 for line in open(listing) if line.startswith("band "))
        bins = [[p[:7] for p in pieces] for band in range(bands)
                for _, pieces in sorted(read_listing(listing, band).items())]
        text = []
        for pieces in bins:
            text.append(f"bin {len(pieces)}")
            text += [" ".join(map(str, p)) for p in pieces]
        got = subprocess.run([tool, "--alive"], input="\n".join(text) + "\n", capture_output=True,
                             text=True, check=True).stdout.split("\n")[:-1]
        if len(got) != len(bins) or not bins:
            fail(f"{listing}: model paired {len(got)} bins of {len(bins)}")
        pairs = differ = vertices_differ = 0
        for pieces, line in zip(bins, got):
            theirs = list(map(int, line.split()))
            ours = cancel(vertices(pieces))
            if len(theirs) != len(ours):
                fail(f"{listing}: model gave {len(theirs)} flags for {len(ours)} vertices")
            pairs += theirs.count(0) // 2
            n = sum(a != b for a, b in zip(ours, theirs))
            vertices_differ += n
            differ += n > 0
        name = listing.rsplit("/", 1)[-1]
        print(f"pairing: {name}: {len(bins)} bins, {pairs} pairs in the model, "
              f"{differ} bins and {vertices_differ} vertices paired otherwise")
        if exact and differ:
            fail(f"{name}: {differ} bins not paired as the model")


if __name__ == "__main__":
    if sys.argv[1] == "figures":
        figures(sys.argv[2], sys.argv[3])
    elif sys.argv[1] == "render":
        flags = sys.argv[3:]
        render(sys.argv[2], rate="--rate" in flags,
               model_cycles=int(flags[flags.index("--model") + 1]) if "--model" in flags else None,
               expect=[flags[i + 1] for i, f in enumerate(flags) if f == "--expect"])
    elif sys.argv[1] == "model":
        model(*sys.argv[2:])
    elif sys.argv[1] == "pairing":
        pairing(*sys.argv[2:])
    else:
        sys.exit(__doc__)
