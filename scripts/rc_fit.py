#!/usr/bin/env python3
# Per-layer RC fit against OpenRCX

import argparse
import importlib.util
import os
import re
import subprocess
import sys
import traceback
from pathlib import Path

import numpy as np

PROJECT = Path(__file__).resolve().parent.parent
RESULTS = "build/flow/results/sky130hd/galago_ivtc/base"

# SPEF units to fF and ohm
CAP_UNITS = {"FF": 1.0, "PF": 1e3, "NF": 1e6, "UF": 1e9}
RES_UNITS = {"OHM": 1.0, "KOHM": 1e3}

# A layer or cut is fitted only when it carries this share of the total
MIN_SHARE = 0.01

# The fit is rejected when the fitted model misses the extraction by more
# than this, as a median and as a 90th percentile of the per-net error
MAX_MEDIAN_ERROR = 0.10
MAX_P90_ERROR = 0.25

# A Steiner length carries each net's own routing detour, which no single
# value per um or pair of values removes, so the placement fit has wider
# bounds on its C error
PLACEMENT_MAX_MEDIAN_ERROR = 0.15
PLACEMENT_MAX_P90_ERROR = 0.35

# A global route carries its own detour and pin access too, so the fit of C
# over global-route lengths has the same bounds. It is made over the nets of
# the capacitance correlation, over 100 um, and leaves R to the routed fit,
# since a global route's via counts are not those of the routed wire.
GLOBAL_MAX_MEDIAN_ERROR = 0.15
GLOBAL_MAX_P90_ERROR = 0.35
GLOBAL_MIN_LENGTH = 100.0


class FitError(Exception):
    pass


def log(message):
    print(f"rc_fit: {message}", flush=True)


def project_path(text):
    path = Path(text)
    return path if path.is_absolute() else PROJECT / path


def need_file(path):
    if not path.is_file():
        raise FitError(f"missing file {path}")


def parse_float(text, where):
    try:
        return float(text)
    except ValueError:
        raise FitError(f"cannot parse '{text}' at {where}") from None


def platform_module(platform):
    need_file(platform)
    spec = importlib.util.spec_from_file_location("galago_platform", platform)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def clock_wire_rc(module):
    # A set-up from before the explicit clock values names a layer instead
    if hasattr(module, "CLOCK_WIRE_RC"):
        return module.CLOCK_WIRE_RC
    return dict(module.LAYER_RC)[module.CLOCK_WIRE_LAYER]


def current_table(platform):
    module = platform_module(platform)
    return dict(module.LAYER_RC), dict(module.VIA_R), signal_wire_rc(module), clock_wire_rc(module)


