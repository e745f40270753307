#!/usr/bin/env python3
"""Scan shift through every chain of the stitched netlists, in gate-level simulation."""

import argparse
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

BUFFER_CELLS = re.compile(r"^(BUF|HB)")
INVERTER_CELLS = re.compile(r"^(INV|CKINV)")
SCAN_CELLS = re.compile(r"^SDF")
LATCH_CELLS = re.compile(r"^(DLL|DHL)")
SCAN_IN = re.compile(r"^scan_in\[(\d+)\]$")
SCAN_OUT = re.compile(r"^scan_out\[(\d+)\]$")
PORT_DIRECTIONS = ("input", "output", "inout")
SIM_TIMEOUT_S = 900

# Ahead of the alternating run goes a single one between zeros, so that a
# chain an even number of flops too long or too short can't pass. Its place
# differs from chain to chain, so that two crossed chains of equal length
# can't pass either.
LEAD_ZEROS = 4
TRAIL_ZEROS = 8
TAIL = [1, 1, 0, 0, 1, 1, 1, 0, 0, 0]


class CheckError(Exception):
    pass


# Netlist reading

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")


def plain_name(name):
    return name.lstrip("\\").replace("\\", "")


class Netlist:
    def __init__(self, path, module):
        self.path = path
        self.module = module
        self.widths = {}
        self.ports = {}
        self.cells = {}
        self.parent = {}
        self.loads = {}
        self.read()

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while net != root:
            self.parent[net], net = root, self.parent.get(net, net)
        return root

    def join(self, first, second):
        a, b = self.find(first), self.find(second)
        if a != b:
            self.parent[b] = a

    def read(self):
        text = Path(self.path).read_text()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        match = re.search(r"\bmodule\s+" + re.escape(self.module) + r"\b(.*?)\bendmodule\b", text, re.S)
        if not match:
            raise CheckError(f"{self.path} holds no module {self.module}")
        tokens = TOKEN.findall(match.group(1))

        # The first statement is the header's port list
        statement = []
        first = True
        for token in tokens:
            if token != ";":
                statement.append(token)
                continue
            if first:
                first = False
            else:
                self.statement(statement)
            statement = []

        for name, (cell, pins) in self.cells.items():
            for pin, net in pins.items():
                if net is not None:
                    self.loads.setdefault(self.find(net), []).append((name, pin))

    def bits(self, tokens, position):
        """One connection: the bits it names, most significant first."""
        token = tokens[position]
        if token == "{":
            bits = []
            position += 1
            while tokens[position] != "}":
                if tokens[position] == ",":
                    position += 1
                    continue
                more, position = self.bits(tokens, position)
                bits += more
            return bits, position + 1
        if token == ")":
            return [], position
        if "'" in token:
            width = int(token.split("'")[0])
            return [None] * width, position + 1
        name = token
        position += 1
        if position < len(tokens) and tokens[position] == "[":
            index = tokens[position + 1]
            if tokens[position + 2] == ":":
                high, low = int(index), int(tokens[position + 3])
                step = -1 if high >= low else 1
                return [f"{name}[{k}]" for k in range(high, low + step, step)], position + 5
            return [f"{name}[{index}]"], position + 3
        if name in self.widths:
            high, low = self.widths[name]
            step = -1 if high >= low else 1
            return [f"{name}[{k}]" for k in range(high, low + step, step)], position
        return [name], position

    def statement(self, tokens):
        if not tokens:
            return
        head = tokens[0]
        if head in PORT_DIRECTIONS or head in ("wire", "tri", "supply0", "supply1"):
            position = 1
            if tokens[position] == "wire":
                position += 1
            width = None
            if tokens[position] == "[":
                width = (int(tokens[position + 1]), int(tokens[position + 3]))
                position += 5
            for name in tokens[position:]:
                if name == ",":
                    continue
                if width:
                    self.widths[name] = width
                if head in PORT_DIRECTIONS:
                    if width:
                        high, low = width
                        for k in range(min(high, low), max(high, low) + 1):
                            self.ports[f"{name}[{k}]"] = head
                    else:
                        self.ports[name] = head
            return
        if head == "assign":
            equals = tokens.index("=")
            left, _ = self.bits(tokens, 1)
            right, _ = self.bits(tokens, equals + 1)
            for a, b in zip(reversed(left), reversed(right)):
                if a is not None and b is not None:
                    self.join(a, b)
            return

        cell, name = tokens[0], tokens[1]
        if name == "#":
            raise CheckError(f"{self.path}: parameters on instance of {cell} are not read")
        pins = {}
        position = 3
        while position < len(tokens) - 1:
            if tokens[position] == ",":
                position += 1
                continue
            if tokens[position] != ".":
                raise CheckError(f"{self.path}: instance {plain_name(name)} is not connected by name")
            pin = tokens[position + 1]
            bits, position = self.bits(tokens, position + 3)
            position += 1
            if len(bits) == 1:
                pins[pin] = bits[0]
            else:
                for k, bit in enumerate(reversed(bits)):
                    pins[f"{pin}[{k}]"] = bit
        self.cells[plain_name(name)] = (cell, pins)

    def net_of(self, instance, pin):
        net = self.cells[instance][1].get(pin)
        return None if net is None else self.find(net)


