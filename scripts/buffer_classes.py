"""Tables of the hold and repair buffers of both levels, from the router sessions of
scripts/buffer_classes.tcl and the sign-off timing of the same layouts."""

import argparse
import csv
import re
import statistics
import sys
from collections import Counter, defaultdict
from pathlib import Path

LEVELS = ("cache_bank", "gather_cache")
HOLD_MARGIN = 15.0
ESTIMATES = (
    ("placement", "placement estimate, clock tree stage (6_cts)"),
    ("global_route", "global-route estimate, route stage (7_route, routed again)"),
    ("extraction", "flow extraction, last routing stage"),
    ("final_placement", "placement estimate, final netlist"),
)
CLASS_ORDER = ("scan shift", "functional", "boundary", "SRAM inputs", "level ports", "sensor",
               "mixed", "unconstrained")


class InputError(Exception):
    pass


def read_tsv(path, columns):
    if not path.is_file() or path.stat().st_size == 0:
        raise InputError(f"missing input {path}")
    with path.open() as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows:
        raise InputError(f"{path} has no rows")
    for number, row in enumerate(rows, 2):
        if None in row or any(row.get(column) is None for column in columns):
            raise InputError(f"{path}:{number}: cannot read the line")
    return rows


def plain(name):
    return name.replace("\\", "")


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise InputError(f"{where}: '{text}' is no number") from None


def percentile(values, share):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(share * len(ordered)))]


