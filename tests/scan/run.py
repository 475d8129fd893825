#!/usr/bin/env python3
# Scan shift simulation of a tdmr_detector netlist. Usage: run.py NETLIST CHAIN_FILE BUILD_DIR

import fnmatch
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

CHAINS = 8
TOP = "tdmr_detector"
SYNC_FIRST_STAGE = "*/*sync*/stage1*"
LIBERTY_DIR = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lib/NLDM"
LIBERTY_GROUPS = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")
LIBERTY_VTS = ("LVT", "SLVT")
HERE = Path(__file__).resolve().parent
ICG_MODEL = HERE.parent / "four_state" / "icgx1_model.v"
ICG_SIZED_MODELS = HERE / "icg_sized_models.v"
MACRO_STUBS = HERE / "macro_stubs.v"
TESTBENCH = HERE / "scan_tb.sv"
GROUPS = ((0, 1, 2, 3), (4, 5, 6, 7))
TOOL_TIMEOUT = 900

TOKEN = re.compile(r"//[^\n]*|/\*.*?\*/|\\\S+|[A-Za-z_][\w$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S", re.S)
PORT_DECLARATION = re.compile(r"\b(input|output|inout)\b\s*(?:wire|reg|logic)?\s*(?:\[[^\]]*\]\s*)?([A-Za-z_]\w*)")


class SetupError(Exception):
    pass


# Netlist

class Netlist:
    def __init__(self):
        self.ports = {}
        self.instances = {}
        self.assigns = {}


def parse_netlist(path):
    text = path.read_text()
    tokens = [token for token in TOKEN.findall(text) if not token.startswith(("//", "/*"))]
    netlist = Netlist()
    position = 0

    def error(message):
        context = " ".join(tokens[max(0, position - 8):position + 8])
        raise SetupError(f"{path}: {message} near: {context}")

    def take(expected=None):
        nonlocal position
        if position >= len(tokens):
            error("unexpected end of file")
        token = tokens[position]
        if expected is not None and token != expected:
            error(f"expected '{expected}', found '{token}'")
        position += 1
        return token

    def peek():
        return tokens[position] if position < len(tokens) else ""

    def name(token):
        if token.startswith("\\"):
            return token[1:]
        if not re.fullmatch(r"[A-Za-z_][\w$]*", token):
            error(f"'{token}' is not a name")
        return token

    def reference():
        token = take()
        if token == "{":
            bits = [reference()]
            while peek() == ",":
                take(",")
                bits.append(reference())
            take("}")
            return [bit for group in bits for bit in group]
        if "'" in token:
            return [token]
        net = name(token)
        if peek() == "[":
            take("[")
            index = take()
            if not index.isdigit():
                error("only bit selects are read")
            take("]")
            net = f"{net}[{index}]"
        return [net]

    take("module")
    if name(take()) != TOP:
        error(f"the first module is not {TOP}")
    take("(")
    while peek() != ")":
        take()
    take(")")
    take(";")

    while True:
        keyword = take()
        if keyword == "endmodule":
            break
        if keyword in ("input", "output", "inout", "wire"):
            width = 1
            if peek() == "[":
                take("[")
                high = take()
                take(":")
                low = take()
                take("]")
                width = abs(int(high) - int(low)) + 1
            while True:
                net = name(take())
                if keyword != "wire":
                    netlist.ports[net] = (keyword, width)
                if peek() != ",":
                    break
                take(",")
            take(";")
        elif keyword == "assign":
            left = reference()
            take("=")
            right = reference()
            take(";")
            if len(left) != len(right):
                error("assign widths differ")
            for target, source in zip(left, right):
                netlist.assigns[target] = source
        else:
            cell = name(keyword)
            instance = name(take())
            take("(")
            pins = {}
            while peek() != ")":
                take(".")
                pin = name(take())
                take("(")
                pins[pin] = reference() if peek() != ")" else []
                take(")")
                if peek() == ",":
                    take(",")
            take(")")
            take(";")
            if instance in netlist.instances:
                error(f"instance {instance} appears twice")
            netlist.instances[instance] = (cell, pins)
    if position != len(tokens):
        error("text after endmodule (only a flat netlist is read)")
    return netlist