def trace_chain(netlist, in_port, partitions):
    """Follow a chain from its input port through buffers, inverters, lockup
    latches, scan flops and partition chains to an output port."""
    units = []
    inversions = 0
    length = 0
    net = netlist.find(in_port)
    seen = set()
    out_ports = {netlist.find(port): port for port, direction in netlist.ports.items()
                 if direction == "output" and SCAN_OUT.match(port)}
    while True:
        if net in seen:
            raise CheckError(f"the chain closes a loop at {units[-1] if units else in_port}")
        seen.add(net)

        found = []
        frontier = [(net, 0)]
        visited = {net}
        while frontier:
            current, parity = frontier.pop()
            if current in out_ports:
                found.append(("port", out_ports[current], None, parity))
            for instance, pin in netlist.loads.get(current, []):
                cell = netlist.cells[instance][0]
                if pin == "A" and (BUFFER_CELLS.match(cell) or INVERTER_CELLS.match(cell)):
                    output = netlist.net_of(instance, "Y")
                    if output is not None and output not in visited:
                        visited.add(output)
                        frontier.append((output, parity + (1 if INVERTER_CELLS.match(cell) else 0)))
                elif pin == "SI" and SCAN_CELLS.match(cell):
                    found.append(("flop", instance, cell, parity))
                elif pin == "D" and LATCH_CELLS.match(cell):
                    found.append(("lockup", instance, cell, parity))
                elif cell in partitions and SCAN_IN.match(pin):
                    found.append(("partition", instance, pin, parity))

        if len(found) != 1:
            where = units[-1] if units else in_port
            if not found:
                raise CheckError(f"the chain ends after {where} without reaching a scan output")
            names = ", ".join(item[1] for item in found[:3])
            raise CheckError(f"{where} feeds {len(found)} chain inputs ({names})")
        kind, name, detail, parity = found[0]
        inversions += parity

        if kind == "port":
            return units, length, inversions % 2, name
        if kind == "flop":
            pins = netlist.cells[name][1]
            output = "QN" if "QN" in pins else "Q"
            inversions += 1 if output == "QN" else 0
            length += 1
            units.append(name)
            net = netlist.net_of(name, output)
        elif kind == "lockup":
            units.append(f"lockup {name}")
            net = netlist.net_of(name, "Q")
        else:
            index = int(SCAN_IN.match(detail).group(1))
            cell = netlist.cells[name][0]
            chain = partitions[cell].get(index)
            if chain is None:
                raise CheckError(f"{name}/{detail} has no traced partition chain")
            length += chain["length"]
            inversions += chain["inversion"]
            units.append(f"{name}/{detail}")
            net = netlist.net_of(name, f"scan_out[{index}]")
        if net is None:
            raise CheckError(f"{units[-1]} has an open scan output")


def read_report(path):
    chains = []
    for line in Path(path).read_text().splitlines():
        match = re.match(r"^chain (\S+) -> (\S+)$", line)
        if match:
            chains.append({"in": match.group(1), "out": match.group(2), "units": []})
        elif line.startswith("  ") and line.strip():
            if not chains:
                raise CheckError(f"{path}: a cell before the first chain")
            chains[-1]["units"].append(plain_name(line.strip()))
        elif line.strip():
            raise CheckError(f"{path}: line not understood: {line}")
    if not chains:
        raise CheckError(f"{path} lists no chain")
    return chains


def pick_netlist(folder):
    """The routed netlist when it is as new as the chain listing, else the
    netlist written after stitching. The clock tree stage reorders the chains
    and keeps the first stitch's listing apart, and that listing goes with the
    stitched netlist unless placement has stitched again since."""
    report = folder / "reports" / "scan_chains.txt"
    placed_report = folder / "reports" / "scan_chains_placed.txt"
    routed = folder / "final.v"
    placed = folder / "4_global_place.v"
    if not report.is_file():
        raise CheckError(f"{report} is missing")
    if routed.is_file() and routed.stat().st_mtime >= report.stat().st_mtime:
        return routed, report
    if not placed.is_file():
        raise CheckError(f"{placed} is missing")
    if placed_report.is_file() and placed_report.stat().st_mtime >= placed.stat().st_mtime:
        return placed, placed_report
    return placed, report


