#!/usr/bin/env python3
"""Hand-off budgets, manifest and document tables"""

import argparse
import csv
import hashlib
import os
import re
import sys
from collections import OrderedDict

faults = 0


def judge(ok, text):
    global faults
    print(f"  {'pass' if ok else 'FAIL'}  {text}")
    if not ok:
        faults += 1


def stop(text):
    print(f"  FAIL  {text}")
    print("check: cannot run")
    sys.exit(1)


def read_text(path, what):
    try:
        with open(path) as source:
            return source.read()
    except OSError as error:
        stop(f"{what}: {path}: {error.strerror}")


def read_rows(paths):
    rows = []
    for path in paths:
        text = read_text(path, "table")
        found = list(csv.DictReader(text.splitlines()))
        if not found:
            stop(f"table {path} has no rows")
        rows.extend(found)
    return rows


def write_rows(path, header, rows):
    with open(path, "w", newline="") as table:
        writer = csv.writer(table, lineterminator="\n")
        writer.writerow(header)
        writer.writerows(rows)
    print(f"handoff tables: wrote {path}")


def bus_name(port):
    return re.sub(r"\[\d+\]$", "", port)


def layer_number(layer):
    match = re.search(r"\d+", layer)
    return int(match.group()) if match else 0


def bus_bits(port):
    match = re.search(r"\[(\d+)\]$", port)
    return int(match.group(1)) if match else None


