#!/usr/bin/env python3
"""Targets of the specification that neither sign-off nor the floorplan check measures."""

import argparse
import json
import os
import re
import sys

DESIGNS = {"bank": "cache_bank", "top": "gather_cache"}

# Vt mix, over the logic cells of each level and of the whole design
SLVT_SHARE = 0.25
CELL_NAME = re.compile(r"_ASAP7_75t_(R|L|SL)$")
PHYSICAL_CELLS = ("TAPCELL", "FILLER", "DECAP")

# The specification gives no figure for clock skew or insertion delay. We hold each level's
# skew, and the offset of the banks' registers from the top's, to 5% of the core period, the
# share that sign-off allows ASAP7 port registers around the mean arrival.
CORE_PERIOD_NS = 1.25
SKEW_LIMIT_NS = 0.05 * CORE_PERIOD_NS
CORNERS = ("SS", "FF")

# Static IR drop of both levels together, as a share of the 0.7 V typical supply that sign-off's
# ir check uses. The sensor rail exists only at the top.
IR_LIMIT_PCT = 2.0
RAILS = {"bank": ("VDD", "VSS"), "top": ("VDD", "VSS", "VDD_SENSOR")}

# Size targets of release 1.1: cells as placed by sign-off's count, and hold buffers by the names
# that hold repair gives them
PLACED_LIMIT = {"bank": 21000, "top": 30000}
DESIGN_PLACED_LIMIT = 198000
HOLD_LIMIT = {"bank": 1000, "top": 3000}
HOLD_NAME = re.compile(r"^hold\d+$")

results = []


def report(level, item, passed, detail):
    results.append(passed)
    print(f"{'PASS' if passed else 'FAIL'} {level} {item}: {detail}")


class Missing(Exception):
    """An input that a check needs is not there."""


# Netlists

def cell_counts(path):
    """Counts of standard cells by Vt flavour, and of other masters, in a flat Verilog netlist."""
    if not os.path.isfile(path):
        raise Missing(f"no netlist {path}")
    flavours = {"R": 0, "L": 0, "SL": 0}
    others = {"hold buffers": 0}
    with open(path, errors="replace") as handle:
        for line in handle:
            match = re.match(r"\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(", line)
            if not match or match.group(1) in ("module", "input", "output", "inout", "wire", "assign"):
                continue
            master = match.group(1)
            if HOLD_NAME.match(match.group(2)):
                others["hold buffers"] += 1
            flavour = CELL_NAME.search(master)
            if flavour and not master.startswith(PHYSICAL_CELLS):
                flavours[flavour.group(1)] += 1
            elif not flavour:
                others[master] = others.get(master, 0) + 1
    if not sum(flavours.values()):
        raise Missing(f"no standard cells in {path}")
    return flavours, others


def check_slvt(args):
    counts = {}
    banks = 0
    holds = {}
    for level in DESIGNS:
        try:
            counts[level], others = cell_counts(getattr(args, f"{level}_netlist"))
        except Missing as missing:
            report(level, "slvt", False, str(missing))
            continue
        if level == "top":
            banks = others.get(DESIGNS["bank"], 0)
        holds[level] = others["hold buffers"]
        cells = sum(counts[level].values())
        share = counts[level]["SL"] / cells
        report(level, "slvt", share <= SLVT_SHARE,
               f"{counts[level]['SL']} of {cells} cells, {100 * share:.1f}% (at most {100 * SLVT_SHARE:.0f}%), "
               f"from {getattr(args, f'{level}_netlist')}")
    if len(counts) < len(DESIGNS):
        report("design", "slvt", False, "a level's netlist could not be read")
        return
    if not banks:
        report("design", "slvt", False, f"the top netlist holds no {DESIGNS['bank']} instance")
        return
    slvt = counts["top"]["SL"] + banks * counts["bank"]["SL"]
    cells = sum(counts["top"].values()) + banks * sum(counts["bank"].values())
    report("design", "slvt", slvt / cells <= SLVT_SHARE,
           f"{slvt} of {cells} cells with {banks} banks, {100 * slvt / cells:.1f}% (at most {100 * SLVT_SHARE:.0f}%)")
    return holds, banks


