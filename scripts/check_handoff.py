#!/usr/bin/env python3
# Hand-off view check

import argparse
import re
import subprocess
import sys
from pathlib import Path

failures = []
lines = []


def say(text):
    print(text, flush=True)
    lines.append(text)


def report(ok, name, detail):
    say(f"{'PASS' if ok else 'FAIL'}  {name:<30} {detail}")
    if not ok:
        failures.append(name)


def run_tool(command, script_path, script):
    script_path.write_text(script)
    print(f"check_handoff: {' '.join(command)} {script_path}", flush=True)
    result = subprocess.run(command + [str(script_path)], capture_output=True, text=True)
    if result.returncode != 0:
        sys.stdout.write(result.stdout + result.stderr)
        sys.exit(f"check_handoff: {command[0]} failed on {script_path}")
    return result.stdout


def netlist_ports(path):
    # {bit: direction}
    text = path.read_text()
    module = re.search(r"^module\s+galago_ivtc\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M)
    if not module:
        sys.exit(f"check_handoff: no module galago_ivtc in {path}")
    declared = {}
    declaration = r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*(\w+)\s*;"
    for direction, high, low, name in re.findall(declaration, module.group(2), re.M):
        if high == "":
            declared[name] = {name: direction}
            continue
        step = 1 if int(high) >= int(low) else -1
        declared[name] = {f"{name}[{index}]": direction for index in range(int(low), int(high) + step, step)}
    ports = {}
    for name in (word.strip() for word in module.group(1).split(",")):
        if name not in declared:
            sys.exit(f"check_handoff: {path} lists port {name} without a direction")
        ports.update(declared[name])
    return ports


def lef_macro(path):
    text = path.read_text()
    macro = re.search(r"^MACRO galago_ivtc\n(.*?)^END galago_ivtc", text, re.S | re.M)
    if not macro:
        sys.exit(f"check_handoff: no MACRO galago_ivtc in {path}")
    body = macro.group(1)
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
    pins = {}
    for name, block in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1\n", body, re.S | re.M):
        direction = re.search(r"DIRECTION (\w+)", block)
        use = re.search(r"USE (\w+)", block)
        pins[name] = (direction.group(1) if direction else "", use.group(1) if use else "SIGNAL")
    return (float(size.group(1)), float(size.group(2))) if size else None, pins


# Liberty groups as (kind, name, attributes, children)
LIBERTY_TOKEN = re.compile(
    r'\s*(?:/\*.*?\*/|(\w+)\s*\(([^)]*)\)\s*\{|(\})|(\w+)\s*:\s*("[^"]*"|[^;]*?)\s*;|(\w+)\s*\(([^)]*)\)\s*;)',
    re.S,
)


def liberty_groups(text):
    root = ("root", "", {}, [])
    stack = [root]
    position = 0
    while position < len(text):
        match = LIBERTY_TOKEN.match(text, position)
        if not match or match.end() == position:
            if text[position:].strip() == "":
                break
            sys.exit(f"check_handoff: Liberty text not understood at {text[position:position + 60]!r}")
        position = match.end()
        group, group_name, close, key, value, complex_key, complex_value = match.groups()
        if group:
            child = (group, group_name.strip().strip('"'), {}, [])
            stack[-1][3].append(child)
            stack.append(child)
        elif close:
            stack.pop()
        elif key:
            stack[-1][2][key] = value.strip('"')
        elif complex_key:
            stack[-1][2][complex_key] = complex_value.strip().strip('"')
    return root


def children(group, kind):
    return [child for child in group[3] if child[0] == kind]


def numbers(text):
    return [float(value) for value in text.replace('"', "").split(",")]


def table_value(table, load):
    values = numbers(table[2]["values"])
    if "index_1" not in table[2]:
        return values[0]
    index = numbers(table[2]["index_1"])
    for low, high, low_value, high_value in zip(index, index[1:], values, values[1:]):
        if low <= load <= high:
            return low_value + (high_value - low_value) * (load - low) / (high - low)
    sys.exit(f"check_handoff: load {load} pF outside the table {index}")


def liberty_arcs(path, load):
    # {(pin, related_pin, timing_type, table): value}, tables at the given load
    library = liberty_groups(path.read_text())
    cells = [cell for lib in children(library, "library") for cell in children(lib, "cell") if cell[1] == "galago_ivtc"]
    if len(cells) != 1:
        sys.exit(f"check_handoff: {path} has {len(cells)} cells galago_ivtc")
    pins = children(cells[0], "pin") + [pin for bus in children(cells[0], "bus") for pin in children(bus, "pin")]
    arcs = {}
    for pin in pins:
        for timing in children(pin, "timing"):
            related = timing[2].get("related_pin", "")
            kind = timing[2].get("timing_type", "combinational")
            for table in timing[3]:
                if "values" in table[2] and not table[0].endswith("transition"):
                    arcs[(pin[1], related, kind, table[0])] = table_value(table, load)
    return arcs


# Arcs shown for each mode
FUNC_PICKS = [
    ("s_axis_tvalid", "setup_rising"), ("s_axis_tvalid", "hold_rising"),
    ("map_ready", "setup_rising"), ("map_valid", "rising_edge"), ("s_axis_tready", "rising_edge"),
]
SHIFT_PICKS = [
    ("scan_in[0]", "setup_rising"), ("scan_in[0]", "hold_rising"), ("scan_in[7]", "setup_rising"),
    ("scan_out[0]", "rising_edge"), ("scan_out[7]", "rising_edge"),
]


def check_views(mode, slow_path, fast_path, supply_ports, signals, supplies, work, load, picks):
    # Read each corner's view back
    for corner, view in (("slow", slow_path), ("fast", fast_path)):
        text = run_tool(["sta", "-no_init", "-no_splash", "-exit"], work / f"read_{mode}_{corner}.tcl", f"""
read_liberty {Path(view).resolve()}
foreach cell [get_lib_cells */*] {{ puts "CELL [get_name $cell]" }}
foreach pin [get_lib_pins */galago_ivtc/*] {{ puts "PORT [get_name $pin] [get_property $pin direction]" }}
""")
        cells = re.findall(r"^CELL (\S+)$", text, re.M)
        view_ports = dict(re.findall(r"^PORT (\S+) (\S+)$", text, re.M))
        buses = {name for name in view_ports if any(other.startswith(name + "[") for other in view_ports)}
        bits = {name: direction for name, direction in view_ports.items() if name not in buses}
        report(cells == ["galago_ivtc"], f"{mode} {corner} view cell", " ".join(cells) or "none")
        report(set(bits) == set(supply_ports), f"{mode} {corner} view ports",
               f"{len(bits)} against {len(supply_ports)} netlist ports, {len(set(bits) ^ set(supply_ports))} differ")
        wrong = [name for name in signals & set(bits) if bits[name] != supply_ports[name]]
        report(not wrong, f"{mode} {corner} view directions",
               f"{len(wrong)} signal ports differ; supply pins as {' '.join(sorted({bits.get(name, '?') for name in supplies}))}")

    # Compare slow against fast
    slow = liberty_arcs(Path(slow_path), load)
    fast = liberty_arcs(Path(fast_path), load)
    report(set(slow) == set(fast), f"{mode} same arcs in both views", f"{len(slow)} slow, {len(fast)} fast")
    clocked = [key for key in slow if key[2] in ("rising_edge", "falling_edge") and key in fast]
    longer = [key for key in clocked if fast[key] >= slow[key]]
    report(clocked and not longer, f"{mode} fast clock-to-output shorter",
           f"{len(clocked) - len(longer)} of {len(clocked)} tables at {load} pF")
    checks = [key for key in slow if key[2].startswith(("setup", "hold")) and key in fast]
    same = [key for key in checks if fast[key] == slow[key]]
    report(checks and not same, f"{mode} setup and hold differ", f"{len(checks) - len(same)} of {len(checks)} constraints")

    # Show a few arcs
    say("")
    say(f"Arcs of mode {mode}, ns (clock-to-output at {load} pF)")
    say(f"{'pin':<16} {'clock':<10} {'arc':<14} {'table':<16} {'slow':>8} {'fast':>8}")
    shown = 0
    for pin, kind in picks:
        for key in sorted(key for key in slow if key[0] == pin and key[2] == kind):
            say(f"{key[0]:<16} {key[1]:<10} {key[2]:<14} {key[3]:<16} {slow[key]:>8.3f} {fast.get(key, float('nan')):>8.3f}")
            shown += 1
    report(shown > 0, f"{mode} arcs reported", f"{shown} tables")
    say("")


# SRAM pins whose kit slew limit the set-up drops, as *Galago-IVTC integration
# notes*, Hand-off views, states it
SLEW_EXCEPTION_PINS = {"addr0", "addr1", "wmask0"}


def slew_limits(path):
    # {bus or pin: max_transition in ns} of every cell
    library = liberty_groups(path.read_text())
    limits = {}
    for lib in children(library, "library"):
        for cell in children(lib, "cell"):
            for group in children(cell, "bus") + children(cell, "pin"):
                for member in [group] + children(group, "pin"):
                    if "max_transition" in member[2]:
                        limits[member[1]] = float(member[2]["max_transition"])
    return limits


def check_setup(setup, kit, sdc):
    # Design slew limit that stands in for the dropped ones
    design = re.search(r"^\s*set_max_transition\s+([\d.]+)\s+\[current_design\]", sdc.read_text(), re.M)
    design_limit = float(design.group(1)) if design else None
    report(design_limit is not None, "SDC slew limit",
           f"{design_limit} ns in {sdc.name}" if design else f"no set_max_transition on the design in {sdc}")

    # Compare each SRAM Liberty copy with the kit's view
    copies = sorted((setup / "lib").glob("*.lib"))
    report(bool(copies), "set-up SRAM views", f"{len(copies)} in {setup / 'lib'}")
    for copy in copies:
        original = kit / f"{copy.stem}_TT_1p8V_25C.lib"
        if not original.is_file():
            sys.exit(f"check_handoff: missing kit view {original}")
        print(f"check_handoff: reading {copy} against {original}", flush=True)
        kept = slew_limits(copy)
        stock = slew_limits(original)
        dropped = {name: limit for name, limit in stock.items() if name not in kept}
        changed = sorted(name for name, limit in kept.items() if stock.get(name) != limit)
        ok = set(dropped) == SLEW_EXCEPTION_PINS and not changed
        text = " ".join(f"{name} {limit:g}" for name, limit in sorted(dropped.items())) or "none"
        report(ok, f"{copy.stem} slew limits", f"kit limits dropped (ns): {text}; {len(changed)} other limits changed")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--supply-netlist", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--slow", required=True, help="Liberty view of the slow corner")
    parser.add_argument("--fast", required=True, help="Liberty view of the fast corner")
    parser.add_argument("--shift-slow", required=True, help="Liberty view of mode shift, slow corner")
    parser.add_argument("--shift-fast", required=True, help="Liberty view of mode shift, fast corner")
    parser.add_argument("--setup", required=True, help="the package's copy of the technology set-up")
    parser.add_argument("--sram-kit", required=True, help="folder of the kit's SRAM Liberty views")
    parser.add_argument("--sdc", required=True, help="SDC of mode func")
    parser.add_argument("--work", required=True)
    # The board load of the mode's SDC
    parser.add_argument("--load", type=float, default=0.020, help="output load in pF for the arc figures")
    args = parser.parse_args()

    files = [args.odb, args.netlist, args.supply_netlist, args.lef, args.slow, args.fast, args.shift_slow, args.shift_fast,
             args.sdc]
    missing = [name for name in files if not Path(name).is_file() or Path(name).stat().st_size == 0]
    if missing:
        sys.exit(f"check_handoff: missing or empty: {' '.join(missing)}")
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)

    # Ports of the netlists
    print(f"check_handoff: reading {args.netlist}", flush=True)
    ports = netlist_ports(Path(args.netlist))
    supply_ports = netlist_ports(Path(args.supply_netlist))
    signals = {name for name, direction in supply_ports.items() if direction in ("input", "output")}
    supplies = {name for name, direction in supply_ports.items() if direction == "inout"}
    report(len(signals) > 0 and set(ports) == signals, "netlist ports",
           f"{len(ports)} signal bits; the supply netlist adds {' '.join(sorted(supplies)) or 'none'}")
    changed = [name for name in signals if ports.get(name) != supply_ports[name]]
    report(not changed, "netlist port directions", f"{len(changed)} differ between the two netlists")

    # Abstract against the netlist and the die
    print(f"check_handoff: reading {args.lef}", flush=True)
    size, pins = lef_macro(Path(args.lef))
    lef_signals = {name for name, (direction, use) in pins.items() if use == "SIGNAL"}
    lef_supplies = {name for name, (direction, use) in pins.items() if use in ("POWER", "GROUND")}
    report(lef_signals == signals, "LEF signal pins",
           f"{len(lef_signals)} against {len(signals)} netlist ports, "
           f"{len(lef_signals - signals)} extra, {len(signals - lef_signals)} missing")
    report(lef_supplies == supplies, "LEF supply pins", " ".join(sorted(lef_supplies)) or "none")
    wrong = [name for name in lef_signals & signals if pins[name][0].lower() != supply_ports[name]]
    report(not wrong, "LEF pin directions", f"{len(wrong)} differ from the netlist {' '.join(wrong[:5])}")

    die_text = run_tool(["openroad", "-exit", "-no_init", "-no_splash", "-threads", "1"], work / "die.tcl", f"""
read_db {Path(args.odb).resolve()}
set block [ord::get_db_block]
set die [$block getDieArea]
set unit [expr {{double([$block getDbUnitsPerMicron])}}]
puts "DIE [expr {{[$die xMin] / $unit}}] [expr {{[$die yMin] / $unit}}] [expr {{[$die xMax] / $unit}}] [expr {{[$die yMax] / $unit}}]"
""")
    die = re.search(r"^DIE (\S+) (\S+) (\S+) (\S+)$", die_text, re.M)
    if not die or not size:
        sys.exit("check_handoff: no die area or no LEF size")
    x_min, y_min, x_max, y_max = map(float, die.groups())
    width, height = x_max - x_min, y_max - y_min
    report(abs(size[0] - width) < 0.001 and abs(size[1] - height) < 0.001, "LEF size against the die",
           f"LEF {size[0]} x {size[1]} um, die {width:g} x {height:g} um")

    check_views("func", args.slow, args.fast, supply_ports, signals, supplies, work, args.load, FUNC_PICKS)
    check_views("shift", args.shift_slow, args.shift_fast, supply_ports, signals, supplies, work, args.load,
                SHIFT_PICKS)

    # Set-up's SRAM slew exception
    check_setup(Path(args.setup), Path(args.sram_kit), Path(args.sdc))
    say("")

    say(f"HANDOFF CHECK FAIL: {' '.join(failures)}" if failures else "HANDOFF CHECK PASS")
    (work / "check.txt").write_text("\n".join(lines) + "\n")
    print(f"check_handoff: written {work / 'check.txt'}")
    if failures:
        sys.exit(1)


if __name__ == "__main__":
    main()
