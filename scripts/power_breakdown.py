#!/usr/bin/env python3
"""Power breakdown from a signoff run."""

import argparse
import collections
import json
import os
import re
import subprocess
import sys
import tempfile
import types

DOMAINS = ["core_clk", "line_clk", "lan_clk", "apb_clk"]
NO_CLOCK = "no clock"
HELPER = os.path.join(os.path.dirname(os.path.abspath(__file__)), "clock_network.tcl")
REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

ROWS = [
    "Trunk and tap buffers",
    "Buffers between roots or taps and leaves",
    "Leaf buffers",
    "Split buffers",
    "Clock inverters",
    "Clock gates",
    "Balancing cells",
    "Dummy loads, inverters",
    "Dummy loads, buffers",
    "Clock pins of the leaf nets",
    "Clock wire of the leaf nets",
    "Flip-flops clocked every cycle",
    "Flip-flops behind a clock gate",
    "Flip-flops without a clock (spares)",
    "Logic",
    "SRAM macros",
    "Leakage",
]
CLOCK_ROWS = ROWS[:11]

# Cells on the path from D back to Q that make a hold term
# A counter bit (through an xor) and a sticky bit (Q or set) feed Q back
# too, but they have no enable, so those paths do not count.
HOLD_CELLS = re.compile(r"^sg13g2_(mux2|and|nand|nor|or|a2|a3|o2|o3)")
ARITHMETIC_CELLS = re.compile(r"^sg13g2_x(n)?or")
PLAIN_OR_CELLS = re.compile(r"^sg13g2_or[234]_")
# Yosys names an inferred enable register $_DFFE_, $_SDFFE_, $_SDFFCE_ and so on
ENABLE_NAME = re.compile(r"\$_(S?DFF|DFFSR|ALDFF)C?E_")


def fail(message):
    print(f"power_breakdown: FAIL, {message}", file=sys.stderr)
    sys.exit(1)


def progress(message):
    print(f"power_breakdown: {message}", file=sys.stderr, flush=True)


def need(path):
    if not os.path.isfile(path):
        fail(f"no {path}")
    return path


def number(text, where):
    try:
        return float(text)
    except ValueError:
        fail(f"{where}: '{text}' is not a number")


def tcl_plain(text):
    return re.sub(r"\\(.)", r"\1", text)


# Read signoff's power table
def read_instances(path):
    expected = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
    instances = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != expected:
            fail(f"{path}:1: the header is not {' '.join(expected)}")
        for line_number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6 or not line.endswith("\n"):
                fail(f"{path}:{line_number}: cannot read the line '{line.strip()[:80]}'")
            where = f"{path}:{line_number}"
            internal, switching, leakage, total = (number(field, where) for field in fields[2:])
            if abs(internal + switching + leakage - total) > 1e-6 * abs(total) + 1e-15:
                fail(f"{where}: the total is not the sum of its parts")
            if fields[0] in instances:
                fail(f"{where}: {fields[0]} is listed twice")
            instances[fields[0]] = (fields[1], internal, switching, leakage, total)
    if not instances:
        fail(f"{path} lists no instance")
    return instances


# Read signoff's classes and clocks
def read_groups(path):
    groups = {}
    clocks = {}
    finished = False
    with open(path) as handle:
        for line_number, line in enumerate(handle, 1):
            fields = line.split()
            if finished:
                fail(f"{path}:{line_number}: a line after SCRIPT FINISHED")
            if len(fields) == 3 and fields[0] == "GROUP" and fields[1] in ("clock", "sequential"):
                groups.setdefault(fields[1], set()).add(fields[2])
            elif len(fields) == 4 and fields[0] == "CLOCK":
                clocks[fields[1]] = number(fields[2], f"{path}:{line_number}")
            elif fields == ["SCRIPT", "FINISHED"]:
                finished = True
            else:
                fail(f"{path}:{line_number}: cannot read the line '{line.strip()[:80]}'")
    if not finished:
        fail(f"{path} does not end with SCRIPT FINISHED")
    if sorted(clocks) != sorted(DOMAINS):
        fail(f"{path} names the clocks {sorted(clocks)}, not {DOMAINS}")
    return groups


# Read the workload's toggle densities
# The file ends with the loop that applies them, which is read as a block.
def read_activity(path):
    pattern = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
    activity = {}
    depth = None
    with open(path) as handle:
        for line_number, line in enumerate(handle, 1):
            text = line.rstrip("\n")
            if depth is not None:
                if depth == 0:
                    fail(f"{path}:{line_number}: a line after the closing loop")
                depth += text.count("{") - text.count("}")
                continue
            if text.startswith("foreach "):
                depth = text.count("{") - text.count("}")
                continue
            match = pattern.match(text)
            if not match:
                fail(f"{path}:{line_number}: cannot read the line '{text[:80]}'")
            name = tcl_plain(match.group(1))
            where = f"{path}:{line_number}"
            activity[name] = number(match.group(2), where)
    if depth != 0:
        fail(f"{path} does not end with its closing loop")
    return activity


# Find the views that sign-off's power step read
def read_power_script(path, folder):
    text = open(path).read()
    here = re.search(r'^set ::so::here "([^"]+)"$', text, re.M)
    libraries = re.search(r"^set ::so::libs \[list ((?:\"[^\"]+\" ?)+)\]$", text, re.M)
    spef = re.search(r'^set ::so::spef "([^"]+)"$', text, re.M)
    if not (here and libraries and spef):
        fail(f"{path} does not name its folder, Liberty files and parasitics")
    original = os.path.dirname(here.group(1))

    def moved(file):
        if file.startswith(original + "/"):
            file = os.path.join(folder, file[len(original) + 1:])
        return need(file)

    files = [moved(file) for file in re.findall(r'"([^"]+)"', libraries.group(1))]
    corner = os.path.splitext(os.path.basename(spef.group(1)))[0]
    return files, moved(spef.group(1)), corner


def read_report(path):
    report = json.load(open(path))
    figures = report.get("figures", {})
    names = ["power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw",
             "macro_power_mw", "leakage_power_mw", "workload_ns"]
    missing = [name for name in names if name not in figures]
    if missing:
        fail(f"{path} lacks the figures {missing}")
    return report.get("name", "?"), figures