# Stimulus

def pattern(length, index):
    alternating = [(k + 1) % 2 for k in range(length + 2)]
    return [0] * (LEAD_ZEROS + index) + [1] + [0] * TRAIL_ZEROS + alternating + TAIL


def write_stimulus(path, streams, cycles):
    with open(path, "w") as stimulus:
        for cycle in range(cycles):
            word = "".join(str(stream[cycle]) if cycle < len(stream) else "0" for stream in reversed(streams))
            stimulus.write(word + "\n")


def kit_models(cell_dir, work, flavours):
    """The kit's behavioural models cover the regular flavour only. The other
    flavours get renamed copies, since each cell's function is the same."""
    originals = sorted(Path(cell_dir).glob("asap7sc7p5t_*_RVT_*.v"))
    if not originals:
        raise CheckError(f"no cell models in {cell_dir}")
    files = [str(path) for path in originals]
    for flavour in sorted(set(flavours) - {"R"}):
        for original in originals:
            copy = Path(work) / "cells" / original.name.replace("_RVT_", f"_{flavour}VT_")
            copy.parent.mkdir(parents=True, exist_ok=True)
            text = re.sub(r"\bprimitive\b.*?\bendprimitive\b", "", original.read_text(), flags=re.S)
            copy.write_text(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", text))
            files.append(str(copy))
    return files


def flavours_of(netlists):
    used = set()
    for netlist in netlists:
        for cell, _ in netlist.cells.values():
            match = re.search(r"_ASAP7_75t_(R|L|SL)$", cell)
            if match:
                used.add(match.group(1))
    return used


# Levels

class Level:
    def __init__(self, name, folder, bench_top, partition=None):
        self.name = name
        self.bench_top = bench_top
        self.partition = partition
        self.netlist_path, self.report_path = pick_netlist(Path(folder))
        self.report = read_report(self.report_path)
        self.netlist = Netlist(self.netlist_path, name)
        self.chains = []

    def trace(self):
        partitions = {}
        if self.partition:
            partitions[self.partition.name] = {chain["index"]: chain for chain in self.partition.chains}
        for chain in self.report:
            entry = {"in": chain["in"], "out": chain["out"], "problems": []}
            match = SCAN_IN.match(chain["in"])
            if not match:
                raise CheckError(f"{self.report_path}: {chain['in']} is not a scan input")
            entry["index"] = int(match.group(1))

            expected = 0
            for unit in chain["units"]:
                if unit.startswith("lockup "):
                    continue
                partition = re.match(r"^(\S+)/scan_in\[(\d+)\]$", unit)
                if partition:
                    instance, index = partition.group(1), int(partition.group(2))
                    if not self.partition:
                        raise CheckError(f"{self.report_path}: {unit} without a partition netlist")
                    cell = self.netlist.cells.get(instance, (None,))[0]
                    inner = partitions.get(cell, {}).get(index)
                    if inner is None:
                        raise CheckError(f"{self.report_path}: {unit} has no partition chain")
                    expected += inner["length"]
                else:
                    expected += 1
            entry["length"] = expected

            try:
                units, length, inversion, out_port = trace_chain(self.netlist, chain["in"], partitions)
                entry["inversion"] = inversion
                if out_port != chain["out"]:
                    entry["problems"].append(f"the netlist ends the chain at {out_port}")
                if units != chain["units"]:
                    position = next((k for k, (a, b) in enumerate(zip(units, chain["units"])) if a != b),
                                    min(len(units), len(chain["units"])))
                    report_unit = chain["units"][position] if position < len(chain["units"]) else "the end"
                    netlist_unit = units[position] if position < len(units) else "the end"
                    entry["problems"].append(f"the netlist differs from the report at unit {position + 1} "
                                             f"(report {report_unit}, netlist {netlist_unit})")
                if length != expected:
                    entry["problems"].append(f"the netlist chain holds {length} flops")
            except CheckError as error:
                # Without a trace every scan flop still inverts, since the kit's scan flops
                # have QN alone
                entry["inversion"] = expected % 2
                entry["problems"].append(f"trace: {error}")
            self.chains.append(entry)
        self.chains.sort(key=lambda entry: entry["index"])

    def netlists(self):
        if self.partition:
            return [str(self.partition.netlist_path), str(self.netlist_path)]
        return [str(self.netlist_path)]


def run_level(level, work, cell_models, models, bench, template):
    folder = work / level.name
    folder.mkdir(parents=True, exist_ok=True)
    streams = [pattern(chain["length"], chain["index"]) for chain in level.chains]
    cycles = max(chain["length"] + len(stream) for chain, stream in zip(level.chains, streams)) + 4
    width = max(chain["index"] for chain in level.chains) + 1
    if [chain["index"] for chain in level.chains] != list(range(width)):
        raise CheckError(f"{level.report_path}: chains are not numbered 0 to {width - 1}")
    write_stimulus(folder / "stimulus.txt", streams, cycles)
    file_list = folder / "files.f"
    # The cell models set a timescale of their own, so they come last
    file_list.write_text("\n".join([bench] + models + level.netlists() + cell_models) + "\n")
    responses = folder / "responses.txt"
    if responses.exists():
        responses.unlink()

    arguments = f"+stimulus={folder / 'stimulus.txt'} +responses={responses} +cycles={cycles}"
    command = template.format(files=shlex.quote(str(file_list)), top=level.bench_top, args=arguments)
    start = time.time()
    with open(folder / "sim.log", "w") as log:
        try:
            result = subprocess.run(command, shell=True, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=SIM_TIMEOUT_S)
            status = result.returncode
        except subprocess.TimeoutExpired:
            status = "time-out"
    level.seconds = time.time() - start

    lines = responses.read_text().split() if responses.exists() else []
    failure = None
    if status != 0:
        failure = f"the simulation failed ({status}), see {folder / 'sim.log'}"
    elif len(lines) != cycles:
        failure = f"{len(lines)} of {cycles} cycles simulated, see {folder / 'sim.log'}"
    for chain, stream in zip(level.chains, streams):
        chain["shift"] = failure or judge(chain, stream, [line[width - 1 - chain["index"]] for line in lines])


def judge(chain, stream, responses):
    """Scan_out after cycle n carries the bit shifted in at cycle n - length."""
    length = chain["length"]
    wrong = []
    for cycle in range(length, len(responses)):
        shifted = cycle - length
        bit = stream[shifted] if shifted < len(stream) else 0
        expected = str(bit ^ chain["inversion"])
        if responses[cycle] != expected:
            wrong.append((cycle, expected, responses[cycle]))
    if wrong:
        cycle, expected, seen = wrong[0]
        one = LEAD_ZEROS + chain["index"]
        zero = str(chain["inversion"])
        arrivals = [cycle - one for cycle in range(one + 1, len(responses))
                    if responses[cycle] not in (zero, "x") and responses[cycle - 1] in (zero, "x")]
        arrival = f", the single one came out after {arrivals[0]} cycles" if arrivals else ""
        return (f"{len(wrong)} wrong bits, the first at cycle {cycle} (expected {expected}, "
                f"saw {seen}){arrival}")
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--partition", nargs=2, metavar=("MODULE", "FOLDER"), required=True)
    parser.add_argument("--top", nargs=2, metavar=("MODULE", "FOLDER"))
    parser.add_argument("--cell-models", required=True, help="folder of the kit's behavioural cell models")
    parser.add_argument("--models", nargs="*", default=[], help="models of macros")
    parser.add_argument("--bench", default=str(Path(__file__).with_name("scan_shift.sv")))
    parser.add_argument("--work", required=True)
    parser.add_argument("--simulate", required=True,
                        help="simulator command with {files}, {top} and {args} in place")
    arguments = parser.parse_args()

    start = time.time()
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    passed = failed = 0
    try:
        for model in arguments.models + [arguments.bench]:
            if not Path(model).is_file():
                raise CheckError(f"{model} is missing")
        partition = Level(arguments.partition[0], arguments.partition[1], "scan_shift_partition")
        partition.trace()
        levels = [partition]
        if arguments.top:
            top = Level(arguments.top[0], arguments.top[1], "scan_shift_top", partition)
            top.trace()
            levels.append(top)
        cell_models = kit_models(arguments.cell_models, work, flavours_of([level.netlist for level in levels]))
        for level in levels:
            run_level(level, work, cell_models, arguments.models, arguments.bench, arguments.simulate)
    except (CheckError, OSError) as error:
        print(f"scan shift: {error}")
        print("0 passed, 1 failed")
        return 1

    for level in levels:
        print(f"{level.name}: {level.netlist_path}, {level.report_path}, simulated in {level.seconds:.0f} s")
        for chain in level.chains:
            polarity = "inverting" if chain["inversion"] else "non-inverting"
            problems = chain["problems"] + ([chain["shift"]] if chain["shift"] else [])
            verdict = "pass" if not problems else "FAIL: " + "; ".join(problems)
            print(f"  {chain['in']} -> {chain['out']}: {chain['length']} flops, {polarity}, {verdict}")
            passed += not problems
            failed += bool(problems)
    print(f"scan shift: {passed + failed} chains in {time.time() - start:.0f} s")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed or not passed else 0


if __name__ == "__main__":
    sys.exit(main())