def check_size(reports, holds, banks):
    placed = {}
    for level in DESIGNS:
        if level in holds:
            report(level, "hold buffers", holds[level] <= HOLD_LIMIT[level],
                   f"{holds[level]} (at most {HOLD_LIMIT[level]}) in the final netlist")
        try:
            run, _ = newest_with(reports, level, "placement")
            with open(os.path.join(run, "report.json")) as handle:
                placed[level] = json.load(handle).get("figures", {}).get("placed_cells")
            if not isinstance(placed[level], (int, float)):
                raise Missing(f"no figure placed_cells in the sign-off run in {run}")
        except (Missing, OSError, ValueError) as missing:
            placed.pop(level, None)
            report(level, "placed cells", False, str(missing))
            continue
        report(level, "placed cells", placed[level] <= PLACED_LIMIT[level],
               f"{placed[level]:.0f} (at most {PLACED_LIMIT[level]}), sign-off run in {run}")
    if len(placed) < len(DESIGNS) or not banks:
        report("design", "placed cells", False, "a level's count or the top's bank instances are missing")
        return
    total = placed["top"] + banks * placed["bank"]
    report("design", "placed cells", total <= DESIGN_PLACED_LIMIT,
           f"{total:.0f} with {banks} banks (at most {DESIGN_PLACED_LIMIT})")


# Sign-off reports

def load_reports(paths):
    """Reports by level, newest first."""
    found = {level: [] for level in DESIGNS}
    for path in paths:
        try:
            with open(path) as handle:
                data = json.load(handle)
        except (OSError, ValueError):
            continue
        for level, design in DESIGNS.items():
            if data.get("top") == design:
                found[level].append((os.path.getmtime(path), path, data))
    for runs in found.values():
        runs.sort(key=lambda run: run[0], reverse=True)
    return found


def newest_with(reports, level, check):
    """The newest report of a level that ran the check, as (run folder, check)."""
    for _, path, data in reports[level]:
        if check in data.get("checks", {}):
            return os.path.dirname(path), data["checks"][check]
    raise Missing(f"no sign-off report of {DESIGNS[level]} with the check '{check}'")


def figure(found, name):
    value = found.get("figures", {}).get(name, {}).get("value")
    if not isinstance(value, (int, float)):
        raise Missing(f"no figure {name}")
    return value


def sink_arrivals(run, corner):
    """{clock: [(seconds, clock pin)]} of the registers' active edges in a sign-off run's timer facts."""
    path = os.path.join(run, "timing", "func", corner, "sta.tsv")
    if not os.path.isfile(path):
        raise Missing(f"no clock arrivals {path}")
    arrivals = {}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "sink":
                continue
            if len(fields) != 4:
                raise Missing(f"unreadable sink line in {path}: {line.strip()}")
            arrivals.setdefault(fields[1], []).append((float(fields[3]), fields[2]))
    if not arrivals:
        raise Missing(f"no sink lines in {path}")
    return arrivals