# Dump the netlist and the net loads from the database
def run_helper(odb, spef, libraries, dump):
    for file in libraries + [odb, spef]:
        if re.search(r"\s", file):
            fail(f"cannot pass the path '{file}' to the helper")
    environment = dict(os.environ, ORIOLE_ODB=odb, ORIOLE_SPEF=spef, ORIOLE_LIBERTY=" ".join(libraries),
                       ORIOLE_DUMP=dump)
    command = ["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", HELPER]
    progress(f"running {' '.join(command)}")
    try:
        result = subprocess.run(command, env=environment, capture_output=True, text=True, timeout=3600)
    except FileNotFoundError:
        fail("openroad is not on PATH")
    except subprocess.TimeoutExpired:
        fail("the helper ran past an hour")
    output = result.stdout + result.stderr
    errors = [line for line in output.splitlines() if re.match(r"^(Error|\[ERROR|clock_network: FAIL)", line)]
    if result.returncode != 0 or errors or "clock_network: done" not in output:
        print(output[-2000:], file=sys.stderr)
        fail(f"the helper stopped with status {result.returncode}")


def read_netlist(path, odb):
    masters = {}
    master_pins = {}
    cells = {}
    pins = collections.defaultdict(dict)
    ports = {}
    nets = {}
    counts = None
    with open(path) as handle:
        for line_number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            tag = fields[0]
            where = f"{path}:{line_number}"
            if tag == "database" and len(fields) == 4:
                size, mtime = int(fields[2]), int(fields[3])
                if (os.path.realpath(fields[1]) != os.path.realpath(odb) or size != os.path.getsize(odb)
                        or mtime != int(os.path.getmtime(odb))):
                    fail(f"{path} was written from {fields[1]}, not from {odb} as it is now")
            elif tag == "master" and len(fields) == 4:
                masters[fields[1]] = fields[2]
            elif tag == "mpin" and len(fields) == 5:
                master_pins[(fields[1], fields[2])] = (fields[3], number(fields[4], where))
            elif tag == "cell" and len(fields) == 5:
                cells[fields[1]] = (fields[2], number(fields[3], where), number(fields[4], where))
            elif tag == "pin" and len(fields) == 4:
                pins[fields[1]][fields[2]] = None if fields[3] == "-" else fields[3]
            elif tag == "port" and len(fields) == 4:
                ports[fields[1]] = (fields[2], fields[3])
            elif tag == "net" and len(fields) == 5:
                nets[fields[1]] = tuple(number(field, where) for field in fields[2:])
            elif tag == "end" and len(fields) == 4:
                counts = [int(field) for field in fields[1:]]
            else:
                fail(f"{where}: cannot read the line '{line.strip()[:80]}'")
    if counts is None:
        fail(f"{path} has no end line, so the helper did not finish it")
    if counts != [len(cells), sum(len(value) for value in pins.values()), len(nets)]:
        fail(f"{path} holds other counts than its end line states")
    return masters, master_pins, cells, pins, ports, nets


# Give each top-level wire the unit that drives it, from the RTL
# Yosys names a register after the top-level wire that it drives, so those
# registers carry no unit prefix.
def read_wire_units(rtl):
    directions = {}
    for file in sorted(os.listdir(rtl)):
        if not file.endswith(".sv"):
            continue
        text = open(os.path.join(rtl, file)).read()
        for module, body in re.findall(r"\bmodule\s+(\w+)\s*(?:#\s*\(.*?\)\s*)?\((.*?)\);", text, re.S):
            for direction, ranges, port in re.findall(r"\b(input|output)\s+(?:logic|wire)?\s*((?:\[[^\]]*\]\s*)*)(\w+)",
                                                      body):
                width = 1
                for high, low in re.findall(r"\[(\d+):(\d+)\]", ranges):
                    width *= int(high) - int(low) + 1
                directions[(module, port)] = (direction, width)
    top = os.path.join(rtl, "oriole_qm.sv")
    text = open(need(top)).read()
    wire_units = {}
    bank_inputs = {}
    instance = re.compile(r"\b(qm_\w+)\s*(?:#\s*\(.*?\)\s*)?(u_\w+)\s*\((.*?)\);", re.S)
    for match in instance.finditer(text):
        module, name, body = match.groups()
        block = None
        for begin in re.finditer(r"\bbegin\s*:\s*(g_\w+)", text[:match.start()]):
            block = begin
        array = None
        if block and not re.search(r"\bend\b", text[block.end():match.start()]):
            array = block.group(1)
        for port, expression in re.findall(r"\.(\w+)\s*\(\s*([^,]*?)\s*\)\s*(?:,|$)", body + ",", re.M):
            wire = re.match(r"(\w+)", expression)
            if not wire or (module, port) not in directions:
                continue
            direction, width = directions[(module, port)]
            if direction == "output":
                wire_units[wire.group(1)] = (array, width) if array else (name, None)
            elif array:
                bank_inputs[(array, name, port)] = wire.group(1)
    if not wire_units:
        fail(f"found no unit outputs in {top}")
    return wire_units, bank_inputs


def prefix_unit(name):
    match = re.match(r"^((?:u|g)_[^.]*)\.", name)
    return match.group(1) if match else None


def register_unit(name, wire_units, bank_inputs):
    match = re.match(r"^(g_\w+)\[\d+\]\.(u_\w+)\.(\w+)[\[$]", name)
    if match and tuple(match.groups()) in bank_inputs:
        wire = bank_inputs[tuple(match.groups())]
        if wire in wire_units and wire_units[wire][1] is None:
            return wire_units[wire][0]
    unit = prefix_unit(name)
    if unit:
        return unit
    if re.match(r"^spare_\d+_", name):
        return "spare cells"
    match = re.match(r"^(\w+?)(?:\[(\d+)\])?\$", name)
    if match and match.group(1) in wire_units:
        unit, width = wire_units[match.group(1)]
        if width is None:
            return unit
        return f"{unit}[{int(match.group(2) or 0) // width}]"
    return None


def megahertz(density):
    return density / 2e6


def milliwatts(watts):
    return f"{watts * 1e3 + 0.0:.3f}".replace("-0.000", "0.000")


def table(title, header, rows, widths=None):
    lines = [f".. list-table:: {title}", "   :header-rows: 1"]
    if widths:
        lines.append(f"   :widths: {' '.join(str(width) for width in widths)}")
    lines.append("")
    for row in [header] + rows:
        for index, cell in enumerate(row):
            lines.append(f"   {'*' if index == 0 else ' '} - {cell}")
    return "\n".join(lines) + "\n"


