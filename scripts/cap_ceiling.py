#!/usr/bin/env python3
# Best layer estimate of net capacitance

import argparse
import collections
import csv
import math
import sys
from pathlib import Path

import numpy as np

LAYERS = ["met1", "met2", "met3", "met4"]
CUTS = ["mcon", "via", "via2", "via3"]


def log(message):
    print(f"cap_ceiling: {message}", flush=True)


def read_table(path, key="net"):
    if not path.is_file():
        raise SystemExit(f"cap_ceiling: missing file {path}")
    # Drop the escapes of bus brackets, which the wire tables keep and the correlation's table does not
    with open(path) as stream:
        rows = {row[key].replace("\\", ""): row for row in csv.DictReader(stream, delimiter="\t")}
    if not rows:
        raise SystemExit(f"cap_ceiling: no rows in {path}")
    return rows


def columns(table, names, columns_wanted):
    try:
        return np.array([[float(table[name][column]) for column in columns_wanted] for name in names])
    except (KeyError, ValueError) as error:
        raise SystemExit(f"cap_ceiling: cannot read {error} from a wire table")


def read_guides(path):
    # {net: {layer: gcells}}
    if not path.is_file():
        raise SystemExit(f"cap_ceiling: missing file {path}")
    boxes = collections.defaultdict(list)
    sides = collections.Counter()
    name = None
    with open(path) as stream:
        for line in stream:
            fields = line.split()
            if len(fields) == 1 and fields[0] not in "()":
                name = fields[0].replace("\\", "")
            elif len(fields) == 5 and fields[4].startswith(("li", "met")):
                if fields[4] in LAYERS:
                    x1, y1, x2, y2 = (int(value) for value in fields[:4])
                    boxes[name].append((fields[4], x1, y1, x2, y2))
                    sides[min(x2 - x1, y2 - y1)] += 1
            elif fields and fields[0] not in "()":
                raise SystemExit(f"cap_ceiling: guide line not understood in {path}: {line.strip()}")
    if not boxes:
        raise SystemExit(f"cap_ceiling: no guides on {' '.join(LAYERS)} in {path}")

    # Take the gcell as the commonest short side, since the grid's last row and column are wider
    size = sides.most_common(1)[0][0]
    if size <= 0:
        raise SystemExit(f"cap_ceiling: guides in {path} give a gcell of {size}")
    guides = {}
    for net, net_boxes in boxes.items():
        cells = {layer: set() for layer in LAYERS}
        for layer, x1, y1, x2, y2 in net_boxes:
            cells[layer].update((x, y) for x in range(x1 // size, (x2 - 1) // size + 1)
                                for y in range(y1 // size, (y2 - 1) // size + 1))
        guides[net] = cells
    return guides, size


def usage_columns(lengths, guides, names):
    # Each layer's length times the mean route count of its gcells, on that layer and on the layers beside it
    count = {layer: collections.Counter() for layer in LAYERS}
    for cells in guides.values():
        for layer in LAYERS:
            count[layer].update(cells[layer])
    columns_out = []
    for index, layer in enumerate(LAYERS):
        for other in LAYERS[max(index - 1, 0):index + 2]:
            means = []
            for name in names:
                cells = guides[name][layer]
                means.append(sum(count[other][cell] for cell in cells) / len(cells) if cells else 0.0)
            columns_out.append(lengths[:, index] * np.array(means))
    return np.column_stack(columns_out)


def within_count(quantities, solution, observed, tolerance):
    error = np.abs(quantities @ solution - observed) / observed
    return float(np.mean(error <= tolerance)), float(np.median(error))


def best_fit(quantities, observed, tolerance):
    # Least squares on relative error, free signs, then refits that aim at the
    # count within the tolerance rather than at the mean square: least squares
    # on only the nets within a band of the last fit (trimmed refits, band from
    # five tolerances down to one), and each fit scaled by 0.80 to 1.20. The
    # best count found is reported. It is a search, not a proof of the
    # maximum: another model of the same columns may do better.
    weights = 1.0 / observed
    scaled = quantities * weights[:, None]
    target = observed * weights
    solution, *_ = np.linalg.lstsq(scaled, target, rcond=None)
    candidates = [solution]
    for band in (5.0, 4.0, 3.0, 2.0, 1.5, 1.0):
        for _ in range(5):
            error = np.abs(quantities @ solution - observed) / observed
            keep = error <= band * tolerance
            if keep.sum() < quantities.shape[1] * 10:
                break
            solution, *_ = np.linalg.lstsq(scaled[keep], target[keep], rcond=None)
            candidates.append(solution)
    best = (-1.0, 0.0, None)
    for candidate in candidates:
        for factor in np.linspace(0.80, 1.20, 41):
            result = within_count(quantities, candidate * factor, observed, tolerance)
            if result[0] > best[0]:
                best = result + (candidate * factor,)
    return best


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--compare", default="build/checks/cap_correlation/compare.tsv")
    parser.add_argument("--routed", default="build/checks/rc_fit/wires.tsv")
    parser.add_argument("--global-wires", default="build/checks/rc_fit_global/wires.tsv")
    parser.add_argument("--guide", default="build/flow/results/sky130hd/galago_ivtc/base/route.guide")
    parser.add_argument("--tolerance", type=float, default=0.10)
    args = parser.parse_args()

    # Read the correlation's nets and both wire tables
    compare = read_table(Path(args.compare))
    routed = read_table(Path(args.routed))
    global_wires = read_table(Path(args.global_wires))
    names = [name for name in compare if name in routed and name in global_wires]
    if len(names) < 0.99 * len(compare):
        raise SystemExit(f"cap_ceiling: only {len(names)} of {len(compare)} nets in both wire tables")
    guides, gcell = read_guides(Path(args.guide))
    missing = [name for name in names if name not in guides]
    if len(missing) > 0.01 * len(names):
        raise SystemExit(f"cap_ceiling: {len(missing)} of {len(names)} nets have no guide in {args.guide}")
    names = [name for name in names if name in guides]
    log(f"{len(guides)} nets with guides in {args.guide}, gcell {gcell} database units")
    observed = np.array([float(compare[name]["extracted_ff"]) for name in names])
    log(f"{len(names)} nets of the correlation, extracted C from {args.compare}")

    # Fit each model to the extraction itself
    global_lengths = columns(global_wires, names, LAYERS)
    routed_lengths = columns(routed, names, LAYERS)
    models = [
        ("global route, layers", global_lengths),
        ("global route, layers and cuts", columns(global_wires, names, LAYERS + CUTS)),
        ("global route, with gcell usage", np.column_stack([
            columns(global_wires, names, LAYERS + CUTS), usage_columns(global_lengths, guides, names)])),
        ("routed wire, layers", routed_lengths),
        ("routed wire, layers and cuts", columns(routed, names, LAYERS + CUTS)),
        ("routed wire, with gcell usage", np.column_stack([
            columns(routed, names, LAYERS + CUTS), usage_columns(routed_lengths, guides, names)])),
    ]
    print(f"{'model':<32} {'within':>8} {'median':>8}")
    layer_c = None
    for label, quantities in models:
        within, median, solution = best_fit(quantities, observed, args.tolerance)
        print(f"{label:<32} {within:8.1%} {median:8.1%}")
        if label == "global route, layers":
            layer_c = solution
    print(f"within {args.tolerance:.0%} of extraction, the best count found for each model on these nets "
          "(least squares, trimmed refits and scaling; a search, not a proven maximum)")
    print("gcell usage: each layer's length also times the mean count of global routes in its gcells on that layer and the layers beside it")
    # The only model that the flow's estimate on global routes can carry: one C per layer
    print("layer C of the best count found over global-route layer lengths, pF/um: " +
          " ".join(f"{layer} {value / 1000:.5e}" for layer, value in zip(LAYERS, layer_c)))


if __name__ == "__main__":
    sys.exit(main())