def check_clocks(reports):
    arrivals = {}
    for level in DESIGNS:
        try:
            run, found = newest_with(reports, level, "clocks")
            arrivals[level] = {corner: figure(found, f"clock_arrival_core_clk_func_{corner}_ns") for corner in CORNERS}
        except Missing as missing:
            report(level, "clock tree", False, str(missing))
            continue

        # Skew at each corner: the widest spread of one clock's register arrivals
        for corner in CORNERS:
            try:
                sinks = sink_arrivals(run, corner)
            except Missing as missing:
                report(level, f"clock skew {corner}", False, str(missing))
                continue
            spreads = {clock: (max(times), min(times)) for clock, times in sinks.items()}
            clock = max(spreads, key=lambda name: spreads[name][0][0] - spreads[name][1][0])
            (late, late_pin), (early, early_pin) = spreads[clock]
            skew = late - early
            report(level, f"clock skew {corner}", skew <= SKEW_LIMIT_NS,
                   f"{1000 * skew:.1f} ps (at most {1000 * SKEW_LIMIT_NS:.1f} ps), {clock} from {early_pin} at "
                   f"{1000 * early:.1f} ps to {late_pin} at {1000 * late:.1f} ps; insertion delay of core_clk "
                   f"{1000 * arrivals[level][corner]:.1f} ps; sign-off's clocks check in {run}")

    # The top's tree reaches a bank's clock pin no earlier than its port, so the bank's own
    # insertion delay must not put its registers later than the top's registers.
    if len(arrivals) < len(DESIGNS):
        report("design", "insertion delay", False, "a level's clock arrivals are missing")
        return
    for corner in CORNERS:
        late = arrivals["bank"][corner] - arrivals["top"][corner]
        report("design", f"insertion delay {corner}", late <= SKEW_LIMIT_NS,
               f"bank {1000 * arrivals['bank'][corner]:.1f} ps against top {1000 * arrivals['top'][corner]:.1f} ps, "
               f"{1000 * abs(late):.1f} ps {'later' if late > 0 else 'earlier'} (at most {1000 * SKEW_LIMIT_NS:.1f} ps later)")


def rail_drop(found, rail, run):
    """The drop of one rail from sign-off's ir check, in percent of the supply and in millivolts."""
    for item in found.get("items", []):
        if item.get("name") == f"drop/{rail}":
            text = item.get("text", "")
            share = re.match(r"([\d.eE+-]+) %", text)
            volts = re.search(r"([\d.eE+-]+) mV", text)
            if not share or not volts:
                raise Missing(f"drop/{rail} in {run} has no figure: {text}")
            return float(share.group(1)), float(volts.group(1))
    raise Missing(f"no drop/{rail} in sign-off's ir check in {run}")


def check_ir(reports):
    drops = {}
    for level in DESIGNS:
        try:
            run, found = newest_with(reports, level, "ir")
        except Missing as missing:
            report(level, "ir", False, str(missing))
            continue
        for rail in RAILS[level]:
            try:
                drops[level, rail] = rail_drop(found, rail, run)
                report(level, f"ir {rail}", True,
                       f"{drops[level, rail][0]:.3f}% ({drops[level, rail][1]:.2f} mV), sign-off's ir check in {run}")
            except Missing as missing:
                report(level, f"ir {rail}", False, str(missing))
    for rail in RAILS["top"]:
        levels = [level for level in DESIGNS if rail in RAILS[level]]
        if any((level, rail) not in drops for level in levels):
            report("design", f"ir {rail}", False, f"the drop of {rail} is missing at a level")
            continue
        share = sum(drops[level, rail][0] for level in levels)
        volts = sum(drops[level, rail][1] for level in levels)
        report("design", f"ir {rail}", share <= IR_LIMIT_PCT,
               f"{share:.3f}% ({volts:.2f} mV) over {' and '.join(levels)} (at most {IR_LIMIT_PCT:g}%)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reports", nargs="*", default=[], help="report.json files of sign-off runs, of either level")
    parser.add_argument("--bank-netlist", default="build/cache_bank/final.v")
    parser.add_argument("--top-netlist", default="build/gather_cache/final.v")
    args = parser.parse_args()

    sizes = check_slvt(args)
    reports = load_reports(args.reports)
    if sizes:
        check_size(reports, *sizes)
    else:
        report("design", "placed cells", False, "the netlists could not be read")
    check_clocks(reports)
    check_ir(reports)

    failed = results.count(False)
    print(f"{len(results) - failed} passed, {failed} failed")
    return 1 if failed or not results else 0


if __name__ == "__main__":
    sys.exit(main())
