#!/usr/bin/env python3
# Cone comparison of two gate netlists

import argparse
import json
import re
import sys


class CutError(Exception):
    pass


def escape(name):
    return "\\" + name + " "


def plain(expression):
    expression = expression.strip()
    if expression.startswith("\\"):
        return expression[1:].strip()
    return expression.replace(" ", "")


# Liberty reader

def liberty_tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\\\n", " ", text)
    return re.findall(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+', text)


def liberty_group(tokens, position):
    """Parse the statements of one group body up to its closing brace."""
    attributes = {}
    children = []
    while position < len(tokens) and tokens[position] != "}":
        name = tokens[position]
        position += 1
        if tokens[position] == ":":
            value = tokens[position + 1].strip('"')
            position += 2
            while tokens[position] != ";" and tokens[position] != "}":
                position += 1
            if tokens[position] == ";":
                position += 1
            attributes[name] = value
            continue
        if tokens[position] != "(":
            raise CutError(f"Liberty: unexpected {tokens[position]} after {name}")
        position += 1
        arguments = []
        while tokens[position] != ")":
            if tokens[position] != ",":
                arguments.append(tokens[position].strip('"'))
            position += 1
        position += 1
        if position < len(tokens) and tokens[position] == "{":
            body, position = liberty_group(tokens, position + 1)
            body["group"] = name
            body["arguments"] = arguments
            children.append(body)
            position += 1
        elif position < len(tokens) and tokens[position] == ";":
            position += 1
    return {"attributes": attributes, "children": children}, position


def read_liberty(path):
    with open(path) as handle:
        tokens = liberty_tokens(handle.read())
    if len(tokens) < 4 or tokens[0] != "library":
        raise CutError(f"{path} is not a Liberty library")
    library, _ = liberty_group(tokens, tokens.index("{") + 1)
    cells = {}
    for cell in library["children"]:
        if cell["group"] != "cell":
            continue
        pins = {}
        state = None
        for child in cell["children"]:
            if child["group"] == "pin":
                for pin_name in child["arguments"]:
                    pins[pin_name] = child["attributes"]
            elif child["group"] in ("ff", "latch", "statetable", "ff_bank", "latch_bank"):
                state = child
        cells[cell["arguments"][0]] = {"pins": pins, "state": state, "attributes": cell["attributes"]}
    return cells


# Liberty function to Verilog

def liberty_expression(text, names):
    """Translate a Liberty function, with each pin name looked up in names."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'()*&+|^]|\S", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            value = f"(~{primary()})"
        elif token == "(":
            value = alternation()
            if take() != ")":
                raise CutError(f"unbalanced function {text}")
        elif token in ("0", "1"):
            value = f"1'b{token}"
        elif re.match(r"[A-Za-z_]", token):
            if token not in names:
                raise CutError(f"function {text} names {token}, which has no value")
            value = f"({names[token]} )"
        else:
            raise CutError(f"unexpected {token} in function {text}")
        while peek() == "'":
            take()
            value = f"(~{value})"
        return value

    def conjunction():
        value = primary()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            value = f"({value} & {primary()})"
        return value

    def exclusion():
        value = conjunction()
        while peek() == "^":
            take()
            value = f"({value} ^ {conjunction()})"
        return value

    def alternation():
        value = exclusion()
        while peek() in ("+", "|"):
            take()
            value = f"({value} | {exclusion()})"
        return value

    result = alternation()
    if position != len(tokens):
        raise CutError(f"unparsed end of function {text}")
    return result


# Netlist reader

def statements(text):
    """Split a Verilog module body at semicolons outside escaped names."""
    current = []
    for match in re.finditer(r"\\\S*\s|;|[^\\;]+", text):
        piece = match.group(0)
        if piece == ";":
            yield "".join(current).strip()
            current = []
        else:
            current.append(piece)
    rest = "".join(current).strip()
    if rest:
        yield rest


def connections(text):
    """Return the pin connections of one instance as a dict."""
    result = {}
    position = 0
    while True:
        match = re.compile(r"\.([A-Za-z_][A-Za-z0-9_]*)\s*\(").search(text, position)
        if not match:
            return result
        depth = 1
        position = match.end()
        start = position
        while depth:
            if position >= len(text):
                raise CutError(f"unbalanced connection of pin {match.group(1)}")
            character = text[position]
            if character == "\\":
                position = re.compile(r"\S*\s").match(text, position).end()
                continue
            if character == "(":
                depth += 1
            elif character == ")":
                depth -= 1
            position += 1
        result[match.group(1)] = text[start:position - 1].strip()


def read_macro_ports(paths):
    macros = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for module in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule", text, re.S):
            ports = []
            for declaration in re.finditer(r"\b(input|output|inout)\s+(?:wire\s+|reg\s+)?(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*;",
                                           module.group(2)):
                direction, msb, lsb, name = declaration.groups()
                width = abs(int(msb) - int(lsb)) + 1 if msb is not None else 1
                ports.append((name, direction, width))
            macros[module.group(1)] = ports
    return macros


# Cut one netlist

def cut(netlist, cells, macros, module_name):
    with open(netlist) as handle:
        text = handle.read()
    modules = re.findall(r"^\s*module\s", text, re.M)
    if len(modules) != 1:
        raise CutError(f"{netlist} holds {len(modules)} modules, a flat netlist has one")
    header = re.search(r"^\s*module\s+(\S+)\s*\((.*?)\)\s*;", text, re.S | re.M)
    body = text[header.end():text.rindex("endmodule")]
    if re.search(r"\d'[sS]?[bBhHoOdD][0-9a-fA-F_]*[xXzZ?]", body):
        raise CutError(f"{netlist} has x or z constants, which the comparison cannot decide")

    kept = []
    ports = []
    added = []
    points = []
    point_names = set()
    counts = {"registers": 0, "gates": 0, "macros": 0, "cells": 0}

    def add_point(kind, name, port, bit):
        if (kind, name) in point_names:
            raise CutError(f"{netlist} has two {kind} points named {name}")
        point_names.add((kind, name))
        points.append({"kind": kind, "name": name, "port": port, "bit": bit})

    def add_port(direction, name, width):
        ports.append({"direction": direction, "name": name, "range": [width - 1, 0] if width > 1 else None})
        vector = f" [{width - 1}:0] " if width > 1 else " "
        added.append(f"{direction}{vector}{escape(name)};")

    for statement in statements(body):
        keyword = statement.split(None, 1)[0] if statement else ""
        if keyword == "inout":
            raise CutError(f"{netlist} has an inout port, which the cut cannot compare")
        if keyword in ("input", "output", "wire", "assign"):
            kept.append(statement + " ;")
            if keyword in ("input", "output"):
                declaration = re.match(r"\w+\s+(?:\[(\d+):(\d+)\]\s*)?(\\\S+|\S+)", statement)
                msb, lsb, name = declaration.groups()
                ports.append({"direction": keyword, "name": plain(name), "range": [int(msb), int(lsb)] if msb else None})
                if keyword == "output" and msb is None:
                    add_point("output", plain(name), plain(name), None)
                elif keyword == "output":
                    step = 1 if int(lsb) <= int(msb) else -1
                    for bit in range(int(lsb), int(msb) + step, step):
                        add_point("output", f"{plain(name)}[{bit}]", plain(name), bit)
            continue
        instance = re.match(r"(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not instance:
            raise CutError(f"unparsed statement in {netlist}: {statement[:120]}")
        cell_type, instance_name, pin_text = instance.group(1), instance.group(2).strip(), instance.group(3)
        instance_plain = plain(instance_name)
        pins = connections(pin_text)
        counts["cells"] += 1

        # Cut a macro at its pins
        if cell_type in macros:
            counts["macros"] += 1
            for pin, direction, width in macros[cell_type]:
                expression = pins.get(pin, "")
                if not expression:
                    continue
                if direction == "output":
                    port = f"macro_out:{instance_plain}/{pin}"
                    add_port("input", port, width)
                    added.append(f"assign {expression} = {escape(port)};")
                else:
                    port = f"macro_in:{instance_plain}/{pin}"
                    add_port("output", port, width)
                    added.append(f"assign {escape(port)} = {expression} ;")
                    for bit in range(width):
                        if width > 1:
                            add_point("macro", f"{instance_plain}/{pin}[{bit}]", port, bit)
                        else:
                            add_point("macro", f"{instance_plain}/{pin}", port, None)
            continue
        if cell_type not in cells:
            raise CutError(f"{instance_plain} is a {cell_type}, which neither the Liberty nor the macro models describe")
        cell = cells[cell_type]
        outputs = [pin for pin, attributes in cell["pins"].items() if attributes.get("direction") == "output"]

        # Turn a latch-based clock gate into an AND with its enables
        # The gated clock then reads as the enable of the flops behind it,
        # so a change of the enable logic shows in their next state.
        gating = cell["attributes"].get("clock_gating_integrated_cell", "")
        if gating:
            if not gating.startswith("latch_posedge"):
                raise CutError(f"{instance_plain} is a {gating} clock gate, which the cut does not model")
            clock = [pin for pin, attributes in cell["pins"].items() if attributes_true(attributes, "clock_gate_clock_pin")]
            enables = [pin for pin, attributes in cell["pins"].items()
                       if attributes.get("direction") == "input" and pin not in clock]
            gated = [pin for pin in outputs if attributes_true(cell["pins"][pin], "clock_gate_out_pin")]
            if len(clock) != 1 or not enables or len(gated) != 1:
                raise CutError(f"{cell_type} has no plain clock, enable and gated clock pins")
            for pin in [clock[0]] + enables:
                if not pins.get(pin):
                    raise CutError(f"{instance_plain} leaves {pin} open")
            if pins.get(gated[0]):
                enable = " | ".join(f"({pins[pin]} )" for pin in enables)
                added.append(f"assign {pins[gated[0]]} = ({pins[clock[0]]} ) & ({enable});")
            counts["gates"] += 1
            continue

        # Keep combinational cells for the Liberty models
        state = cell["state"]
        if state is None:
            for pin in outputs:
                if not cell["pins"][pin].get("function"):
                    raise CutError(f"{cell_type} has no function on {pin}")
            for pin, attributes in cell["pins"].items():
                if attributes.get("direction") == "input" and not pins.get(pin):
                    raise CutError(f"{instance_plain} leaves {pin} open")
            kept.append(statement + " ;")
            continue

        # Cut a flip-flop into its state and its next state
        # The clock and the asynchronous clear and preset are folded into the
        # next state, so a flop whose clocking or reset changed counts as
        # changed too.
        if state["group"] != "ff":
            raise CutError(f"{instance_plain} is a {cell_type} with a {state['group']}, which the cut does not model")
        attributes = state["attributes"]
        if "clear" in attributes and "preset" in attributes:
            raise CutError(f"{cell_type} has both a clear and a preset")
        true_name, inverted_name = state["arguments"][:2]
        for pin, pin_attributes in cell["pins"].items():
            if pin_attributes.get("direction") == "input" and not pins.get(pin):
                raise CutError(f"{instance_plain} leaves {pin} open")
        named = None
        for pin in outputs:
            if cell["pins"][pin].get("function") == true_name and pins.get(pin):
                named = plain(pins[pin])
        if named is None or re.fullmatch(r"_\d+_", named):
            named = re.sub(r"\$_[A-Z0-9_]+_$", "", instance_plain)
        add_point("register", named, f"next:{named}", None)
        counts["registers"] += 1
        add_port("input", f"state:{named}", 1)
        add_port("output", f"next:{named}", 1)
        state_port = escape(f"state:{named}")
        next_port = escape(f"next:{named}")
        values = {pin: pins[pin] for pin in cell["pins"] if pins.get(pin)}
        values[true_name] = state_port
        values[inverted_name] = f"~{state_port}"
        for pin in outputs:
            if pins.get(pin):
                added.append(f"assign {pins[pin]} = {liberty_expression(cell['pins'][pin]['function'], values)};")
        following = (f"{liberty_expression(attributes['clocked_on'], values)} ? "
                     f"{liberty_expression(attributes['next_state'], values)} : {state_port}")
        if "clear" in attributes:
            following = f"{liberty_expression(attributes['clear'], values)} ? 1'b0 : ({following})"
        if "preset" in attributes:
            following = f"{liberty_expression(attributes['preset'], values)} ? 1'b1 : ({following})"
        added.append(f"assign {next_port} = {following};")

    lines = [f"module {module_name} ("]
    lines.append(",\n".join("  " + escape(port["name"]) for port in ports))
    lines.append(");")
    lines += kept
    lines += added
    lines.append("endmodule")
    return "\n".join(lines) + "\n", {"ports": ports, "points": points}, counts


def attributes_true(attributes, name):
    return attributes.get(name, "").lower() == "true"


# Miter of two cut netlists

def declaration(direction, name, bits):
    vector = f" [{bits[0]}:{bits[1]}] " if bits else " "
    return f"{direction}{vector}{escape(name)};"


def miter(old, new):
    old_points = {(point["kind"], point["name"]): point for point in old["points"]}
    new_points = {(point["kind"], point["name"]): point for point in new["points"]}
    common = sorted(set(old_points) & set(new_points))
    inputs = {}
    for side in (old, new):
        for port in side["ports"]:
            if port["direction"] != "input":
                continue
            if port["name"] in inputs and inputs[port["name"]] != port["range"]:
                raise CutError(f"input {port['name']} has different widths in the two netlists")
            inputs[port["name"]] = port["range"]
    lines = ["module miter ("]
    names = list(inputs) + [f"difference_{index}" for index in range(len(common))]
    lines.append(",\n".join("  " + escape(name) for name in names))
    lines.append(");")
    lines += [declaration("input", name, bits) for name, bits in inputs.items()]
    for side_name, side in (("old", old), ("new", new)):
        connections = []
        for port in side["ports"]:
            if port["direction"] == "output":
                lines.append(declaration("wire", f"{side_name}:{port['name']}", port["range"]))
                connections.append(f".{escape(port['name'])}({escape(side_name + ':' + port['name'])})")
            else:
                connections.append(f".{escape(port['name'])}({escape(port['name'])})")
        lines.append(f"{side_name} {side_name}_side (\n  " + ",\n  ".join(connections) + "\n);")
    for index, key in enumerate(common):
        terms = []
        for side_name, point in (("old", old_points[key]), ("new", new_points[key])):
            bit = f"[{point['bit']}]" if point["bit"] is not None else ""
            terms.append(f"{escape(side_name + ':' + point['port'])}{bit}")
        name = f"difference_{index}"
        lines.append(f"output {name};")
        lines.append(f"assign {name} = {terms[0]} ^ {terms[1]};")
    lines.append("endmodule")
    only_old = [f"{kind} {name}" for kind, name in sorted(set(old_points) - set(new_points))]
    only_new = [f"{kind} {name}" for kind, name in sorted(set(new_points) - set(old_points))]
    return "\n".join(lines) + "\n", common, only_old, only_new


# Per-point proofs and the report

def natural(text):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]


def read_points(path):
    compared = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split(None, 2)
            if len(fields) != 3 or not fields[0].startswith("difference_"):
                raise CutError(f"unparsed line in {path}: {line.strip()}")
            compared[fields[0]] = (fields[1], fields[2].strip())
    return compared


def open_points(swept, compared):
    """Return the difference outputs that the sweep did not tie to 0."""
    with open(swept) as handle:
        ports = json.load(handle)["modules"]["miter"]["ports"]
    missing = [name for name in compared if name not in ports]
    if missing:
        raise CutError(f"the swept miter lacks {len(missing)} difference outputs, {missing[0]} first")
    return sorted((name for name in compared if ports[name]["bits"] != ["0"]), key=natural)


def proof_verdict(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError:
        return "undecided"
    if "SAT proof finished - model found: FAIL!" in text:
        return "changed"
    if "SAT proof finished - no model found: SUCCESS!" in text:
        return "equal"
    return "undecided"


KIND_WORDS = {"register": "register", "output": "output", "macro": "macro_input"}


def report(arguments):
    compared = read_points(arguments.points)
    remaining = open_points(arguments.swept, compared)
    verdicts = {name: proof_verdict(f"{arguments.proofs}/{name}.log") for name in remaining}
    lines = []
    for verdict in ("changed", "undecided"):
        points = sorted((compared[name] for name in remaining if verdicts[name] == verdict),
                        key=lambda point: (point[0], natural(point[1])))
        lines += [f"{verdict} {KIND_WORDS[kind]} {name}" for kind, name in points]
    kinds = [kind for kind, _ in compared.values()]
    changed = sum(1 for verdict in verdicts.values() if verdict == "changed")
    undecided = sum(1 for verdict in verdicts.values() if verdict == "undecided")
    summary = (f"# {arguments.title}: {len(compared)} points compared ({kinds.count('register')} registers, "
               f"{kinds.count('output')} output bits, {kinds.count('macro')} macro input bits), {changed} changed, "
               f"{undecided} undecided")
    with open(arguments.report, "w") as handle:
        handle.write("\n".join([summary] + lines) + "\n")
    print(f"changed_cones: {summary[2:]}")
    return 1 if undecided else 0


def main():
    parser = argparse.ArgumentParser(description="Cut gate netlists at registers and macros and build their miter")
    commands = parser.add_subparsers(dest="command", required=True)
    cut_command = commands.add_parser("cut")
    cut_command.add_argument("--liberty", required=True)
    cut_command.add_argument("--macro", action="append", default=[])
    cut_command.add_argument("--module", required=True)
    cut_command.add_argument("netlist")
    cut_command.add_argument("verilog")
    cut_command.add_argument("interface")
    miter_command = commands.add_parser("miter")
    miter_command.add_argument("old_interface")
    miter_command.add_argument("new_interface")
    miter_command.add_argument("verilog")
    miter_command.add_argument("points")
    proofs_command = commands.add_parser("proofs")
    proofs_command.add_argument("--timeout", type=int, default=60)
    proofs_command.add_argument("points")
    proofs_command.add_argument("swept")
    proofs_command.add_argument("script")
    report_command = commands.add_parser("report")
    report_command.add_argument("--title", required=True)
    report_command.add_argument("points")
    report_command.add_argument("swept")
    report_command.add_argument("proofs")
    report_command.add_argument("report")
    arguments = parser.parse_args()
    try:
        if arguments.command == "proofs":
            compared = read_points(arguments.points)
            remaining = open_points(arguments.swept, compared)
            with open(arguments.script, "w") as handle:
                handle.write("read_rtlil swept.il\n")
                for name in remaining:
                    handle.write(f"tee -q -o proofs/{name}.log "
                                 f"sat -timeout {arguments.timeout} -prove {name} 0 w:{name} %ci*\n")
            print(f"changed_cones: the sweep proved {len(compared) - len(remaining)} of {len(compared)} points equal, "
                  f"{len(remaining)} go to a SAT proof each")
            return 0
        if arguments.command == "report":
            return report(arguments)
        if arguments.command == "cut":
            cells = read_liberty(arguments.liberty)
            macros = read_macro_ports(arguments.macro)
            verilog, interface, counts = cut(arguments.netlist, cells, macros, arguments.module)
            with open(arguments.interface, "w") as handle:
                json.dump(interface, handle)
            print(f"changed_cones: {arguments.netlist} has {counts['cells']} cells, {counts['registers']} registers, "
                  f"{counts['gates']} clock gates, {counts['macros']} macros and {len(interface['points'])} points")
        else:
            with open(arguments.old_interface) as handle:
                old = json.load(handle)
            with open(arguments.new_interface) as handle:
                new = json.load(handle)
            verilog, common, only_old, only_new = miter(old, new)
            with open(arguments.points, "w") as handle:
                handle.writelines(f"difference_{index} {kind} {name}\n" for index, (kind, name) in enumerate(common))
            print(f"changed_cones: {len(common)} points in both netlists, {len(only_old)} only in the old one, "
                  f"{len(only_new)} only in the new one")
            for side, points in (("old", only_old), ("new", only_new)):
                for point in points:
                    print(f"changed_cones: only in the {side} netlist: {point}")
            if only_old or only_new:
                print("changed_cones: FAIL, the netlists differ in their registers, macros or outputs")
                return 1
    except (CutError, OSError) as error:
        print(f"changed_cones: FAIL, {error}")
        return 1
    with open(arguments.verilog, "w") as handle:
        handle.write(verilog)
    return 0


if __name__ == "__main__":
    sys.exit(main())