def instance_of(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else ""


# Hold classes

def is_scan_input(pin, cell):
    name = pin.rsplit("/", 1)[-1]
    if "/" not in pin:
        return name.startswith("scan_out")
    if cell.startswith("SDF") and name == "SI":
        return True
    if cell.startswith("DLL") and name == "D":
        return True
    return cell == "cache_bank" and name.startswith("scan_in")


def endpoint_class(row, level):
    end, start = plain(row["endpoint"]), plain(row["startpoint"])
    end_cell, start_cell = row["end_cell"], row["start_cell"]
    if row["slack_ps"] == "NA":
        return "unconstrained"
    if is_scan_input(end, end_cell):
        return "scan shift"
    if "cache_bank" in (end_cell, start_cell):
        return "boundary"
    if end_cell.startswith("fakeram"):
        return "SRAM inputs"
    if "thermal_sensor" in (end_cell, start_cell):
        return "sensor"
    if "port" in (end_cell, start_cell):
        return "boundary" if level == "cache_bank" else "level ports"
    return "functional"


def hold_tables(out, level):
    buffers = read_tsv(out / f"{level}_hold_buffers.tsv", ("buffer", "endpoints"))
    before = {plain(row["endpoint"]): row
              for row in read_tsv(out / f"{level}_endpoints.tsv", ("endpoint", "slack_ps", "end_cell"))}
    after = {plain(row["endpoint"]): row
             for row in read_tsv(out / f"{level}_slack_final_placement.tsv", ("endpoint", "slack_ps"))}
    classes = {name: endpoint_class(row, level) for name, row in before.items()}
    buffer_class = {}
    for row in buffers:
        ends = {plain(end) for end in row["endpoints"].split()}
        for end in ends:
            if end not in classes:
                raise InputError(f"{level}: endpoint {end} of {row['buffer']} has no slack line")
        found = {classes[end] for end in ends}
        buffer_class[row["buffer"]] = found.pop() if len(found) == 1 else ("mixed" if found else "unconstrained")
    counts = Counter(buffer_class.values())
    rows = []
    for name in CLASS_ORDER:
        ends = [end for end, found in classes.items() if found == name]
        if not counts[name] and not ends:
            continue
        slacks = [number(before[end]["slack_ps"], end) for end in ends if before[end]["slack_ps"] != "NA"]
        repaired = [number(after[end]["slack_ps"], end) for end in ends
                    if end in after and after[end]["slack_ps"] != "NA"]
        rows.append({
            "class": name, "buffers": counts[name], "endpoints": len(ends),
            "below_zero": sum(slack < 0 for slack in slacks),
            "below_margin": sum(slack < HOLD_MARGIN for slack in slacks),
            "worst_ps": f"{min(slacks):.1f}" if slacks else "",
            "median_ps": f"{statistics.median(slacks):.1f}" if slacks else "",
            "worst_repaired_ps": f"{min(repaired):.1f}" if repaired else "",
        })
    return rows, classes, before


# Clock shares, from the full clock paths with and without the derate

PIN_LINE = re.compile(r"^\s*(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+[\^v]\s+(\S+)\s+\(.*\)\s*$")
VALUE_LINE = re.compile(r"^\s*(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(?:[\^v]\s+)?(clock uncertainty|clock reconvergence pessimism|"
                        r"library hold time|input external delay|output external delay)\s*$")
TOTAL_LINE = re.compile(r"^\s*(-?\d+\.\d+)\s+(data arrival time|data required time|slack \((?:MET|VIOLATED)\))\s*$")


def parse_paths(path):
    if not path.is_file() or path.stat().st_size == 0:
        raise InputError(f"missing input {path}")
    text = path.read_text()
    paths = {}
    for block in text.split("Startpoint: ")[1:]:
        lines = block.splitlines()
        start = lines[0].split()[0]
        end_line = next((line for line in lines if line.startswith("Endpoint: ")), None)
        if end_line is None:
            raise InputError(f"{path}: a path without an endpoint after {start}")
        end = end_line.split()[1]
        sections, values, totals = [], {}, {}
        for line in lines:
            if re.match(r"^\s*-?\d+\.\d+\s+-?\d+\.\d+\s+clock \S+ \((rise|fall) edge\)", line):
                sections.append([])
            elif (match := PIN_LINE.match(line)) and sections:
                sections[-1].append((match.group(3), float(match.group(2))))
            elif match := VALUE_LINE.match(line):
                values[match.group(3)] = (float(match.group(1)), len(sections[-1]) if sections else 0)
            elif match := TOTAL_LINE.match(line):
                totals.setdefault(match.group(2).split()[0] + (" required" if "required" in match.group(2) else ""),
                                  float(match.group(1)))
        if "library hold time" not in values and "output external delay" in values:
            values["library hold time"] = values["output external delay"]
        if len(sections) != 2 or "slack" not in totals or "library hold time" not in values:
            raise InputError(f"{path}: cannot read the path from {start} to {end}")
        launch_section, capture = sections
        if "input external delay" in values:
            at = values["input external delay"][1]
        else:
            at = next((index + 1 for index, (pin, _) in enumerate(launch_section)
                       if instance_of(pin) == start), None)
        if not at:
            raise InputError(f"{path}: no clock pin of {start}")
        launch_pins = [pin for pin, _ in launch_section[:at]]
        paths[launch_section[-1][0]] = {
            "start": start, "launch_pins": launch_pins, "launch": launch_section[at - 1][1],
            "capture_pins": [pin for pin, _ in capture], "capture": capture[-1][1],
            "arrival": totals["data"], "slack": totals["slack"],
            "uncertainty": values.get("clock uncertainty", (0.0,))[0],
            "crpr": values.get("clock reconvergence pessimism", (0.0,))[0],
            "hold": values["library hold time"][0],
        }
    if not paths:
        raise InputError(f"{path} holds no path")
    return paths


def parting_point(launch, capture):
    common = ""
    for first, second in zip(launch, capture):
        if first != second:
            break
        common = first
    return common or "none"


def clock_shares(out, level, classes, before, per_class=3):
    derated = parse_paths(out / f"{level}_paths.rpt")
    nominal = parse_paths(out / f"{level}_paths_nominal.rpt")
    worst, summary = [], []
    for name in CLASS_ORDER:
        ends = [end for end, found in classes.items() if found == name and end in derated]
        if not ends:
            continue
        shares = []
        for end in ends:
            path, plain_path = derated[end], nominal.get(end)
            if plain_path is None or plain_path["start"] != path["start"]:
                raise InputError(f"{level}: no matching path without derate into {end}")
            skew = plain_path["capture"] - plain_path["launch"] + plain_path["crpr"]
            ocv = path["capture"] - path["launch"] + path["crpr"] - skew
            shares.append({
                "class": name, "endpoint": end, "startpoint": path["start"],
                "slack_ps": path["slack"], "launch_ps": path["launch"], "capture_ps": path["capture"],
                "parting_point": parting_point(path["launch_pins"], path["capture_pins"]),
                "crpr_credit_ps": -path["crpr"], "skew_ps": skew, "ocv_ps": ocv,
                "uncertainty_ps": path["uncertainty"], "library_hold_ps": path["hold"],
                "margin_ps": HOLD_MARGIN, "data_ps": path["arrival"] - path["launch"],
            })
        shares.sort(key=lambda row: row["slack_ps"])
        worst.extend(shares[:per_class])
        summary.append({
            "class": name, "paths": len(shares),
            **{f"median_{key}": statistics.median(row[key] for row in shares)
               for key in ("skew_ps", "ocv_ps", "crpr_credit_ps", "library_hold_ps", "data_ps")},
        })
    return worst, summary


# Scan links on the same or on different clock leaves

def scan_links(out, level):
    rows = read_tsv(out / f"{level}_scan_links.tsv", ("scan_input", "from_kind", "from_leaf", "to_leaf", "slack_ps"))
    groups = defaultdict(list)
    for row in rows:
        if row["from_kind"] in ("port", "partition") or row["from_leaf"] == "none":
            kind = "from a port or a bank pin"
        elif row["from_leaf"] == row["to_leaf"]:
            kind = "same leaf"
        else:
            kind = "different leaves"
        slack = row["slack_ps"]
        groups[kind].append(None if slack in ("", "NA") else number(slack, row["scan_input"]))
    table = []
    for kind in ("same leaf", "different leaves", "from a port or a bank pin"):
        slacks = [slack for slack in groups.get(kind, []) if slack is not None]
        if not groups.get(kind):
            continue
        table.append({
            "links": kind, "count": len(groups[kind]), "share": f"{100 * len(groups[kind]) / len(rows):.1f} %",
            "worst_ps": f"{min(slacks):.1f}" if slacks else "", "median_ps": f"{statistics.median(slacks):.1f}" if slacks else "",
            "below_margin": sum(slack < HOLD_MARGIN for slack in slacks),
        })
    return table


# Flow estimates against sign-off

def signoff_hold(signoff, level):
    found = {}
    for mode in ("func", "shift"):
        path = signoff / level / "timing" / mode / "FF" / "sta.tsv"
        if not path.is_file():
            raise InputError(f"missing input {path}")
        with path.open() as handle:
            for number_, line in enumerate(handle, 1):
                if not line.startswith("slack"):
                    continue
                fields = line.rstrip("\n").split("\t")
                if len(fields) < 6 or fields[1] not in ("max", "min"):
                    raise InputError(f"{path}:{number_}: cannot read the slack line")
                if fields[1] != "min":
                    continue
                slack = number(fields[-3], f"{path}:{number_}") * 1000.0
                end = plain(fields[-2])
                if end not in found or slack < found[end][0]:
                    found[end] = (slack, mode)
    if not found:
        raise InputError(f"no hold slack line for {level} under {signoff}")
    return found


def spread(out, level, signoff_slack):
    rows = []
    for session, title in ESTIMATES:
        estimates = read_tsv(out / f"{level}_slack_{session}.tsv", ("endpoint", "slack_ps"))
        gaps, missing, worst = [], 0, None
        for row in estimates:
            end = plain(row["endpoint"])
            if row["slack_ps"] == "NA" or end not in signoff_slack:
                missing += 1
                continue
            gap = number(row["slack_ps"], end) - signoff_slack[end][0]
            gaps.append(gap)
            if worst is None or gap > worst[0]:
                worst = (gap, end, signoff_slack[end][1])
        if not gaps:
            raise InputError(f"{level} {session}: no endpoint in common with sign-off")
        rows.append({
            "estimate": title, "endpoints": len(gaps), "not_compared": missing,
            "worst_ps": f"{max(gaps):+.1f}", "p99_ps": f"{percentile(gaps, 0.99):+.1f}",
            "median_ps": f"{statistics.median(gaps):+.1f}", "p1_ps": f"{percentile(gaps, 0.01):+.1f}",
            "worst_endpoint": f"{worst[1]} ({worst[2]})",
        })
    return rows


# Repair buffers of the top, by step and by signal

BANK_PIN_CLASSES = (
    (r"^fill_", "fill bus"), (r"^read_data", "crossbar"), (r"^lookup_", "lookups"),
    (r"^(read_valid|status_resident)", "read requests and status"), (r"^miss_", "miss path"),
    (r"^(scan_|test_)", "scan and test"),
)
NAME_CLASSES = (
    (r"^u_fill_distributor\.|^fill_", "fill bus"), (r"^u_crossbar\.|^vertex_", "crossbar"),
    (r"^u_dispatch\.", "lookups"), (r"^u_sequencer\.", "read requests and status"),
    (r"^element_", "element input"), (r"^u_miss_arbiter\.|^miss_", "miss path"),
    (r"^(scan_en|scan_in|scan_out|test_mode)", "scan and test"),
    (r"^(u_register_block|u_core_reset|u_axi_reset|u_event_counters|u_sensor_interface)\.|^s_axi_|^rst_n",
     "control"),
)
REPAIR_ORDER = ("fill bus", "crossbar", "lookups", "read requests and status", "element input", "miss path",
                "scan and test", "control", "other")


def signal_class(name):
    name = plain(name)
    bank = re.match(r"^u_bank\d+/(\S+)", name)
    if bank:
        for pattern, found in BANK_PIN_CLASSES:
            if re.match(pattern, bank.group(1)):
                return found
        return None
    for pattern, found in NAME_CLASSES:
        if re.match(pattern, name):
            return found
    return None


def repair_class(row):
    if re.match(r"^(scan_en|test_mode)$", row["source"]):
        return "scan and test"
    for name in (row["path_start"], row["source"], row["path_end"], *row["sinks"].split()):
        found = signal_class(name)
        if found:
            return found
    return "other"


def def_routes(path, nets):
    """Routed length of the named nets by layer, in um."""
    if not path.is_file():
        raise InputError(f"missing input {path}")
    lengths = {}
    scale = None
    inside, name, statement = False, None, []

    def close(net, tokens):
        layers = defaultdict(float)
        layer, last = None, None
        index = 0
        while index < len(tokens):
            token = tokens[index]
            if token in ("ROUTED", "NEW", "FIXED", "COVER"):
                layer, last = tokens[index + 1], None
                index += 2
                continue
            if token in ("RECT", "VIRTUAL"):
                index = tokens.index(")", index) + 1
                continue
            if token == "(" and layer is not None:
                x, y = tokens[index + 1], tokens[index + 2]
                x = last[0] if x == "*" else int(x)
                y = last[1] if y == "*" else int(y)
                if last is not None:
                    layers[layer] += (abs(x - last[0]) + abs(y - last[1])) / scale
                last = (x, y)
                end = tokens.index(")", index)
                index = end + 1
                continue
            index += 1
        lengths[net] = dict(layers)

    with path.open() as handle:
        for line in handle:
            if scale is None and line.startswith("UNITS DISTANCE MICRONS"):
                scale = float(line.split()[3])
            if not inside:
                if line.startswith("NETS "):
                    inside = True
                continue
            if line.startswith("END NETS"):
                break
            stripped = line.strip()
            if stripped.startswith("- "):
                name = stripped.split()[1]
                statement = [stripped] if name in nets else None
            elif statement is not None:
                statement.append(stripped)
            if statement is not None and stripped.endswith(";"):
                close(name, " ".join(statement).replace(";", " ").split()[2:])
                statement = None
    if scale is None:
        raise InputError(f"{path}: no distance units")
    return lengths


def log_counts(layouts):
    patterns = {
        "slew": r"RSZ-0034\] Found (\d+) slew", "capacitance": r"RSZ-0036\] Found (\d+) capacitance",
        "fanout": r"RSZ-0035\] Found (\d+) fanout", "long wires": r"RSZ-0037\] Found (\d+) long wires",
        "repair_design buffers": r"RSZ-0038\] Inserted (\d+) buffers",
        "repair_timing buffers": r"RSZ-0040\] Inserted (\d+) buffers",
        "repair_timing removed": r"RSZ-0059\] Removed (\d+) buffers",
        "hold buffers": r"RSZ-0032\] Inserted (\d+) hold buffers",
    }
    rows = []
    for level in LEVELS:
        for stage in ("5_place", "6_cts", "7_route", "8_eco"):
            path = layouts / level / "logs" / f"{stage}.log"
            if stage == "8_eco" and level == "cache_bank":
                continue
            if not path.is_file():
                raise InputError(f"missing input {path}")
            text = path.read_text()
            row = {"level": level, "stage": stage}
            for key, pattern in patterns.items():
                row[key] = sum(int(value) for value in re.findall(pattern, text))
            rows.append(row)
    return rows


def repair_tables(out, layouts):
    rows = read_tsv(out / "gather_cache_repair_buffers.tsv", ("buffer", "source", "path_start", "sinks"))
    classes = {row["buffer"]: repair_class(row) for row in rows}
    net_class = {}
    for row in rows:
        for net in (row["input_net"], row["output_net"]):
            net_class.setdefault(net, classes[row["buffer"]])
    routes = def_routes(layouts / "gather_cache" / "final.def", set(net_class))
    missing = [net for net in net_class if net not in routes]
    if missing:
        raise InputError(f"final.def has no routing for {len(missing)} repair nets, {missing[0]} first")
    table = []
    for name in REPAIR_ORDER:
        buffers = [row for row in rows if classes[row["buffer"]] == name]
        if not buffers:
            continue
        layers = defaultdict(float)
        nets = [net for net, found in net_class.items() if found == name]
        for net in nets:
            for layer, length in routes[net].items():
                layers[layer] += length
        total = sum(layers.values())
        prefixes = Counter(re.sub(r"\d+$", "", row["buffer"]) for row in buffers)
        table.append({
            "signal": name, "buffers": len(buffers),
            "names": " ".join(f"{prefix} {count}" for prefix, count in sorted(prefixes.items())),
            "nets": len(nets), "wire_mm": f"{total / 1000:.1f}",
            "per_net_um": f"{total / len(nets):.0f}",
            "layers": " ".join(f"{layer} {100 * length / total:.0f}%"
                               for layer, length in sorted(layers.items(), key=lambda item: -item[1])
                               if length / total >= 0.05) if total else "",
        })
    return table, Counter(classes.values())


def write_table(handle, title, rows):
    handle.write(f"{title}\n")
    if not rows:
        handle.write("  (none)\n\n")
        return
    keys = list(rows[0])
    cells = [[key for key in keys]] + [[f"{row[key]:.1f}" if isinstance(row[key], float) else str(row[key])
                                        for key in keys] for row in rows]
    widths = [max(len(line[index]) for line in cells) for index in range(len(keys))]
    for line in cells:
        handle.write("  " + "  ".join(cell.ljust(width) for cell, width in zip(line, widths)).rstrip() + "\n")
    handle.write("\n")


def write_csv(path, rows):
    if not rows:
        return
    with path.open("w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=list(rows[0]))
        writer.writeheader()
        writer.writerows(rows)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--layouts", type=Path, required=True)
    parser.add_argument("--signoff", type=Path, required=True)
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    report = args.out / "tables.txt"
    with report.open("w") as handle:
        handle.write(f"Buffer classes of the layouts in {args.layouts}, sign-off timing from {args.signoff}\n\n")
        for level in LEVELS:
            classes_rows, classes, before = hold_tables(args.out, level)
            write_table(handle, f"{level}: hold buffers by class, endpoint slack at FF before repair "
                        "(placement estimate) and with the buffers", classes_rows)
            write_csv(args.out / f"{level}_hold_classes.csv", classes_rows)
            worst, summary = clock_shares(args.out, level, classes, before)
            write_table(handle, f"{level}: clock shares of the worst paths before repair, ps", worst)
            write_table(handle, f"{level}: clock shares, medians by class, ps", summary)
            write_csv(args.out / f"{level}_clock_shares.csv", worst)
            links = scan_links(args.out, level)
            write_table(handle, f"{level}: scan links by clock leaf, hold slack at FF before repair", links)
            write_csv(args.out / f"{level}_scan_leaves.csv", links)
            gaps = spread(args.out, level, signoff_hold(args.signoff, level))
            write_table(handle, f"{level}: flow estimate minus sign-off, hold slack at FF on the hold endpoints, ps",
                        gaps)
            write_csv(args.out / f"{level}_spread.csv", gaps)
        steps = log_counts(args.layouts)
        write_table(handle, "repair and hold steps by stage, from the logs", steps)
        write_csv(args.out / "repair_steps.csv", steps)
        repair, _ = repair_tables(args.out, args.layouts)
        write_table(handle, "gather_cache: repair buffers by the signal they carry", repair)
        write_csv(args.out / "gather_cache_repair_classes.csv", repair)
    print(report.read_text())


if __name__ == "__main__":
    try:
        main()
    except InputError as error:
        print(f"buffer classes: {error}", file=sys.stderr)
        sys.exit(1)