def parse_chain_file(path):
    chains = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        if not fields:
            continue
        if not fields[0].isdigit() or len(fields) < 2:
            raise SetupError(f"{path}:{number}: not a chain line")
        chain = int(fields[0])
        if chain in chains:
            raise SetupError(f"{path}:{number}: chain {chain} listed twice")
        chains[chain] = [re.sub(r"\\(.)", r"\1", field) for field in fields[1:]]
    return chains


# Cell models

class Tools:
    def __init__(self):
        self.running = []

    def start(self, command, log):
        if shutil.which(command[0]) is None:
            raise SetupError(f"{command[0]} is not installed")
        with open(log, "w") as output:
            process = subprocess.Popen(command, stdout=output, stderr=subprocess.STDOUT)
        self.running.append(process)
        return command[0], log, process

    def finish(self, started):
        name, log, process = started
        try:
            code = process.wait(timeout=TOOL_TIMEOUT)
        except subprocess.TimeoutExpired:
            raise SetupError(f"{name} ran past {TOOL_TIMEOUT} s, see {log}")
        self.running.remove(process)
        if code != 0:
            raise SetupError(f"{name} failed with exit code {code}, see {log}")

    def run(self, command, log):
        self.finish(self.start(command, log))

    def stop(self):
        for process in self.running:
            process.kill()
            process.wait()
        self.running = []


def module_ports(text):
    modules = {}
    for match in re.finditer(r"^\s*module\s+(\w+)\s*(.*?)^\s*endmodule", text, re.S | re.M):
        directions = {}
        for direction, port in PORT_DECLARATION.findall(match.group(2)):
            directions[port] = direction
        modules[match.group(1)] = {
            "ports": directions,
            "sequential": "always" in match.group(2),
        }
    return modules


def start_models(tools, used, build):
    libraries = []
    for group in LIBERTY_GROUPS:
        for vt in LIBERTY_VTS:
            found = sorted(LIBERTY_DIR.glob(f"asap7sc7p5t_{group}_{vt}_TT_nldm_*.lib*"))
            if len(found) != 1:
                raise SetupError(f"expected one {group} {vt} TT Liberty file in {LIBERTY_DIR}, found {len(found)}")
            libraries.append(found[0])

    # Only the cell types in use are kept, and ABC folds each into a few
    # gates: Icarus then runs about twice as fast as on the literal models.
    script = [f"read_liberty -ignore_miss_func {library}" for library in libraries]
    script += [
        f"select {' '.join(sorted(used))}",
        "proc",
        "opt_clean -purge",
        "abc -g AND,NAND,OR,NOR,XOR,XNOR,ANDNOT,ORNOT,MUX",
        "opt_clean -purge",
        f"write_verilog -noattr -selected {build / 'cells.v'}",
    ]
    (build / "cells.ys").write_text("\n".join(script) + "\n")
    return tools.start(["yosys", "-q", "-s", str(build / "cells.ys")], build / "yosys.log")


def load_models(netlist, build):
    models = {}
    for source in (build / "cells.v", ICG_MODEL, ICG_SIZED_MODELS, MACRO_STUBS):
        if not source.exists():
            raise SetupError(f"no {source}")
        for module, model in module_ports(source.read_text()).items():
            models[module] = model

    instances_by_cell = {}
    for cell, pins in netlist.instances.values():
        instances_by_cell.setdefault(cell, []).append(pins)
    physical = {cell: len(pin_lists) for cell, pin_lists in instances_by_cell.items()
                if cell not in models and not any(pin_lists)}
    missing = sorted(cell for cell in instances_by_cell if cell not in models and cell not in physical)
    wrong_pins = sorted({f"{cell}.{pin}" for cell, pin_lists in instances_by_cell.items() if cell in models
                         for pins in pin_lists for pin in pins if pin not in models[cell]["ports"]})
    stubs = "".join(f"module {cell} ();\nendmodule\n" for cell in sorted(physical))
    (build / "physical_cells.v").write_text(stubs)
    return models, physical, missing, wrong_pins


# Pattern