def section(title, text=""):
    return f"{title}\n{'-' * len(title)}\n\n{text}"


def breakdown(folder, netlist, rtl, top):
    # Read sign-off's output
    if not os.path.isdir(folder):
        fail(f"no folder {folder}")
    name, figures = read_report(need(os.path.join(folder, "report.json")))
    progress(f"reading {folder}/power")
    instances = read_instances(need(os.path.join(folder, "power", "instances.tsv")))
    groups = read_groups(need(os.path.join(folder, "power", "clocks.log")))
    libraries, spef, corner = read_power_script(need(os.path.join(folder, "power", "power.tcl")), folder)
    progress(f"reading {folder}/activity/activity.tcl")
    activity = read_activity(need(os.path.join(folder, "activity", "activity.tcl")))
    odb = need(os.path.join(folder, "layout", "final.odb"))
    if not os.path.isdir(rtl):
        fail(f"no RTL folder {rtl}")
    wire_units, bank_inputs = read_wire_units(rtl)

    # Dump the database unless a dump of it is at hand
    with tempfile.TemporaryDirectory() as scratch:
        dump = netlist or os.path.join(scratch, "netlist.tsv")
        if not os.path.isfile(dump):
            run_helper(odb, spef, libraries, dump)
        progress(f"reading {dump}")
        masters, master_pins, cells, pins, ports, nets = read_netlist(dump, odb)

    # Hold the database and the power table to each other
    missing = sorted(set(cells) - set(instances))
    extra = sorted(set(instances) - set(cells))
    if missing:
        fail(f"instances.tsv misses {len(missing)} cells of the database, such as {' '.join(missing[:3])}")
    if extra:
        fail(f"instances.tsv lists {len(extra)} cells that the database lacks, such as {' '.join(extra[:3])}")
    for cell, (master, *_rest) in cells.items():
        if instances[cell][0] != master:
            fail(f"{cell} is {master} in the database and {instances[cell][0]} in instances.tsv")

    # Index drivers and loads
    def direction(cell, pin):
        key = (cells[cell][0], pin)
        if key not in master_pins:
            fail(f"the dump has no pin {pin} of {cells[cell][0]}")
        return master_pins[key][0]

    driver = {}
    loads = collections.defaultdict(list)
    for cell, connections in pins.items():
        for pin, net in connections.items():
            if net is None:
                continue
            if direction(cell, pin) == "OUTPUT":
                driver[net] = (cell, pin)
            else:
                loads[net].append((cell, pin))
    for port, (port_direction, net) in ports.items():
        if port_direction == "INPUT":
            driver[net] = (port, None)

    outputs = collections.defaultdict(list)
    names = collections.defaultdict(set)
    for (master, pin), (pin_direction, _) in master_pins.items():
        names[master].add(pin)
        if pin_direction == "OUTPUT":
            outputs[master].append(pin)
    kinds = {}
    for master, master_type in masters.items():
        if master_type == "BLOCK":
            kinds[master] = "macro"
        elif {"CLK", "Q"} <= names[master]:
            kinds[master] = "flop"
        elif "GCLK" in names[master]:
            kinds[master] = "gate"
        elif len(names[master]) == 2 and len(outputs[master]) == 1 and re.search(r"_(buf|inv|dlygate)", master):
            kinds[master] = "single"
        else:
            kinds[master] = "logic"

    def kind(cell):
        return kinds[cells[cell][0]]

    def output_pin(cell):
        found = outputs[cells[cell][0]]
        return found[0] if len(found) == 1 else None

    def output_net(cell):
        pin = output_pin(cell)
        return pins[cell].get(pin) if pin else None

    def pin_capacitance(cell, pin):
        return master_pins[(cells[cell][0], pin)][1]

    # Walk each clock from its port
    progress("walking the clock networks")
    domain_of = {}
    flop_clock = {}
    macro_clock = {}
    children = collections.defaultdict(list)
    parent = {}
    other_loads = collections.Counter()
    for clock in DOMAINS:
        if clock not in ports:
            fail(f"the database has no clock port {clock}")
        queue = [(ports[clock][1], None)]
        while queue:
            net, source = queue.pop(0)
            for cell, pin in loads[net]:
                cell_kind = kind(cell)
                if cell_kind == "macro":
                    macro_clock.setdefault(cell, set()).add(clock)
                    if source:
                        children[source].append(cell)
                    continue
                if (cell_kind == "flop" and pin == "CLK") or (cell_kind in ("gate", "single") and pin in ("CLK", "A")):
                    if cell in domain_of and domain_of[cell] != clock:
                        fail(f"{cell} is on the clock networks of {domain_of[cell]} and {clock}")
                    domain_of[cell] = clock
                    parent[cell] = source
                    if source:
                        children[source].append(cell)
                    if cell_kind == "flop":
                        flop_clock[cell] = net
                        continue
                    below = output_net(cell)
                    if below:
                        queue.append((below, cell))
                    continue
                other_loads[(clock, cells[cell][0])] += 1
    clock_cells = {cell for cell in domain_of if kind(cell) != "flop"}
    if clock_cells != groups.get("clock", set()):
        fail(f"the clock walk finds {len(clock_cells)} cells and signoff's clock class {len(groups.get('clock', ()))}: "
             f"{sorted(clock_cells ^ groups.get('clock', set()))[:5]}")
    registers = {cell for cell in cells if kind(cell) in ("flop", "macro")}
    if registers != groups.get("sequential", set()):
        fail(f"the registers and macros differ from signoff's sequential class: "
             f"{sorted(registers ^ groups.get('sequential', set()))[:5]}")

    # Sort the clock cells into classes
    def is_dummy(cell):
        return cell.startswith("clkload")

    def sinks_of(cell):
        result = collections.Counter()
        for child in children[cell]:
            child_kind = kind(child)
            if child_kind in ("flop", "macro"):
                result["sink"] += 1
            elif is_dummy(child):
                result["dummy"] += 1
            elif child_kind == "gate":
                result["gate"] += 1
            else:
                result["buffer"] += 1
        return result

    leaf_nets = set()
    for cell in clock_cells:
        counts = sinks_of(cell)
        if counts["sink"] and not counts["gate"] and not counts["buffer"] and not is_dummy(cell):
            leaf_nets.add(output_net(cell))

    def clock_class(cell):
        master = cells[cell][0]
        if is_dummy(cell):
            return "Dummy loads, inverters" if "_inv_" in master else "Dummy loads, buffers"
        if cell.startswith("clkdly_"):
            return "Balancing cells"
        if kind(cell) == "gate":
            return "Clock gates"
        if cell.startswith("clkbuf_split_"):
            return "Split buffers"
        if re.match(r"clkbuf_(trunk|tap)_", cell):
            return "Trunk and tap buffers"
        if "_inv_" in master:
            return "Clock inverters"
        if output_net(cell) in leaf_nets:
            return "Leaf buffers"
        return "Buffers between roots or taps and leaves"

    classes = {cell: clock_class(cell) for cell in clock_cells}

    # Find each register's gate and the height of each clock cell
    gate_of = {}
    for flop in flop_clock:
        cell = parent[flop]
        while cell and kind(cell) != "gate":
            cell = parent[cell]
        gate_of[flop] = cell

    heights = {}

    def height(cell):
        if cell not in heights:
            above = [height(child) for child in children[cell]
                     if child in clock_cells and not is_dummy(child) and kind(child) != "gate"]
            for child in children[cell]:
                if kind(child) == "gate":
                    height(child)
            heights[cell] = 0 if kind(cell) == "gate" else 1 + max(above, default=0)
        return heights[cell]

    for cell in clock_cells:
        if not is_dummy(cell):
            height(cell)

    # Name the unit of every register, then of the logic that feeds it
    progress("giving each cell its unit and domain")
    unit_of = {}
    for cell in registers:
        unit = register_unit(cell, wire_units, bank_inputs)
        if unit is None:
            fail(f"register {cell} has no unit")
        unit_of[cell] = unit
    register_domain = {}
    for cell in registers:
        if cell in flop_clock:
            register_domain[cell] = domain_of[cell]
        elif cell in macro_clock:
            register_domain[cell] = sorted(macro_clock[cell])[0]
        else:
            register_domain[cell] = NO_CLOCK
    label = {cell: (unit_of[cell], register_domain[cell]) for cell in registers}
    gates = sorted(cell for cell in clock_cells if kind(cell) == "gate")
    for gate in gates:
        label[gate] = (prefix_unit(gate) or "clock tree", domain_of[gate])
    frontier = sorted(registers) + gates
    while frontier:
        following = []
        for cell in frontier:
            for pin, net in sorted(pins[cell].items()):
                if net is None or direction(cell, pin) == "OUTPUT" or net not in driver:
                    continue
                source = driver[net][0]
                if source in label or source not in cells or source in clock_cells:
                    continue
                label[source] = label[cell]
                following.append(source)
        frontier = following

    # Give cells that feed no register the label of their driver
    left = sorted(cell for cell in cells if cell not in label and cell not in clock_cells and pins[cell])
    changed = True
    while changed and left:
        changed = False
        remaining = []
        for cell in left:
            for pin, net in sorted(pins[cell].items()):
                if net and direction(cell, pin) != "OUTPUT" and net in driver:
                    source = driver[net][0]
                    if source in label or source in ports or source in clock_cells:
                        if source in clock_cells:
                            label[cell] = ("clock tree", domain_of[source])
                        else:
                            label[cell] = label[source] if source in label else ("input ports", NO_CLOCK)
                        changed = True
                        break
            else:
                remaining.append(cell)
        left = remaining
    for cell in left:
        label[cell] = ("spare cells" if cell.startswith("spare_") else "unattributed", NO_CLOCK)
    unattributed = [cell for cell in left if not cell.startswith("spare_")]
    if unattributed:
        progress(f"{len(unattributed)} cells reach no register: {' '.join(unattributed[:20])}")

    # Give each clock cell the unit that it clocks, if only one
    clock_units = {}

    def units_below(cell):
        if cell not in clock_units:
            found = set()
            if kind(cell) == "gate" and prefix_unit(cell):
                found.add(prefix_unit(cell))
            for child in children[cell]:
                if child in registers:
                    found.add(unit_of[child])
                elif not is_dummy(child):
                    found |= units_below(child)
            clock_units[cell] = found
        return clock_units[cell]

    for cell in clock_cells:
        if is_dummy(cell):
            continue
        found = units_below(cell)
        label[cell] = (next(iter(found)) if len(found) == 1 else "clock tree", domain_of[cell])
    for cell in clock_cells:
        if is_dummy(cell):
            owner = parent[cell]
            label[cell] = (label[owner][0] if owner else "clock tree", domain_of[cell])

    # Split the power into rows and domains
    progress("splitting the power")
    power = collections.defaultdict(lambda: collections.defaultdict(float))
    counts = collections.defaultdict(lambda: collections.defaultdict(int))
    unit_power = collections.defaultdict(lambda: collections.defaultdict(float))
    unit_cells = collections.Counter()
    unit_flops = collections.Counter()
    dummy_input = collections.defaultdict(float)
    pin_share = {}
    net_split = {}
    for cell in cells:
        master, internal, switching, leakage, total = instances[cell]
        if total == 0 and not pins[cell]:
            continue
        unit, domain = label.get(cell, ("unattributed", NO_CLOCK))
        unit_cells[unit] += 1
        power["Leakage"][domain] += leakage
        if cell in clock_cells:
            row = classes[cell]
            column = "clock"
        elif cell in flop_clock:
            row = "Flip-flops behind a clock gate" if gate_of[cell] else "Flip-flops clocked every cycle"
            column = "flops"
            unit_flops[unit] += 1
        elif kind(cell) == "flop":
            row = "Flip-flops without a clock (spares)"
            column = "flops"
            unit_flops[unit] += 1
        elif kind(cell) == "macro":
            row = "SRAM macros"
            column = "macros"
        else:
            row = "Logic"
            column = "logic"
        counts[row][domain] += 1
        unit_power[unit][column] += internal + switching
        unit_power[unit]["leakage"] += leakage
        power[row][domain] += internal
        if cell not in clock_cells:
            power[row][domain] += switching
            continue

        # Split a clock net's switching by its loads
        net = output_net(cell)
        if net is None or net not in nets or nets[net][0] <= 0:
            power[row][domain] += switching
            continue
        capacitance = nets[net][0]
        sink_pins = dummy_pins = all_pins = 0.0
        for load, pin in loads[net]:
            share = pin_capacitance(load, pin)
            all_pins += share
            if is_dummy(load):
                dummy_pins += share
                dummy_input[load] += switching * share / capacitance
                power[classes[load]][domain] += switching * share / capacitance
            elif load in registers:
                sink_pins += share
                pin_share[load] = pin_share.get(load, 0.0) + switching * share / capacitance
        rest = switching * (1 - dummy_pins / capacitance)
        if net in leaf_nets:
            power["Clock pins of the leaf nets"][domain] += switching * sink_pins / capacitance
            power["Clock wire of the leaf nets"][domain] += rest - switching * sink_pins / capacitance
        else:
            power[row][domain] += rest
        net_split[net] = (capacitance, all_pins)

    # Check the rows against sign-off's own figures
    def row_sum(rows):
        return sum(sum(power[row].values()) for row in rows)

    clock_leakage = sum(instances[cell][3] for cell in clock_cells)
    flop_cells = [cell for cell in cells if kind(cell) == "flop"]
    macro_cells = [cell for cell in cells if kind(cell) == "macro"]
    logic_cells = [cell for cell in cells if cell not in clock_cells and kind(cell) not in ("flop", "macro")]
    checks = [
        ("Total", figures["power_mw"], row_sum(ROWS)),
        ("Clock", figures["clock_power_mw"], row_sum(CLOCK_ROWS) + clock_leakage),
        ("Sequential (flip-flops)", figures["sequential_power_mw"], sum(instances[cell][4] for cell in flop_cells)),
        ("Combinational", figures["combinational_power_mw"], sum(instances[cell][4] for cell in logic_cells)),
        ("Macros", figures["macro_power_mw"], sum(instances[cell][4] for cell in macro_cells)),
        ("Leakage", figures["leakage_power_mw"], sum(power["Leakage"].values())),
    ]
    for title, figure, found in checks:
        if abs(figure - found * 1e3) > 1e-4 * max(figure, 1e-3):
            fail(f"{title.lower()} power adds up to {found * 1e3:.4f} mW, and signoff reports {figure:.4f} mW")

    # Registers: gated, every cycle, loading under an enable
    progress("reading the registers' enables")

    def hold_path(flop):
        target = pins[flop].get("Q")
        found = []

        def search(net, path):
            if found:
                return
            if net == target and path:
                masters_on_path = [cells[cell][0] for cell in path]
                if (not any(ARITHMETIC_CELLS.match(master) for master in masters_on_path)
                        and not PLAIN_OR_CELLS.match(masters_on_path[0])
                        and any(HOLD_CELLS.match(master) for master in masters_on_path)):
                    found.append(path)
                return
            if len(path) >= 3 or net not in driver:
                return
            source = driver[net][0]
            if source not in cells or source in registers or source in path:
                return
            for pin, input_net in sorted(pins[source].items()):
                if input_net and direction(source, pin) != "OUTPUT":
                    search(input_net, path + [source])

        if target and pins[flop].get("D"):
            search(pins[flop]["D"], [])
        return bool(found)

    def density(cell, pin):
        key = f"{cell}.{pin}"
        if key not in activity:
            fail(f"the workload gives no activity for {key}")
        return activity[key]

    register_rows = collections.defaultdict(lambda: collections.defaultdict(float))
    agreement = collections.Counter()
    for flop in sorted(flop_clock):
        unit = unit_of[flop]
        own = instances[flop][4]
        entry = register_rows[unit]
        if gate_of[flop]:
            entry["gated"] += 1
            entry["gated power"] += own
            continue
        entry["free"] += 1
        entry["free power"] += own
        enabled = hold_path(flop)
        agreement[(enabled, bool(ENABLE_NAME.search(flop)))] += 1
        if not enabled:
            continue
        entry["enable"] += 1
        entry["enable power"] += own
        cycles = density(flop, "CLK") / 2
        if cycles > 0 and density(flop, "Q") < 0.01 * cycles:
            entry["quiet"] += 1
            entry["quiet power"] += own
            entry["quiet internal"] += instances[flop][1]
            entry["quiet pins"] += pin_share.get(flop, 0.0)

    # Clock gates and how far the workload opens them
    gate_flops = collections.Counter(gate for gate in gate_of.values() if gate)
    gate_tree = collections.defaultdict(float)
    for cell in clock_cells:
        cursor = parent.get(cell)
        while cursor and kind(cursor) != "gate":
            cursor = parent.get(cursor)
        if cursor and kind(cell) != "gate":
            gate_tree[cursor] += instances[cell][4]
    gate_flop_power = collections.defaultdict(float)
    for flop, gate in gate_of.items():
        if gate:
            gate_flop_power[gate] += instances[flop][4]
    opening = {gate: density(gate, "GCLK") / density(gate, "CLK") if density(gate, "CLK") else 0.0 for gate in gates}

    # Write the tables
    progress("writing the tables")
    out = []
    columns = DOMAINS + ([NO_CLOCK] if any(power[row][NO_CLOCK] for row in ROWS) else [])
    out.append(f".. Generated by scripts/power_breakdown.py from {name} ({os.path.basename(folder)}), "
               f"corner {corner}.\n")
    rows = []
    for row in ROWS:
        cell_count = sum(counts[row].values())
        rows.append([row, str(cell_count) if row not in ("Leakage",) and not row.startswith("Clock pins")
                     and not row.startswith("Clock wire") else ""]
                    + [milliwatts(power[row][column]) for column in columns]
                    + [milliwatts(sum(power[row].values()))])
    rows.append(["Total", str(sum(unit_cells.values()))]
                + [milliwatts(sum(power[row][column] for row in ROWS)) for column in columns]
                + [milliwatts(row_sum(ROWS))])
    out.append(section("Power by domain and class", table(
        "Power by domain and class, mW (internal and switching; leakage on its own row)",
        ["Class", "Cells"] + [f"``{column}``" if column in DOMAINS else column for column in columns] + ["Total"],
        rows)))
    out.append(table(
        "Sign-off's figures against the sum of its instances, mW",
        ["Figure", "Sign-off", "Sum of instances"],
        [[title, f"{figure:.3f}", milliwatts(found)] for title, figure, found in checks]) + "\n")
    if other_loads:
        listed = ", ".join(f"{count} ``{master}`` on {clock}" for (clock, master), count in sorted(other_loads.items()))
        out.append(f"Other loads on the clock nets, whose pins are counted with the wire or with their driver: "
                   f"{listed}.\n")

    # Units
    rows = []
    total = row_sum(ROWS)
    for unit in sorted(unit_power, key=lambda unit: -sum(unit_power[unit].values())):
        parts = unit_power[unit]
        unit_total = sum(parts.values())
        rows.append([f"``{unit}``" if unit.startswith(("u_", "g_")) else unit.capitalize(), str(unit_cells[unit]),
                     str(unit_flops[unit])]
                    + [milliwatts(parts[column]) for column in ("clock", "flops", "logic", "macros", "leakage")]
                    + [milliwatts(unit_total), f"{100 * unit_total / total + 0.0:.1f}".replace("-0.0", "0.0")])
    out.append(section("Power by unit", table(
        "Power by unit: clock cells by the unit that they clock, logic by the register or macro that it feeds",
        ["Unit", "Cells", "Flip-flops", "Clock network (mW)", "Flip-flops (mW)", "Logic (mW)", "Macros (mW)",
         "Leakage (mW)", "Total (mW)", "Share (%)"], rows)))

    # Heights
    by_height = collections.defaultdict(lambda: collections.defaultdict(float))
    for cell in clock_cells:
        if is_dummy(cell) or kind(cell) == "gate":
            continue
        level = min(heights[cell], 3)
        by_height[level]["cells"] += 1
        by_height[level]["buf_16"] += cells[cell][0] == "sg13g2_buf_16"
        by_height[level]["power"] += instances[cell][4]
        by_height[level]["switching"] += instances[cell][2]
        by_height[level]["load"] += nets.get(output_net(cell), (0.0,))[0]
    rows = []
    for level in sorted(by_height):
        entry = by_height[level]
        rows.append([f"H{level}" if level < 3 else "H3 and above", str(int(entry["cells"])), str(int(entry["buf_16"])),
                     f"{entry['load'] * 1e12:.1f}", milliwatts(entry["switching"]), milliwatts(entry["power"])])
    out.append(section("Clock buffers by height", table(
        "Clock buffers and delay cells by height above their sinks (H1 drives only flip-flops, macros and gates)",
        ["Height", "Cells", "``sg13g2_buf_16``", "Load (pF)", "Switching (mW)", "Total (mW)"], rows)))

    # Largest nets and cells
    clock_nets = []
    for cell in clock_cells:
        net = output_net(cell)
        if net and net in net_split:
            clock_nets.append((instances[cell][2], net, cell))
    rows = []
    for switching, net, cell in sorted(clock_nets, reverse=True)[:top]:
        capacitance, all_pins = net_split[net]
        counts_below = sinks_of(cell)
        words = {"sink": "clock pin", "gate": "gate", "buffer": "buffer", "dummy": "dummy load"}
        described = ", ".join(f"{counts_below[what]} {words[what]}{'s' if counts_below[what] > 1 else ''}"
                              for what in words if counts_below[what])
        rows.append([f"``{net}``", f"``{cell}`` (``{cells[cell][0].replace('sg13g2_', '')}``)",
                     domain_of[cell], described, f"{capacitance * 1e12:.3f}",
                     f"{(capacitance - all_pins) * 1e12:.3f}",
                     f"{megahertz(density(cell, output_pin(cell))):.1f}",
                     milliwatts(switching)])
    out.append(section("Largest clock nets", table(
        f"The {top} clock nets with the most switching power",
        ["Net", "Driver", "Clock", "Loads", "Load (pF)", "Wire (pF)", "Rate (MHz)", "Switching (mW)"], rows)))
    rows = []
    for cell in sorted(clock_cells, key=lambda cell: -instances[cell][4])[:top]:
        master, internal, switching, leakage, total = instances[cell]
        rows.append([f"``{cell}``", f"``{master.replace('sg13g2_', '')}``", classes[cell].lower(), domain_of[cell],
                     str(heights.get(cell, "")), milliwatts(internal), milliwatts(switching), milliwatts(total)])
    out.append(section("Largest clock cells", table(
        f"The {top} clock cells with the most power",
        ["Cell", "Master", "Class", "Clock", "Height", "Internal (mW)", "Switching (mW)", "Total (mW)"], rows)))

    # Registers
    rows = []
    totals = collections.defaultdict(float)
    for unit in sorted(register_rows, key=lambda unit: -register_rows[unit]["free power"]):
        entry = register_rows[unit]
        for key, value in entry.items():
            totals[key] += value
        rows.append([f"``{unit}``" if unit.startswith(("u_", "g_")) else unit, str(int(entry["gated"])),
                     str(int(entry["free"])), milliwatts(entry["free power"]), str(int(entry["enable"])),
                     milliwatts(entry["enable power"]), str(int(entry["quiet"])), milliwatts(entry["quiet power"])])
    rows.append(["Total", str(int(totals["gated"])), str(int(totals["free"])), milliwatts(totals["free power"]),
                 str(int(totals["enable"])), milliwatts(totals["enable power"]), str(int(totals["quiet"])),
                 milliwatts(totals["quiet power"])])
    text = table(
        "Clocked flip-flops by unit: behind a gate, or clocked every cycle and of those loading under an enable "
        "and changing Q in under 1% of cycles (power in mW, leakage included)",
        ["Unit", "Behind a gate", "Every cycle", "Power", "Under an enable", "Power", "Q under 1%", "Power"], rows)
    text += (f"\nA register loads under an enable when a path of at most three cells from D back to its own Q "
             f"holds a ``mux2`` or an and-or cell and no ``xor``. Of the {int(totals['free'])} registers clocked every "
             f"cycle, {agreement[(True, True)]} are found so and carry Yosys' enable mark (``$_DFFE_`` and the like), "
             f"{agreement[(True, False)]} are found without the mark, and {agreement[(False, True)]} carry the mark "
             f"without a path found.\n\n")
    new_gates = (int(totals["quiet"]) + 7) // 8
    gate_mean = sum(instances[gate][4] for gate in gates) / len(gates)
    saving = totals["quiet internal"] + totals["quiet pins"] - new_gates * gate_mean
    text += table(
        "Estimate for gating the registers under an enable that change Q in under 1% of cycles, mW",
        ["Part", "Power"],
        [[f"Internal power of the {int(totals['quiet'])} flip-flops", milliwatts(totals["quiet internal"])],
         ["Switching of their clock pins", milliwatts(totals["quiet pins"])],
         [f"Less {new_gates} clock gates, one for eight registers, at the mean power of this layout's gates "
          f"({gate_mean * 1e6:.2f} uW)", milliwatts(-new_gates * gate_mean)],
         ["Estimated saving", milliwatts(saving)]])
    out.append(section("Registers clocked every cycle", text))

    # Gates
    groups_of_gates = collections.defaultdict(list)
    for gate in gates:
        groups_of_gates[re.sub(r"\[\d+\]", "[*]", re.sub(r"\.u_gate\.u_cell$|\.u_cell$", "", gate))].append(gate)
    rows = []
    for group, members in sorted(groups_of_gates.items(), key=lambda item: -max(opening[gate] for gate in item[1])):
        rows.append([f"``{group}``", str(len(members)), str(sum(gate_flops[gate] for gate in members)),
                     f"{100 * sum(opening[gate] for gate in members) / len(members):.2f}",
                     f"{100 * max(opening[gate] for gate in members):.2f}",
                     milliwatts(sum(instances[gate][4] for gate in members)),
                     milliwatts(sum(gate_tree[gate] for gate in members)),
                     milliwatts(sum(gate_flop_power[gate] for gate in members))])
    text = table(
        "Clock gates by group: GCLK toggle rate over CLK toggle rate in the workload",
        ["Gates", "Count", "Flip-flops behind", "Mean open (%)", "Most open (%)", "Gates (mW)",
         "Buffers behind (mW)", "Flip-flops behind (mW)"], rows)
    rows = []
    for gate in sorted(gates, key=lambda gate: -opening[gate])[:10]:
        rows.append([f"``{gate}``", f"{100 * opening[gate]:.2f}", str(gate_flops[gate]),
                     milliwatts(instances[gate][4] + gate_tree[gate] + gate_flop_power[gate])])
    text += "\n" + table("The ten gates that the workload opens most",
                         ["Gate", "Open (%)", "Flip-flops behind", "Gate, buffers and flip-flops (mW)"], rows)
    out.append(section("Clock gates", text))

    # Balancing cells and dummy loads
    rows = []
    balance = collections.defaultdict(lambda: [0, 0.0])
    for cell in clock_cells:
        if classes[cell] != "Balancing cells":
            continue
        hook = "``gated_balance.tcl``" if re.match(r"clkdly_[a-z]+_clk_\d+$", cell) else "``clock_macros.tcl``"
        key = (hook, domain_of[cell], cells[cell][0])
        balance[key][0] += 1
        balance[key][1] += instances[cell][4]
    for (hook, domain, master), (count, watts) in sorted(balance.items()):
        rows.append([hook, domain, f"``{master}``", str(count), milliwatts(watts)])
    rows.append(["Total", "", "", str(sum(count for count, _ in balance.values())),
                 milliwatts(sum(watts for _, watts in balance.values()))])
    text = table("Balancing cells by hook and master (own power, with the switching of the net each drives)",
                 ["Hook", "Clock", "Master", "Cells", "Power (mW)"], rows)
    rows = []
    dummies = collections.defaultdict(lambda: [0, 0, 0.0, 0.0])
    for cell in clock_cells:
        if not is_dummy(cell):
            continue
        entry = dummies[(cells[cell][0], domain_of[cell])]
        entry[0] += 1
        entry[1] += output_net(cell) is not None and bool(loads[output_net(cell)])
        entry[2] += instances[cell][4]
        entry[3] += dummy_input[cell]
    for (master, domain), (count, driving, own, driven) in sorted(
            dummies.items(), key=lambda item: -(item[1][2] + item[1][3])):
        rows.append([f"``{master}``", domain, str(count), str(driving), milliwatts(own), milliwatts(driven),
                     milliwatts(own + driven)])
    text += "\n" + table(
        "Dummy loads (``clkload``) by master: their own power and the switching of their input pins on the nets "
        "that drive them, mW",
        ["Master", "Clock", "Cells", "Output drives a load", "Own", "Input pins", "Total"], rows)
    out.append(section("Balancing cells and dummy loads", text))

    return types.SimpleNamespace(
        folder=folder, name=name, corner=corner, figures=figures, instances=instances, cells=cells,
        clock_cells=clock_cells, classes=classes, power=power, counts=counts,
        counted=sum(unit_cells.values()), connected={cell for cell in cells if pins[cell]},
        document="\n".join(out))


