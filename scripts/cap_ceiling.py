#!/usr/bin/env python3
# Best layer estimate of net capacitance

import argparse
import csv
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


def best_fit(quantities, observed, tolerance):
    # Least squares on relative error, free signs, so no model of these columns does better at the median
    weights = 1.0 / observed
    solution, *_ = np.linalg.lstsq(quantities * weights[:, None], observed * weights, rcond=None)
    error = np.abs(quantities @ solution - observed) / observed
    return float(np.mean(error <= tolerance)), float(np.median(error))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--compare", default="build/checks/cap_correlation/compare.tsv")
    parser.add_argument("--routed", default="build/checks/rc_fit/wires.tsv")
    parser.add_argument("--global-wires", default="build/checks/rc_fit_global/wires.tsv")
    parser.add_argument("--tolerance", type=float, default=0.10)
    args = parser.parse_args()

    # Read the correlation's nets and both wire tables
    compare = read_table(Path(args.compare))
    routed = read_table(Path(args.routed))
    global_wires = read_table(Path(args.global_wires))
    names = [name for name in compare if name in routed and name in global_wires]
    if len(names) < 0.99 * len(compare):
        raise SystemExit(f"cap_ceiling: only {len(names)} of {len(compare)} nets in both wire tables")
    observed = np.array([float(compare[name]["extracted_ff"]) for name in names])
    log(f"{len(names)} nets of the correlation, extracted C from {args.compare}")

    # Fit each model to the extraction itself
    models = [
        ("global route, layers", columns(global_wires, names, LAYERS)),
        ("global route, layers and cuts", columns(global_wires, names, LAYERS + CUTS)),
        ("routed wire, layers", columns(routed, names, LAYERS)),
        ("routed wire, layers and cuts", columns(routed, names, LAYERS + CUTS)),
    ]
    print(f"{'model':<32} {'within':>8} {'median':>8}")
    for label, quantities in models:
        within, median = best_fit(quantities, observed, args.tolerance)
        print(f"{label:<32} {within:8.1%} {median:8.1%}")
    print(f"within {args.tolerance:.0%} of extraction, each model fitted to these nets")


if __name__ == "__main__":
    sys.exit(main())