def wire_table(odb, source, out, stem="wires", liberty=()):
    need_file(odb)
    table = out / f"{stem}.tsv"
    table.unlink(missing_ok=True)
    environment = dict(os.environ, RC_FIT_ODB=str(odb), RC_FIT_WIRES=str(table), RC_FIT_SOURCE=source,
                       RC_FIT_LIBERTY=" ".join(str(path) for path in liberty))
    command = ["openroad", "-exit", "-no_init", "-threads", "2", str(PROJECT / "scripts" / "rc_fit_wires.tcl")]
    with open(out / f"{stem}.log", "w") as stream:
        result = subprocess.run(command, env=environment, stdout=stream, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not table.is_file():
        raise FitError(f"wire dump failed, see {out / (stem + '.log')}")

    with open(table) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        layers = header[2:]
        wires = {}
        for number, line in enumerate(stream, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                raise FitError(f"{table}:{number} has {len(fields)} fields")
            values = [parse_float(text, f"{table}:{number}") for text in fields[2:]]
            wires[unescape(fields[0])] = np.array(values)
    if not wires:
        raise FitError(f"no {source} nets in {odb}")
    return layers, wires


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_spef(path):
    need_file(path)
    names = {}
    capacitance = {}
    resistance = {}
    cap_scale = res_scale = None
    section = None
    net = None
    with open(path) as stream:
        for number, line in enumerate(stream, start=1):
            fields = line.split()
            if not fields:
                continue
            key = fields[0]
            where = f"{path}:{number}"
            if key == "*C_UNIT":
                if fields[2].upper() not in CAP_UNITS:
                    raise FitError(f"unknown capacitance unit at {where}")
                cap_scale = parse_float(fields[1], where) * CAP_UNITS[fields[2].upper()]
            elif key == "*R_UNIT":
                if fields[2].upper() not in RES_UNITS:
                    raise FitError(f"unknown resistance unit at {where}")
                res_scale = parse_float(fields[1], where) * RES_UNITS[fields[2].upper()]
            elif key == "*NAME_MAP":
                section = "map"
            elif key == "*D_NET":
                if cap_scale is None or res_scale is None:
                    raise FitError(f"net before the units at {where}")
                if len(fields) < 3:
                    raise FitError(f"short *D_NET line at {where}")
                net = unescape(names.get(fields[1], fields[1]))
                capacitance[net] = parse_float(fields[2], where) * cap_scale
                resistance[net] = 0.0
                section = None
            elif key == "*RES":
                section = "res"
            elif key == "*END":
                section = None
                net = None
            elif section == "map" and len(fields) == 2:
                names[fields[0]] = fields[1]
            elif key.startswith("*"):
                section = None
            elif section == "res":
                if net is None or len(fields) < 4:
                    raise FitError(f"resistor outside a net at {where}")
                resistance[net] += parse_float(fields[3], where) * res_scale
    if not capacitance:
        raise FitError(f"no nets in {path}")
    return capacitance, resistance


def nnls(matrix, target):
    # Lawson and Hanson's active-set method on columns scaled to unit norm
    norms = np.linalg.norm(matrix, axis=0)
    norms[norms == 0] = 1.0
    scaled = matrix / norms
    columns = scaled.shape[1]
    solution = np.zeros(columns)
    passive = np.zeros(columns, dtype=bool)
    tolerance = 1e-12 * max(1.0, np.abs(scaled.T @ target).max())
    for _ in range(3 * columns + 10):
        gradient = scaled.T @ (target - scaled @ solution)
        if passive.all() or gradient[~passive].max() <= tolerance:
            break
        passive[np.argmax(np.where(passive, -np.inf, gradient))] = True
        while True:
            trial = np.zeros(columns)
            trial[passive] = np.linalg.lstsq(scaled[:, passive], target, rcond=None)[0]
            if (trial[passive] > 0).all():
                solution = trial
                break
            blocking = passive & (trial <= 0)
            step = np.min(solution[blocking] / (solution[blocking] - trial[blocking]))
            solution = solution + step * (trial - solution)
            passive &= solution > tolerance
            solution[~passive] = 0.0
    return solution / norms


def fit(quantities, observed, start, fitted):
    # Fit the chosen columns for relative error, with the rest held at start
    known = quantities[:, ~fitted] @ start[~fitted]
    weights = 1.0 / observed
    matrix = quantities[:, fitted] * weights[:, None]
    target = (observed - known) * weights
    result = start.copy()
    result[fitted] = nnls(matrix, target)
    return result


def errors(quantities, observed, values):
    return np.abs(quantities @ values - observed) / observed


def summary(values):
    return float(np.median(values)), float(np.percentile(values, 90))


def signal_wire_rc(module):
    # R, horizontal C and vertical C; a set-up from before the split gives one C
    values = tuple(getattr(module, "SIGNAL_WIRE_RC", None) or dict(module.LAYER_RC)[module.SIGNAL_WIRE_LAYER])
    return values if len(values) == 3 else (values[0], values[1], values[1])


def placement_fit(args, results, out):
    # Wire R and C per um of Steiner length, as estimate_parasitics -placement
    # uses them: signal C apart for horizontal and vertical wire, since the
    # router puts long horizontal runs on met3 and vertical ones on met2 and
    # met4, and clock nets with one C
    module = platform_module(project_path(args.platform))
    layer_rc = dict(module.LAYER_RC)
    signal_now = signal_wire_rc(module)
    clock_now = clock_wire_rc(module)
    steiner_odb = project_path(args.odb) if args.odb else results / "4_cts.odb"
    routed_odb = project_path(args.routed_odb) if args.routed_odb else results / "6_final.odb"
    spef = project_path(args.spef) if args.spef else results / "6_final.spef"
    liberty_dir = project_path(args.liberty_dir)
    liberty = [Path(module.SLOW_LIB)] + sorted(liberty_dir.glob("*.lib"))
    if len(liberty) < 2:
        raise FitError(f"no macro Liberty in {liberty_dir}")
    for path in liberty:
        need_file(path)

    log(f"Steiner lengths from {steiner_odb}")
    columns, steiner = wire_table(steiner_odb, "placement", out, "steiner", liberty)
    if columns != ["signal_h", "signal_v", "clock_h", "clock_v"]:
        raise FitError(f"Steiner table has columns {' '.join(columns)}")
    log(f"{len(steiner)} nets")
    log(f"routed wires from {routed_odb}")
    layers, routed = wire_table(routed_odb, "routed", out, "routed")
    log(f"extraction from {spef}")
    capacitance, _ = read_spef(spef)
    log(f"{len(capacitance)} extracted nets")

    # The wire's own resistance: routed length per layer times the layer
    # table, without the vias, which sit in series with single pins
    layer_ohm = np.array([layer_rc[name][0] * 1e3 if name in layer_rc else 0.0 for name in layers])
    wire_ohm = {name: float(row @ layer_ohm) for name, row in routed.items()}

    rows = []
    problems = []
    fitted = {}
    with open(out / "nets_placement.tsv", "w") as stream:
        stream.write("net\tkind\tsteiner_um\thorizontal_um\tvertical_um\tc_ff\tc_now_ff\tc_fit_ff\twire_ohm\n")
        for kind, first, now in (("signal", 0, signal_now), ("clock", 2, (clock_now[0], clock_now[1], clock_now[1]))):
            names = [name for name, row in steiner.items() if row[first] + row[first + 1] >= args.min_length
                     and capacitance.get(name, 0.0) > 0]
            if len(names) < 100:
                raise FitError(f"only {len(names)} {kind} nets of {args.min_length:g} um or more with extraction")
            horizontal = np.array([steiner[name][first] for name in names])
            vertical = np.array([steiner[name][first + 1] for name in names])
            length = horizontal + vertical
            observed_c = np.array([capacitance[name] for name in names])

            # Fit signal C by least squares over both lengths, so that long
            # nets weigh as much as in a ratio of sums; clock C at the median
            if kind == "signal":
                (c_h, c_v), *_ = np.linalg.lstsq(np.vstack([horizontal, vertical]).T, observed_c, rcond=None)
            else:
                c_h = c_v = float(np.median(observed_c / length))
            c_h, c_v = float(c_h), float(c_v)
            now_c = now[1] * 1e3 * horizontal + now[2] * 1e3 * vertical
            fit_c = c_h * horizontal + c_v * vertical
            with_r = np.array([wire_ohm.get(name, 0.0) > 0 for name in names])
            observed_r = np.array([wire_ohm.get(name, 0.0) for name in names])[with_r]
            r_now = now[0] * 1e3
            r_fit = float(np.median(observed_r / length[with_r])) if with_r.sum() >= 100 else 0.0
            c_before = summary(np.abs(now_c - observed_c) / observed_c)
            c_after = summary(np.abs(fit_c - observed_c) / observed_c)
            r_before = summary(np.abs(r_now * length[with_r] - observed_r) / observed_r)
            r_after = summary(np.abs(r_fit * length[with_r] - observed_r) / observed_r)
            share = horizontal.sum() / length.sum()
            log(f"{kind}: {len(names)} nets, {share:.0%} of the Steiner length horizontal; C now "
                f"{now[1] * 1e3:.4f} horizontal, {now[2] * 1e3:.4f} vertical; fitted {c_h:.4f} and {c_v:.4f} "
                f"fF per Steiner um (extracted over Steiner length, 10th to 90th percentile "
                f"{np.percentile(observed_c / length, 10):.4f} to {np.percentile(observed_c / length, 90):.4f})")
            log(f"{kind}: C per-net error, present values: median {c_before[0]:.1%}, 90th percentile {c_before[1]:.1%}")
            log(f"{kind}: C per-net error, fitted values:  median {c_after[0]:.1%}, 90th percentile {c_after[1]:.1%}")
            log(f"{kind}: R {r_now:.4f} now, {r_fit:.4f} fitted ohm per Steiner um over {int(with_r.sum())} routed nets; "
                f"wire R per-net error median {r_before[0]:.1%} now, {r_after[0]:.1%} fitted")
            if c_after[0] > PLACEMENT_MAX_MEDIAN_ERROR or c_after[1] > PLACEMENT_MAX_P90_ERROR:
                problems.append(f"{kind} C fit misses the extraction (median {c_after[0]:.1%}, "
                                f"90th percentile {c_after[1]:.1%})")
            if min(c_h, c_v) <= 0 or r_fit <= 0:
                problems.append(f"{kind} fitted to zero or below")
            fitted[kind] = (r_fit * 1e-3, c_h * 1e-3, c_v * 1e-3)
            rows.append((kind, len(names), now, fitted[kind], c_before[0], c_after[0], c_after[1]))
            ohms = dict(zip([name for name, keep in zip(names, with_r) if keep], observed_r))
            for index, name in enumerate(names):
                stream.write(f"{name}\t{kind}\t{length[index]:.3f}\t{horizontal[index]:.3f}\t{vertical[index]:.3f}\t"
                             f"{observed_c[index]:.4f}\t{now_c[index]:.4f}\t{fit_c[index]:.4f}\t"
                             f"{ohms.get(name, 0.0):.3f}\n")

    print(f"{'wire':<7} {'nets':>6} {'R now':>11} {'R fit':>11} {'C_h now':>11} {'C_h fit':>11} "
          f"{'C_v now':>11} {'C_v fit':>11}  kohm/um pF/um")
    with open(out / "placement_rc.tsv", "w") as stream:
        stream.write("kind\tnets\tr_now\tr_fit\tc_h_now_pf_um\tc_h_fit_pf_um\tc_v_now_pf_um\tc_v_fit_pf_um\t"
                     "c_error_median_now\tc_error_median_fit\tc_error_p90_fit\n")
        for kind, count, now, fit, before, after, after_p90 in rows:
            print(f"{kind:<7} {count:6d} {now[0]:11.4e} {fit[0]:11.4e} {now[1]:11.4e} {fit[1]:11.4e} "
                  f"{now[2]:11.4e} {fit[2]:11.4e}")
            stream.write(f"{kind}\t{count}\t{now[0]:.6e}\t{fit[0]:.6e}\t{now[1]:.6e}\t{fit[1]:.6e}\t"
                         f"{now[2]:.6e}\t{fit[2]:.6e}\t{before:.4f}\t{after:.4f}\t{after_p90:.4f}\n")

    (out / "wire_rc.py").unlink(missing_ok=True)
    if problems:
        for problem in problems:
            log(problem)
        raise FitError(f"fit rejected, tables in {out}")
    r_value, c_h, c_v = fitted["signal"]
    r_clock, c_clock, _ = fitted["clock"]
    (out / "wire_rc.py").write_text(
        f"# Fitted to OpenRCX on {steiner_odb.name} (Steiner lengths) and {spef.name}\n"
        f"SIGNAL_WIRE_RC = ({r_value:.3e}, {c_h:.3e}, {c_v:.3e})\n"
        f"# Clock nets: ({r_clock:.3e}, {c_clock:.3e})\n")
    log(f"tables and proposed values in {out}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--results", default=os.environ.get("RC_FIT_RESULTS", RESULTS))
    parser.add_argument("--odb")
    parser.add_argument("--spef", default=os.environ.get("RC_FIT_SPEF"))
    parser.add_argument("--platform", default="flow/platform.py")
    parser.add_argument("--out", default=os.environ.get("RC_FIT_OUT", "build/checks/rc_fit"))
    parser.add_argument("--lengths", choices=["routed", "global", "placement"], default="routed")
    parser.add_argument("--routed-odb", help="routed database of the placement fit")
    parser.add_argument("--liberty-dir", default="build/platform/sky130hd/lib",
                        help="run-time macro Liberty of the technology set-up, for the placement fit")
    parser.add_argument("--min-length", type=float,
                        help=f"shortest net fitted, in um (20, or {GLOBAL_MIN_LENGTH:g} over global routes)")
    args = parser.parse_args()
    if args.min_length is None:
        args.min_length = GLOBAL_MIN_LENGTH if args.lengths == "global" else 20.0

    results = project_path(args.results)
    if args.lengths == "placement":
        out = project_path(args.out)
        out.mkdir(parents=True, exist_ok=True)
        placement_fit(args, results, out)
        return
    stage = "6_final.odb" if args.lengths == "routed" else "5_1_grt.odb"
    odb = project_path(args.odb) if args.odb else results / stage
    spef = project_path(args.spef) if args.spef else results / "6_final.spef"
    out = project_path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    # Read the current table and both sides
    layer_rc, via_r, signal_rc, clock_rc = current_table(project_path(args.platform))
    log(f"{args.lengths} wires from {odb}")
    layers, wires = wire_table(odb, args.lengths, out)
    log(f"{len(wires)} nets, layers {' '.join(layers)}")
    log(f"extraction from {spef}")
    capacitance, resistance = read_spef(spef)
    log(f"{len(capacitance)} extracted nets")

    # Every net with wire must have its extraction
    missing = [name for name in wires if name not in capacitance and wires[name].any()]
    if len(missing) > 0.01 * len(wires):
        raise FitError(f"{len(missing)} of {len(wires)} nets have no extraction, for example {missing[0]}")
    log(f"{len(missing)} nets with wire have no extraction")

    # Keep nets of useful length
    routing = np.array([name in layer_rc for name in layers])
    cuts = np.array([name in via_r for name in layers])
    unknown = [name for name, known in zip(layers, routing | cuts) if not known]
    if unknown:
        raise FitError(f"layers {' '.join(unknown)} are not in the current table")
    names = [name for name in wires if name in capacitance
             and wires[name][routing].sum() >= args.min_length and capacitance[name] > 0]
    if len(names) < 3 * len(layers):
        raise FitError(f"only {len(names)} nets of {args.min_length} um or more")
    quantities = np.array([wires[name] for name in names])
    observed_c = np.array([capacitance[name] for name in names])
    observed_r = np.array([resistance[name] for name in names])
    log(f"{len(names)} nets of {args.min_length:g} um or more are fitted")

    # Choose the columns that carry enough wire or vias
    totals = quantities.sum(axis=0)
    share = np.where(routing, totals / totals[routing].sum(), totals / max(totals[cuts].sum(), 1.0))
    fit_c = routing & (share >= MIN_SHARE)
    fit_r = (routing | cuts) & (share >= MIN_SHARE)
    if args.lengths == "global":
        fit_r[:] = False
    max_median, max_p90 = MAX_MEDIAN_ERROR, MAX_P90_ERROR
    if args.lengths == "global":
        max_median, max_p90 = GLOBAL_MAX_MEDIAN_ERROR, GLOBAL_MAX_P90_ERROR

    # Fit C in fF per um and R in ohm per um and per cut
    start_c = np.array([layer_rc[name][1] * 1e3 if name in layer_rc else 0.0 for name in layers])
    start_r = np.array([layer_rc[name][0] * 1e3 if name in layer_rc else via_r[name] * 1e3 for name in layers])
    fitted_c = fit(quantities, observed_c, start_c, fit_c)
    has_r = observed_r > 0
    if not fit_r.any():
        log("R kept at the current table")
        fitted_r = start_r.copy()
    elif has_r.sum() >= 3 * len(layers):
        fitted_r = fit(quantities[has_r], observed_r[has_r], start_r, fit_r)
    else:
        log("no resistances in the extraction, R kept at the current table")
        fitted_r = start_r.copy()
        fit_r[:] = False

    # Compare the current and fitted models on every fitted net
    checks = [("C", quantities, observed_c, start_c, fitted_c)]
    if fit_r.any():
        checks.append(("R", quantities[has_r], observed_r[has_r], start_r, fitted_r))
    problems = []
    for label, rows, observed, start, fitted in checks:
        before = summary(errors(rows, observed, start))
        after = summary(errors(rows, observed, fitted))
        log(f"{label} per-net error, current table: median {before[0]:.1%}, 90th percentile {before[1]:.1%}")
        log(f"{label} per-net error, fitted table:  median {after[0]:.1%}, 90th percentile {after[1]:.1%}")
        if after[0] > max_median or after[1] > max_p90:
            problems.append(f"{label} fit misses the extraction (median {after[0]:.1%}, "
                            f"90th percentile {after[1]:.1%})")
    for index, name in enumerate(layers):
        if (fit_c[index] and fitted_c[index] <= 0) or (fit_r[index] and fitted_r[index] <= 0):
            problems.append(f"{name} fitted to zero")

    # Print and write the table
    rows = []
    print(f"{'layer':<6} {'share':>6} {'R now':>11} {'R fit':>11} {'C now':>11} {'C fit':>11}  unit")
    for index, name in enumerate(layers):
        is_layer = bool(routing[index])
        unit = "kohm/um pF/um" if is_layer else "kohm"
        resistance_now = start_r[index] * 1e-3
        resistance_fit = fitted_r[index] * 1e-3
        cap_now = start_c[index] * 1e-3 if is_layer else None
        cap_fit = fitted_c[index] * 1e-3 if is_layer else None
        marks = ("R" if fit_r[index] else "") + ("C" if fit_c[index] else "")
        cap_text = f"{cap_now:11.4e} {cap_fit:11.4e}" if is_layer else f"{'':11} {'':11}"
        print(f"{name:<6} {share[index]:6.1%} {resistance_now:11.4e} {resistance_fit:11.4e} {cap_text}  {unit}"
              f"{'' if marks else '  (kept)'}")
        rows.append((name, "layer" if is_layer else "cut", share[index], resistance_now, resistance_fit,
                     cap_now, cap_fit, marks or "kept"))

    with open(out / "rc_fit.tsv", "w") as stream:
        stream.write("layer\tkind\tshare\tr_now\tr_fit\tc_now_pf_um\tc_fit_pf_um\tfitted\n")
        for name, kind, portion, r_now, r_fit, c_now, c_fit, marks in rows:
            c_columns = f"{c_now:.6e}\t{c_fit:.6e}" if kind == "layer" else "\t"
            stream.write(f"{name}\t{kind}\t{portion:.4f}\t{r_now:.6e}\t{r_fit:.6e}\t{c_columns}\t{marks}\n")

    with open(out / "nets.tsv", "w") as stream:
        stream.write("net\tc_ff\tc_now_ff\tc_fit_ff\tr_ohm\tr_now_ohm\tr_fit_ohm\n")
        for index, name in enumerate(names):
            row = quantities[index]
            stream.write(f"{name}\t{observed_c[index]:.4f}\t{row @ start_c:.4f}\t{row @ fitted_c:.4f}\t"
                         f"{observed_r[index]:.3f}\t{row @ start_r:.3f}\t{row @ fitted_r:.3f}\n")

    # Write the proposed table only for an accepted fit, so no stale or rejected table stays
    for name in ("layer_rc.py", "setRC.tcl"):
        (out / name).unlink(missing_ok=True)
    if problems:
        for problem in problems:
            log(problem)
        raise FitError(f"fit rejected, tables in {out}")

    # Write the proposed table in the form of flow/platform.py
    fitted_layers = {name: (fitted_r[i] * 1e-3, fitted_c[i] * 1e-3) for i, name in enumerate(layers) if routing[i]}
    fitted_vias = {name: fitted_r[i] * 1e-3 for i, name in enumerate(layers) if cuts[i]}
    lines = [f"# Fitted to OpenRCX on {odb.parent.name}/{odb.name}, {len(names)} nets", "LAYER_RC = {"]
    for name, (r_now, c_now) in layer_rc.items():
        r_value, c_value = fitted_layers.get(name, (r_now, c_now))
        lines.append(f'    "{name}": ({r_value:.4e}, {c_value:.5e}),')
    lines += ["}", "VIA_R = {"]
    for name, r_now in via_r.items():
        lines.append(f'    "{name}": {fitted_vias.get(name, r_now):.6e},')
    lines.append("}")
    (out / "layer_rc.py").write_text("\n".join(lines) + "\n")

    # Write the same table as layer commands, to try it in the correlation check
    commands = [f"# Fitted to OpenRCX on {odb.parent.name}/{odb.name}", ""]
    for name, (r_now, c_now) in layer_rc.items():
        r_value, c_value = fitted_layers.get(name, (r_now, c_now))
        commands.append(f"set_layer_rc -layer {name} -resistance {r_value:.6e} -capacitance {c_value:.6e}")
    for name, r_now in via_r.items():
        commands.append(f"set_layer_rc -via {name} -resistance {fitted_vias.get(name, r_now):.6e}")
    commands += ["", f"set_wire_rc -signal -h_resistance {signal_rc[0]:.6e} -v_resistance {signal_rc[0]:.6e} "
                 f"-h_capacitance {signal_rc[1]:.6e} -v_capacitance {signal_rc[2]:.6e}",
                 f"set_wire_rc -clock -resistance {clock_rc[0]:.6e} -capacitance {clock_rc[1]:.6e}"]
    (out / "setRC.tcl").write_text("\n".join(commands) + "\n")
    log(f"tables and proposed values in {out}")


if __name__ == "__main__":
    try:
        main()
    except FitError as error:
        log(str(error))
        print("RC FIT FAIL")
        sys.exit(1)
    except Exception:
        traceback.print_exc(file=sys.stdout)
        print("RC FIT FAIL")
        sys.exit(1)
    print("RC FIT DONE")