def difference(value):
    text = f"{value:+.3f}"
    return "0.000" if text in ("+0.000", "-0.000") else text


def compare(before, after, labels):
    runs = (before, after)

    # Hold both runs to one corner and to sign-off's internal and switching figures
    if before.corner != after.corner:
        fail(f"{before.folder} was signed off at {before.corner} and {after.folder} at {after.corner}")
    for run in runs:
        for part, index in (("internal", 1), ("switching", 2)):
            key = f"{part}_power_mw"
            if key not in run.figures:
                fail(f"{run.folder}/report.json lacks the figure {key}")
            found = sum(entry[index] for entry in run.instances.values()) * 1e3
            if abs(run.figures[key] - found) > 1e-4 * max(run.figures[key], 1e-3):
                fail(f"{part} power of {run.folder} adds up to {found:.4f} mW, and signoff reports "
                     f"{run.figures[key]:.4f} mW")

    progress("writing the comparison")
    out = [f".. Generated by scripts/power_breakdown.py from {before.name} ({os.path.basename(before.folder)}) "
           f"and {after.name} ({os.path.basename(after.folder)}), corner {after.corner}.\n"]

    # Sign-off's parts
    parts = [("Total", "power_mw"), ("Clock network", "clock_power_mw"),
             ("Sequential (flip-flops)", "sequential_power_mw"), ("Combinational", "combinational_power_mw"),
             ("Macros", "macro_power_mw"), ("Leakage", "leakage_power_mw"), ("Internal", "internal_power_mw"),
             ("Switching", "switching_power_mw")]
    rows = [[title, f"{before.figures[key]:.3f}", f"{after.figures[key]:.3f}",
             difference(after.figures[key] - before.figures[key])] for title, key in parts]
    out.append(section("Power by sign-off's part", table(
        "Sign-off's power figures, mW", ["Part", labels[0], labels[1], "Change"], rows)))

    # Classes
    uncounted = ("Leakage", "Clock pins of the leaf nets", "Clock wire of the leaf nets")
    rows = []
    for row in ROWS:
        old, new = (sum(run.power[row].values()) for run in runs)
        cell_counts = ["" if row in uncounted else str(sum(run.counts[row].values())) for run in runs]
        rows.append([row] + cell_counts + [milliwatts(old), milliwatts(new), difference((new - old) * 1e3)])
    old, new = (sum(sum(run.power[row].values()) for row in ROWS) for run in runs)
    rows.append(["Total", str(before.counted), str(after.counted), milliwatts(old), milliwatts(new),
                 difference((new - old) * 1e3)])
    out.append(section("Power by class", table(
        "Power by class, each run's classes from its own clock network, mW (internal and switching; leakage on "
        "its own row)",
        ["Class", f"Cells, {labels[0]}", f"Cells, {labels[1]}", labels[0], labels[1], "Change"], rows)))

    # Domains
    columns = DOMAINS + ([NO_CLOCK] if any(run.power[row][NO_CLOCK] for run in runs for row in ROWS) else [])
    rows = []
    for column in columns + ["Total"]:
        domains = columns if column == "Total" else [column]
        clock = [sum(run.power[row][domain] for row in CLOCK_ROWS for domain in domains) for run in runs]
        whole = [sum(run.power[row][domain] for row in ROWS for domain in domains) for run in runs]
        rows.append([f"``{column}``" if column in DOMAINS else column,
                     milliwatts(clock[0]), milliwatts(clock[1]), difference((clock[1] - clock[0]) * 1e3),
                     milliwatts(whole[0]), milliwatts(whole[1]), difference((whole[1] - whole[0]) * 1e3)])
    out.append(section("Power by domain", table(
        "Power by domain, mW (the clock network without its leakage, and the total with every cell's leakage)",
        ["Clock", f"Clock network, {labels[0]}", f"Clock network, {labels[1]}", "Change",
         f"Total, {labels[0]}", f"Total, {labels[1]}", "Change"], rows)))

    # Clock cells by class and master
    usage = collections.defaultdict(lambda: [0, 0, 0.0, 0.0])
    for side, run in enumerate(runs):
        for cell in run.clock_cells:
            entry = usage[(run.classes[cell], run.cells[cell][0])]
            entry[side] += 1
            entry[2 + side] += run.instances[cell][4]
    rows = []
    for (row, master), (old_count, new_count, old, new) in sorted(
            usage.items(), key=lambda item: (ROWS.index(item[0][0]), item[0][1])):
        rows.append([row, f"``{master}``", str(old_count), str(new_count), milliwatts(old), milliwatts(new),
                     difference((new - old) * 1e3)])
    old, new = (sum(entry[side] for entry in usage.values()) for side in (2, 3))
    rows.append(["Total", "", str(len(before.clock_cells)), str(len(after.clock_cells)), milliwatts(old),
                 milliwatts(new), difference((new - old) * 1e3)])
    out.append(section("Clock cells by master", table(
        "Clock cells by class and master, with their own power and the switching of the net each drives, mW",
        ["Class", "Master", f"Cells, {labels[0]}", f"Cells, {labels[1]}", labels[0], labels[1], "Change"], rows)))

    # Instances matched by name
    common = set(before.instances) & set(after.instances)
    only_before = set(before.instances) - common
    only_after = set(after.instances) - common
    either_clock = before.clock_cells | after.clock_cells
    either_connected = before.connected | after.connected
    resized = {cell for cell in common if before.instances[cell][0] != after.instances[cell][0]}
    moved = {cell for cell in common & either_clock if before.classes.get(cell) != after.classes.get(cell)}
    rows = []
    for title, found, connected, clock in [
            ("In both", common, either_connected, either_clock),
            (f"Only in {labels[0]}", only_before, before.connected, before.clock_cells),
            (f"Only in {labels[1]}", only_after, after.connected, after.clock_cells),
            ("In both with another master", resized, either_connected, either_clock)]:
        rows.append([title, str(len(found)), str(len(found & connected)), str(len(found & clock))])
    rows.append(["In both, on one clock network only or in another class", "", "", str(len(moved))])
    out.append(section("Instances matched by name", table(
        "Instances of the two power tables matched by name (clock cells are those of either run's clock network)",
        ["Instances", "All", "With signal pins", "Clock cells"], rows)))
    progress(f"{len(only_before)} instances only in {before.folder}, {len(only_after)} only in {after.folder}, "
             f"{len(resized)} with another master")
    return "\n".join(out)