def chain_pattern(chain, cycles):
    # Runs of 1 to 64 cycles drawn from a PRBS-23 seeded per chain, and a
    # 0011 run at the head of every 256-cycle block. The long runs keep the
    # toggle rate near 6%, because the datapath behind the flops toggles with
    # them and sets the simulation time.
    state = 0x5A5A5 + 7919 * (chain + 1)
    bits = []
    level = 0
    remaining = 0
    for cycle in range(cycles):
        if remaining == 0:
            for _ in range(5):
                state = ((state << 1) | (((state >> 22) ^ (state >> 17)) & 1)) & 0x7FFFFF
            level ^= 1
            remaining = 1 + (state & 63)
        remaining -= 1
        if cycle % 256 < 16:
            bits.append(1 if cycle % 4 >= 2 else 0)
        else:
            bits.append(level)
    return bits


def find_delays(applied, observed, longest):
    # Every delay d at which scan_out repeats scan_in, inverted or not, over
    # all cycles from d on.
    cycles = len(applied)
    applied_word = sum(bit << cycle for cycle, bit in enumerate(applied))
    known = sum(1 << cycle for cycle, bit in enumerate(observed) if bit is not None)
    observed_word = sum(1 << cycle for cycle, bit in enumerate(observed) if bit == 1)
    matches = []
    for delay in range(0, longest + 1):
        span = cycles - delay
        mask = (1 << span) - 1
        if (known >> delay) & mask != mask:
            continue
        difference = ((observed_word >> delay) ^ applied_word) & mask
        if difference == 0:
            matches.append((delay, 0, span))
        elif difference == mask:
            matches.append((delay, 1, span))
    return matches


# Structure

class Structure:
    def __init__(self, netlist, models):
        self.netlist = netlist
        self.models = models
        self.drivers = {}
        for instance, (cell, pins) in netlist.instances.items():
            ports = models.get(cell, {}).get("ports", {})
            for pin, nets in pins.items():
                if ports.get(pin) == "output" and len(nets) == 1:
                    self.drivers[nets[0]] = (instance, pin)

    def is_pass_cell(self, cell):
        model = self.models.get(cell)
        if model is None or model["sequential"]:
            return False
        directions = list(model["ports"].values())
        return directions.count("input") == 1 and directions.count("output") == 1

    def pin_net(self, instance, pin):
        nets = self.netlist.instances[instance][1].get(pin, [])
        if len(nets) != 1:
            raise SetupError(f"{instance} has no single net on {pin}")
        return nets[0]

    def step_back(self, net):
        # Driver of a net through assigns, buffers and inverters: the input
        # port bit, or the first other instance.
        for _ in range(len(self.netlist.instances) + 1):
            net = self.netlist.assigns.get(net, net)
            base = net.split("[")[0]
            if self.netlist.ports.get(base, ("",))[0] == "input":
                return net, None
            if net not in self.drivers:
                raise SetupError(f"net {net} has no driver")
            instance, _ = self.drivers[net]
            cell = self.netlist.instances[instance][0]
            if not self.is_pass_cell(cell):
                return net, instance
            inputs = [pin for pin, direction in self.models[cell]["ports"].items() if direction == "input"]
            net = self.pin_net(instance, inputs[0])
        raise SetupError(f"loop of buffers behind {net}")

    def chain_path(self, chain):
        path = []
        seen = set()
        net = f"scan_out[{chain}]"
        while True:
            net, instance = self.step_back(net)
            if instance is None:
                return net, path[::-1]
            if instance in seen:
                raise SetupError(f"chain {chain} loops at {instance}")
            seen.add(instance)
            path.append(instance)
            cell = self.netlist.instances[instance][0]
            if cell.startswith("SDF"):
                net = self.pin_net(instance, "SI")
            elif cell.startswith(("DLL", "DHL")):
                net = self.pin_net(instance, "D")
            else:
                raise SetupError(f"{instance} ({cell}) drives the chain")


# Check

class Report:
    def __init__(self):
        self.failures = 0

    def line(self, passed, subject, text):
        print(f"{'PASS' if passed else 'FAIL'} {subject}: {text}", flush=True)
        if not passed:
            self.failures += 1