# Read the pins of a block abstract: direction, use, edge and layers of each
def read_lef_pins(path, macro):
    text = read_text(path, "abstract")
    body = re.search(rf"^MACRO {re.escape(macro)}\s*$(.*?)^END {re.escape(macro)}\s*$", text, re.S | re.M)
    if not body:
        stop(f"{path} has no macro {macro}")
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body.group(1))
    if not size:
        stop(f"{path}: macro {macro} has no SIZE")
    width, height = float(size.group(1)), float(size.group(2))
    pins = OrderedDict()
    for pin in re.finditer(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", body.group(1), re.S | re.M):
        name, block = pin.groups()
        direction = re.search(r"DIRECTION (\w+)", block)
        use = re.search(r"USE (\w+)", block)
        layers = []
        edges = set()
        layer = None
        for line in block.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
                if layer not in layers:
                    layers.append(layer)
            elif words[:1] == ["RECT"]:
                x1, y1, x2, y2 = (float(value) for value in words[1:5])
                gaps = {"west": x1, "east": width - x2, "south": y1, "north": height - y2}
                edges.add(min(gaps, key=gaps.get))
        pins[name] = {
            "direction": direction.group(1).lower() if direction else "",
            "use": use.group(1).lower() if use else "signal",
            "layers": layers,
            "edges": edges,
        }
    if not pins:
        stop(f"{path}: macro {macro} has no pins")
    return width, height, pins


# Read the port delays of a written constraints file, one line a port and bound
DELAY = re.compile(r"^set_(input|output)_delay\s+(-?[\d.]+)\s+-clock\s+\[get_clocks \{(\S+)\}\]\s+-(min|max)\s+-add_delay"
                   r"(?:\s+-reference_pin\s+\[get_pins \{(.+?)\}\])?\s+\[get_ports \{(\S+)\}\]$")


CASE = re.compile(r"^set_case_analysis\s+\S+\s+\[get_ports \{?([^}\]]+?)\}?\]$")


def read_port_delays(path):
    text = read_text(path, "constraints").replace("\\\n", " ")
    delays = {}
    held = set()
    unread = []
    period = None
    for line in text.splitlines():
        line = line.strip()
        clock = re.match(r"^create_clock\s+-name\s+(\S+)\s+-period\s+([\d.]+)", line)
        if clock:
            period = float(clock.group(2))
        if line.startswith("set_case_analysis"):
            case = CASE.match(line)
            if case:
                held.update(case.group(1).split())
            else:
                unread.append(line)
            continue
        # Only a false path to ports alone is read; any other exception stops the table
        if line.startswith("set_false_path"):
            ports = re.findall(r"\[get_ports \{([^}]+)\}\]", line)
            if re.match(r"^set_false_path\s+-to\s+\[(list\s+)?\[get_ports", line) and ports and "-from" not in line \
                    and "-through" not in line:
                held.update(ports)
            else:
                unread.append(line)
            continue
        if line.startswith(("set_multicycle_path", "set_max_delay", "set_min_delay", "set_disable_timing")):
            unread.append(line)
            continue
        if not line.startswith(("set_input_delay", "set_output_delay")):
            continue
        match = DELAY.match(line)
        if not match:
            unread.append(line)
            continue
        kind, value, clock_name, bound, reference, port = match.groups()
        delays.setdefault(port, {})[bound] = (kind, float(value), clock_name, reference or "")
    return period, delays, held, unread


def port_budget(args):
    # The first mode's constraints give the budgets, and every mode tells where each port is timed
    modes = OrderedDict()
    for entry in args.sdc:
        mode, path = entry.split("=", 1) if "=" in entry else ("func", entry)
        modes[mode] = path
    print(f"check: port budget of {args.level} from {', '.join(modes.values())} and {args.lef}")
    width, height, pins = read_lef_pins(args.lef, args.level)
    timed = {}
    for index, (mode, path) in enumerate(modes.items()):
        mode_period, mode_delays, held, unread = read_port_delays(path)
        judge(not unread, f"{mode}: every port delay, case analysis and exception line read"
              + (f", not: {unread[0][:100]}" if unread else ""))
        if index == 0:
            period, delays = mode_period, mode_delays
        for port, found in mode_delays.items():
            if set(found) == {"min", "max"} and port not in held:
                timed.setdefault(port, []).append(mode)
    judge(period is not None, f"clock period {period} ps")

    # Collect each bus, and require both bounds on every signal pin but the clock
    buses = OrderedDict()
    unconstrained = []
    untimed = []
    for pin, facts in pins.items():
        if facts["use"] in ("power", "ground"):
            continue
        if pin in args.clock:
            buses[pin] = {"pins": [pin], "direction": facts["direction"], "edges": facts["edges"],
                          "layers": facts["layers"], "max": set(), "min": set(), "reference": {"clock"},
                          "modes": {" ".join(modes)}}
            continue
        found = delays.get(pin, {})
        if set(found) != {"min", "max"}:
            unconstrained.append(pin)
            continue
        if pin not in timed:
            untimed.append(pin)
        bus = buses.setdefault(bus_name(pin), {"pins": [], "direction": facts["direction"], "edges": set(),
                                                "layers": [], "max": set(), "min": set(), "reference": set(),
                                                "modes": set()})
        bus["pins"].append(pin)
        bus["modes"].add(" ".join(timed.get(pin, [])) or "none")
        bus["edges"] |= facts["edges"]
        bus["layers"] += [layer for layer in facts["layers"] if layer not in bus["layers"]]
        for bound in ("max", "min"):
            kind, value, _, reference = found[bound]
            bus[bound].add(value)
            bus["reference"].add(reference)
    judge(not unconstrained, f"{sum(len(bus['pins']) for bus in buses.values())} pins with both bounds or a clock"
          + (f", {len(unconstrained)} without, such as {unconstrained[0]}" if unconstrained else ""))
    judge(not untimed, "every constrained pin timed in some mode"
          + (f", not {untimed[0]}, held by case analysis or a false path in every mode" if untimed else ""))
    extra = [port for port in delays if port not in pins]
    judge(not extra, "every constrained port is a pin of the abstract" + (f", not {extra[0]}" if extra else ""))

    rows = []
    for name, bus in buses.items():
        bits = [bus_bits(pin) for pin in bus["pins"]]
        label = name if bits == [None] else f"{name}[{max(bits)}:{min(bits)}]"
        if len(bits) == 1 and bits != [None]:
            label = f"{name}[{bits[0]}]"
        rows.append([args.level, label, bus["direction"], len(bus["pins"]), " ".join(sorted(bus["edges"])),
                     " ".join(sorted(bus["layers"], key=layer_number)),
                     " ".join(f"{value:g}" for value in sorted(bus["max"])) or "-",
                     " ".join(f"{value:g}" for value in sorted(bus["min"])) or "-", " ".join(sorted(bus["reference"])),
                     " / ".join(sorted(bus["modes"]))])
    write_rows(args.out, ["level", "port", "direction", "width", "edge", "layers", "max_delay_ps", "min_delay_ps",
                          "reference_pin", "timed_modes"], rows)
    print(f"check: {len(rows)} ports, {faults} failed")
    return 1 if faults else 0


# Read a Tcl record of the form "set name value"
def tcl_setting(text, name):
    match = re.search(rf"^\s*set\s+{re.escape(name)}\s+(\S+)\s*$", text, re.M)
    return match.group(1) if match else None


def clock_budget(args):
    print(f"check: bank clock budget from {args.record}")
    text = read_text(args.record, "clock budget record")
    tolerance = tcl_setting(text, "bank_clock_tolerance")
    first = dict(entry.split("=", 1) for entry in args.first)
    rows = []
    for corner in ("slow", "fast"):
        budget = tcl_setting(text, f"bank_clock_budget({corner})")
        judge(budget is not None and tolerance is not None and corner in first,
              f"{corner}: budget {budget} ps, tolerance {tolerance} ps, first budget {first.get(corner)} ps")
        rebudgets = 0 if budget is None or first.get(corner) is None or float(budget) == float(first[corner]) else 1
        rows.append([args.level, corner, budget, tolerance, first.get(corner), rebudgets])
    limits = [tcl_setting(text, name) for name in ("insertion_limit", "skew_limit")]
    judge(None not in limits, f"insertion at most {limits[0]} ps, skew at most {limits[1]} ps")
    write_rows(args.out, ["level", "corner", "pin_to_sink_budget_ps", "tolerance_ps", "first_budget_ps",
                          "rebudgets"], rows)
    return 1 if faults else 0


# Name the view that each hand-off file holds
VIEWS = [
    (r"\.gds$", "layout"),
    (r"\.lef$", "abstract"),
    (r"_(ss|tt|ff)\.lib$", "timing model"),
    (r"\.v$", "netlist"),
    (r"_(ss|ff)\.spef$", "parasitics"),
    (r"_(func|shift)\.sdc$", "constraints"),
    (r"\.odb$", "database"),
    (r"\.def$", "placement and wiring"),
    (r"_port_budget\.csv$", "port budget"),
    (r"_clock_budget\.csv$", "clock budget"),
    (r"_clock_table\.csv$", "insertion delay and skew by instance"),
    (r"_boundary_timing\.csv$", "worst paths across each bank boundary"),
    (r"_flat_timing\.csv$", "flat timing over both levels"),
    (r"_scan_chains\.csv$", "scan chains"),
]


def manifest(args):
    print(f"check: manifest of {args.dir}")
    rows = []
    for name in sorted(os.listdir(args.dir)):
        path = os.path.join(args.dir, name)
        if name == os.path.basename(args.out) or not os.path.isfile(path):
            continue
        view = next((label for pattern, label in VIEWS if re.search(pattern, name)), None)
        if view is None:
            judge(False, f"{name}: not a hand-off view")
            continue
        corner = re.search(r"_(ss|tt|ff|func|shift)\.[a-z]+$", name)
        digest = hashlib.sha256()
        with open(path, "rb") as source:
            for block in iter(lambda: source.read(1 << 20), b""):
                digest.update(block)
        rows.append([name, view, corner.group(1) if corner else "", os.path.getsize(path), digest.hexdigest()])
    missing = [name for name in args.expect if name not in [row[0] for row in rows]]
    judge(not missing, f"{len(rows)} files" + (f", missing {' '.join(missing)}" if missing else ""))
    write_rows(args.out, ["file", "view", "corner_or_mode", "bytes", "sha256"], rows)
    return 1 if faults else 0


# Write a list table as a document fragment
def list_table(title, header, rows, widths=None):
    lines = [f".. list-table:: {title}", "   :header-rows: 1"]
    if widths:
        lines.append(f"   :widths: {' '.join(str(width) for width in widths)}")
    lines.append("")
    for row in [header] + rows:
        for index, cell in enumerate(row):
            lines.append(f"   {'* -' if index == 0 else '  -'} {cell}")
    return "\n".join(lines) + "\n"


CORNER = {"slow": "SS", "fast": "FF"}


def fragment_clock(rows, run):
    rows = sorted(rows, key=lambda row: (row["owner"] in ("top", "all"), row["owner"] == "all", row["owner"]))
    owners = list(OrderedDict.fromkeys(row["owner"] for row in rows))
    table = {(row["owner"], row["corner"]): row for row in rows}
    body = []
    for owner in owners:
        cells = [f"``{owner}``" if owner.startswith("u_") else {"top": "top", "all": "all sinks"}[owner]]
        for corner in ("slow", "fast"):
            row = table.get((owner, corner))
            if row is None:
                stop(f"clock table has no {corner} row for {owner}")
            cells += [f"{row['min_ps']} to {row['max_ps']}", row["mean_ps"], row["skew_ps"], row["pin_to_sink_ps"] or "-"]
        body.append(cells)
    header = ["instance"] + [f"{label} {CORNER[corner]} (ps)" for corner in ("slow", "fast")
                             for label in ("insertion", "mean", "skew", "pin to sink")]
    return list_table(f"Clock insertion and skew by instance ({run})", header, body)


def fragment_boundary(rows, run):
    out = []
    for mode in ("func", "shift"):
        table = {(row["bank"], row["direction"], row["corner"], row["check"]): row["slack_ps"]
                 for row in rows if row["mode"] == mode}
        if not table:
            stop(f"boundary table has no {mode} rows")
        banks = sorted({key[0] for key in table})
        body = []
        for bank in banks:
            for direction, label in (("in", "top to bank"), ("out", "bank to top")):
                cells = [f"``{bank}``", label]
                for corner in ("slow", "fast"):
                    for check in ("setup", "hold"):
                        value = table.get((bank, direction, corner, check))
                        if value is None:
                            stop(f"boundary table has no {mode} {corner} {check} row for {bank} {direction}")
                        cells.append(value if value == "none" else f"{float(value):+.1f}")
                body.append(cells)
        header = ["instance", "direction", "setup SS (ps)", "hold SS (ps)", "setup FF (ps)", "hold FF (ps)"]
        out.append(list_table(f"Worst slack across each bank boundary, {mode} mode ({run})", header, body))
    return "\n".join(out)


def fragment_flat(rows, run):
    body = [[row["mode"], CORNER[row["corner"]], f"{float(row['setup_wns_ps']):+.1f}", f"{float(row['hold_wns_ps']):+.1f}",
             f"{float(row['crossing_setup_ps']):+.1f}", f"{float(row['crossing_hold_ps']):+.1f}",
             f"{row['annotated_pct']}%", row["result"]] for row in rows]
    header = ["mode", "corner", "setup WNS (ps)", "hold WNS (ps)", "worst boundary setup (ps)",
              "worst boundary hold (ps)", "drivers with parasitics", "result"]
    return list_table(f"Flat timing over both levels ({run})", header, body)


def fragment_port_budget(rows, run, group):
    groups = OrderedDict()
    order = {"west": 0, "east": 1, "south": 2, "north": 3}
    for row in sorted(rows, key=lambda row: (order.get(row["edge"], 4), row["reference_pin"] == "clock",
                                             row["direction"], row["port"])):
        direction = "clock" if row["reference_pin"] == "clock" else row["direction"]
        modes = row.get("timed_modes") or stop(f"port budget table has no timed_modes for {row['port']}")
        if group == "channel":
            key = (row["port"].split("_")[0], direction, modes)
        else:
            key = (row["edge"], direction, modes)
        entry = groups.setdefault(key, {"ports": [], "layers": [], "max": set(), "min": set(), "pins": 0})
        entry["ports"].append(f"``{row['port']}``")
        entry["layers"] = sorted(set(entry["layers"]) | set(row["layers"].split()), key=layer_number)
        entry["max"].add(row["max_delay_ps"])
        entry["min"].add(row["min_delay_ps"])
        entry["pins"] += int(row["width"])
    body = []
    for (first, direction, modes), entry in groups.items():
        body.append([first, direction, ", ".join(entry["ports"]), entry["pins"], " ".join(entry["layers"]),
                     " ".join(sorted(entry["max"])), " ".join(sorted(entry["min"])), modes])
    header = ["channel" if group == "channel" else "edge", "direction", "ports", "pins", "layers",
              "max delay (ps)", "min delay (ps)", "timed in"]
    level = rows[0]["level"]
    return list_table(f"Port budgets of ``{level}`` ({run})", header, body, [8, 8, 44, 6, 8, 9, 9, 8])


def fragment_clock_budget(rows, run):
    body = [[CORNER[row["corner"]], row["pin_to_sink_budget_ps"], row["tolerance_ps"], row["first_budget_ps"],
             row["rebudgets"]] for row in rows]
    header = ["corner", "pin-to-sink budget (ps)", "tolerance (ps)", "first budget (ps)", "rebudgets"]
    return list_table(f"Clock budget of every ``cpa_bank`` instance ({run})", header, body)


def fragment_scan(rows, run):
    body = [[row["level"], row["chain"], row["flops"], row["lockup_latches"], row["inversions"], row["inverted"],
             row["block_chains"].replace("/", " chain ") or "-"] for row in rows]
    header = ["level", "chain", "flip-flops", "lockup latches", "inverting stages", "inverted", "bank chains"]
    return list_table(f"Scan chains ({run})", header, body)


def fragment(args):
    rows = read_rows(args.inputs)
    run = args.run
    if args.kind == "clock-table":
        text = fragment_clock(rows, run)
    elif args.kind == "boundary":
        text = fragment_boundary(rows, run)
    elif args.kind == "flat":
        text = fragment_flat(rows, run)
    elif args.kind == "port-budget":
        text = fragment_port_budget(rows, run, args.group)
    elif args.kind == "clock-budget":
        text = fragment_clock_budget(rows, run)
    else:
        text = fragment_scan(rows, run)
    sources = " ".join(args.inputs)
    with open(args.out, "w") as output:
        output.write(f".. Written by scripts/handoff_tables.py from {sources}. Run make doc-tables to refresh.\n\n")
        output.write(text)
    print(f"handoff tables: wrote {args.out} from {sources}")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Hand-off budgets, manifest and document tables")
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("port-budget", help="port budgets from a written SDC and the abstract")
    command.add_argument("--level", required=True)
    command.add_argument("--sdc", required=True, nargs="+", help="MODE=PATH for each mode, the budgets' mode first")
    command.add_argument("--lef", required=True)
    command.add_argument("--clock", nargs="+", default=["clk"])
    command.add_argument("--out", required=True)

    command = commands.add_parser("clock-budget", help="the bank clock budget from the flow's record")
    command.add_argument("--level", required=True)
    command.add_argument("--record", required=True)
    command.add_argument("--first", nargs="+", required=True, help="first budget, as corner=ps")
    command.add_argument("--out", required=True)

    command = commands.add_parser("manifest", help="list and hash the files of a hand-off folder")
    command.add_argument("--dir", required=True)
    command.add_argument("--expect", nargs="+", default=[])
    command.add_argument("--out", required=True)

    command = commands.add_parser("fragment", help="write a document table from hand-off tables")
    command.add_argument("kind", choices=["clock-table", "boundary", "flat", "port-budget", "clock-budget", "scan"])
    command.add_argument("--run", required=True)
    command.add_argument("--group", choices=["channel", "edge"], default="channel")
    command.add_argument("--out", required=True)
    command.add_argument("inputs", nargs="+")

    args = parser.parse_args()
    handler = {"port-budget": port_budget, "clock-budget": clock_budget, "manifest": manifest,
               "fragment": fragment}[args.command]
    sys.exit(handler(args))


if __name__ == "__main__":
    main()