def main():
    parser = argparse.ArgumentParser(
        description="Power of a signed-off layout by domain, class, unit and clock net, or of two layouts side by side")
    parser.add_argument("signoff_out", help="a signoff run's output folder, such as build/signoff/counters")
    parser.add_argument("--before", help="an earlier run's output folder: compare signoff_out with it")
    parser.add_argument("--labels", nargs=2, metavar=("BEFORE", "AFTER"),
                        help="names of the two runs in the comparison, by default their folder names")
    parser.add_argument("--output", help="write the tables here instead of to standard output")
    parser.add_argument("--netlist", help="the helper's dump: read it if it exists, else write it there")
    parser.add_argument("--before-netlist", help="the same for the --before folder")
    parser.add_argument("--rtl", default=os.path.join(REPOSITORY, "rtl"), help="the RTL, for register names")
    parser.add_argument("--top", type=int, default=20, help="rows of the largest clock nets and cells")
    arguments = parser.parse_args()
    folder = os.path.abspath(arguments.signoff_out)

    if arguments.before is None:
        if arguments.labels or arguments.before_netlist:
            fail("--labels and --before-netlist need --before")
        document = breakdown(folder, arguments.netlist, arguments.rtl, arguments.top).document
    else:
        # Refuse one dump for both runs, because the second would find the first one's dump and stop
        earlier = os.path.abspath(arguments.before)
        if (arguments.netlist and arguments.before_netlist
                and os.path.abspath(arguments.netlist) == os.path.abspath(arguments.before_netlist)):
            fail("--netlist and --before-netlist name the same file")
        labels = arguments.labels or [os.path.basename(earlier), os.path.basename(folder)]
        before = breakdown(earlier, arguments.before_netlist, arguments.rtl, arguments.top)
        after = breakdown(folder, arguments.netlist, arguments.rtl, arguments.top)
        document = compare(before, after, labels)

    if arguments.output:
        with open(arguments.output, "w") as handle:
            handle.write(document)
        progress(f"wrote {arguments.output}")
    else:
        sys.stdout.write(document)
    progress("done")


if __name__ == "__main__":
    main()