def main():
    if len(sys.argv) != 4:
        print("usage: run.py NETLIST CHAIN_FILE BUILD_DIR", file=sys.stderr)
        return 2
    netlist_path, chain_path, build = (Path(argument) for argument in sys.argv[1:])
    build.mkdir(parents=True, exist_ok=True)
    report = Report()
    tools = Tools()
    started = time.monotonic()

    # Models are built from a quick scan of the cell types while the
    # netlist is parsed in full.
    try:
        used = set(re.findall(r"^\s*([A-Za-z_]\w*)\s+(?:\\\S+|[A-Za-z_][\w$]*)\s*\(",
                              netlist_path.read_text(), re.M))
        yosys = start_models(tools, used, build)
        netlist = parse_netlist(netlist_path)
        chains = parse_chain_file(chain_path)
        tools.finish(yosys)
        cells = {cell for cell, _ in netlist.instances.values()}
        if not cells <= used:
            tools.finish(start_models(tools, cells, build))
        models, physical, missing, wrong_pins = load_models(netlist, build)
    except (SetupError, OSError, ValueError) as problem:
        tools.stop()
        report.line(False, "setup", str(problem))
        print("SCAN FAIL")
        return 1

    # Models
    latches = sorted(cell for cell in cells if cell.startswith(("DLL", "DHL")))
    icgs = sorted(cell for cell in cells if cell.startswith("ICG"))
    text = f"{len(cells)} cell types, {len(cells) - len(physical)} modelled"
    text += f" (latch {', '.join(latches) or 'none'}, clock gate {', '.join(icgs) or 'none'} from {ICG_MODEL.name} and {ICG_SIZED_MODELS.name})"
    if physical:
        text += "; without pins: " + ", ".join(f"{cell} x{count}" for cell, count in sorted(physical.items()))
    if missing:
        text += "; no model: " + ", ".join(missing)
    if wrong_pins:
        text += "; pins missing from the model: " + ", ".join(wrong_pins[:10])
    report.line(not missing and not wrong_pins and bool(latches), "models", text)
    if missing or wrong_pins:
        print("SCAN FAIL")
        return 1

    scan_flops = sorted(name for name, (cell, _) in netlist.instances.items() if cell.startswith("SDF"))
    latch_names = {name for name, (cell, _) in netlist.instances.items() if cell.startswith(("DLL", "DHL"))}
    file_lengths = {chain: sum(1 for name in names if name not in latch_names) for chain, names in chains.items()}
    longest = max(list(file_lengths.values()) + [-(-len(scan_flops) // CHAINS)]) + 32
    cycles = 2 * longest

    # Simulation in two runs
    # Each run shifts the pattern through half of the chains and holds the
    # other half at 0. The two run side by side, and each takes about half
    # the time of a run that shifts all eight.
    patterns = [chain_pattern(chain, cycles) for chain in range(CHAINS)]
    simulation = build / "scan_sim.vvp"
    runs = []
    try:
        modelled = time.monotonic()
        tools.run(["iverilog", "-g2012", "-o", str(simulation), "-s", "scan_tb",
                   str(build / "cells.v"), str(build / "physical_cells.v"), str(ICG_MODEL), str(ICG_SIZED_MODELS), str(MACRO_STUBS),
                   str(TESTBENCH), str(netlist_path)], build / "iverilog.log")
        simulated = time.monotonic()
        for group in GROUPS:
            label = "".join(str(chain) for chain in group)
            pattern_path = build / f"pattern_{label}.hex"
            trace_path = build / f"trace_{label}.txt"
            with open(pattern_path, "w") as output:
                for cycle in range(cycles):
                    output.write(f"{sum(patterns[chain][cycle] << chain for chain in group):02x}\n")
            if trace_path.exists():
                trace_path.unlink()
            runs.append((group, trace_path, tools.start(
                ["vvp", "-n", str(simulation), f"+pattern={pattern_path}", f"+cycles={cycles}",
                 f"+trace={trace_path}"], build / f"vvp_{label}.log")))
        observed = {}
        for group, trace_path, process in runs:
            tools.finish(process)
            lines = trace_path.read_text().split()
            if len(lines) != cycles or any(not re.fullmatch(r"[01xXzZ]{8}", line) for line in lines):
                raise SetupError(f"{trace_path} does not hold {cycles} lines of 8 bits")
            for chain in group:
                observed[chain] = [int(line[CHAINS - 1 - chain]) if line[CHAINS - 1 - chain] in "01" else None
                                   for line in lines]
    except (SetupError, OSError) as problem:
        tools.stop()
        report.line(False, "simulation", str(problem))
        print("SCAN FAIL")
        return 1
    print(f"netlist and models {modelled - started:.0f} s, Icarus build {simulated - modelled:.0f} s, "
          f"{len(GROUPS)} runs of {cycles} shift cycles {time.monotonic() - simulated:.0f} s")

    structure = Structure(netlist, models)
    lengths = {}
    for chain in range(CHAINS):
        matches = find_delays(patterns[chain], observed[chain], cycles // 2)
        subject = f"chain {chain} shift"
        if len(matches) == 1 and matches[0][1] == matches[0][0] % 2:
            delay, _, span = matches[0]
            lengths[chain] = delay
            report.line(True, subject, f"scan_out[{chain}] is scan_in[{chain}] {delay} cycles later, "
                        f"inverted {delay} times ({span} cycles compared)")
        elif len(matches) == 1:
            delay, _, span = matches[0]
            lengths[chain] = delay
            report.line(False, subject, f"scan_out[{chain}] is scan_in[{chain}] {delay} cycles later, "
                        f"but inverted an {'odd' if delay % 2 == 0 else 'even'} number of times over {delay} flops")
        elif matches:
            report.line(False, subject, f"several delays fit: {[match[0] for match in matches]}")
        else:
            report.line(False, subject, f"scan_out[{chain}] does not repeat scan_in[{chain}] at any delay "
                        f"up to {cycles // 2} cycles")

        if chain in lengths:
            report.line(lengths[chain] == file_lengths.get(chain), f"chain {chain} length",
                        f"{lengths[chain]} flops in simulation, {file_lengths.get(chain, 'none')} in the chain file")
        else:
            report.line(False, f"chain {chain} length", "no length from simulation")

        names = chains.get(chain, [])
        try:
            start, path = structure.chain_path(chain)
            if start == f"scan_in[{chain}]" and path == names:
                report.line(True, f"chain {chain} order", f"the netlist runs from {start} through the "
                            f"{len(path)} cells of the chain file")
            else:
                first = next((index for index, pair in enumerate(zip(path, names)) if pair[0] != pair[1]),
                             min(len(path), len(names)))
                found = path[first] if first < len(path) else "scan_out"
                listed = names[first] if first < len(names) else "scan_out"
                report.line(False, f"chain {chain} order", f"the netlist runs from {start} through {len(path)} "
                            f"cells, the chain file lists {len(names)}; stage {first + 1} is {found} "
                            f"in the netlist, {listed} in the file")
        except SetupError as problem:
            report.line(False, f"chain {chain} order", str(problem))

        last = names[-1] if names else "nothing"
        problems = []
        if fnmatch.fnmatchcase(last, SYNC_FIRST_STAGE):
            problems.append("it is a synchroniser first stage")
        if last not in netlist.instances or not netlist.instances[last][0].startswith("SDF"):
            problems.append("it is not a scan flop of the netlist")
        try:
            net, driver = structure.step_back(f"scan_out[{chain}]")
            if driver != last:
                problems.append(f"the netlist drives scan_out[{chain}] from {driver or net}")
        except SetupError as problem:
            problems.append(str(problem))
        report.line(not problems, f"chain {chain} end", f"scan_out[{chain}] comes from {last}"
                    + (", but " + "; ".join(problems) if problems else ", not a synchroniser first stage"))

    # Chains together
    widths = (netlist.ports.get("scan_in", ("", 0))[1], netlist.ports.get("scan_out", ("", 0))[1])
    report.line(sorted(chains) == list(range(CHAINS)) and widths == (CHAINS, CHAINS), "chains count",
                f"{len(chains)} chains in the chain file, scan_in and scan_out {widths[0]} and {widths[1]} bits wide")
    if lengths:
        spread = max(lengths.values()) - min(lengths.values())
        report.line(spread <= 1 and len(lengths) == CHAINS, "chains balance",
                    f"{min(lengths.values())} to {max(lengths.values())} flops in {len(lengths)} chains")
    else:
        report.line(False, "chains balance", "no chain length from simulation")
    total = sum(lengths.values())
    report.line(total == len(scan_flops) and len(lengths) == CHAINS, "chains total",
                f"{total} flops shifted in {len(lengths)} chains, {len(scan_flops)} scan flops in the netlist")

    print(f"{report.failures} of the checks failed, {time.monotonic() - started:.0f} s in all")
    print("SCAN FAIL" if report.failures else "SCAN PASS")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
