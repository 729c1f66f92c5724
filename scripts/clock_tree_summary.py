#!/usr/bin/env python3
"""Clock trees of routed databases by domain."""

import argparse
import collections
import filecmp
import os
import re
import subprocess
import sys
import tempfile

DOMAINS = ["core_clk", "line_clk", "lan_clk", "apb_clk"]
CORNERS = ["slow", "typical", "fast"]
TYPICAL = "typ_1p20V_25C"
REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
HELPER = os.path.join(REPOSITORY, "scripts", "clock_tree_summary.tcl")
FAMILIES = ["buf", "inv", "dlygate", "slgcp", "lgcp"]


def fail(message):
    print(f"clock_tree_summary: FAIL, {message}", file=sys.stderr)
    sys.exit(1)


def progress(message):
    print(f"clock_tree_summary: {message}", file=sys.stderr, flush=True)


def need(path):
    if not os.path.isfile(path):
        fail(f"no {path}")
    return path


def number(text, where):
    try:
        return float(text)
    except ValueError:
        fail(f"{where}: '{text}' is not a number")


# Read the skew table of a clock_tree.sh log
# A log saved from a timed run ends with the lines of time(1), which are
# passed over after the verdict.
def read_log(path, odb):
    header = re.compile(r"^mode\s+corner\s+clock\s+sinks\s+min\s+max\s+mean\s+skew\s+macros\s+macro range\s+verdict$")
    row = re.compile(r"^(func|shift)\s+(slow|fast|typical)\s+(\w+)\s+(\d+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\d+)\s+"
                     r"(?:-|\S+ to \S+)\s+(met|FAIL.*)$")
    timing = re.compile(r"^(real|user|sys)\s+\d+m[\d.]+s$")
    database = None
    state = "before"
    readings = {}
    with open(need(path)) as handle:
        for line_number, line in enumerate(handle, 1):
            text = line.rstrip("\n")
            where = f"{path}:{line_number}"
            if state == "before" and header.match(text):
                state = "table"
            elif state == "before" and text.startswith("clock_tree: "):
                match = re.match(r"^clock_tree: (\S+) with (\S+), skew at most", text)
                if match and database is None:
                    database = match.group(1)
            elif state == "table" and row.match(text):
                mode, corner, clock, sinks, low, high, _mean, skew, *_rest = row.match(text).groups()
                if int(sinks) == 0:
                    fail(f"{where}: {clock} has no sink in {mode} at {corner}")
                readings[(mode, corner, clock)] = (int(sinks), number(high, where), number(skew, where))
            elif state == "table" and re.match(r"^clock_tree: (PASS|FAIL), ", text):
                state = "after"
            elif state == "after" and (not text.strip() or timing.match(text)):
                continue
            else:
                fail(f"{where}: cannot read the line '{text[:80]}'")
    if state == "before" or not readings:
        fail(f"{path} has no clock table")
    if state == "table":
        fail(f"{path} ends inside its clock table, without a verdict")
    if database is None:
        fail(f"{path} does not name its database")

    # Hold the log to the database that it names
    if not os.path.isfile(database):
        fail(f"{path} is of {database}, which is gone, so it cannot be held to {odb}")
    if not filecmp.cmp(database, odb, shallow=False):
        fail(f"{path} is of {database}, whose content differs from {odb}")

    # Take the worst of both modes at each corner
    result = {}
    for (mode, corner, clock), (sinks, latest, skew) in readings.items():
        entry = result.setdefault((corner, clock), [sinks, latest, skew])
        if entry[0] != sinks:
            fail(f"{path} counts {entry[0]} and {sinks} sinks of {clock} at {corner}")
        entry[1] = max(entry[1], latest)
        entry[2] = max(entry[2], skew)
    for clock in DOMAINS:
        for corner in CORNERS:
            if (corner, clock) not in result:
                fail(f"{path} has no row of {clock} at the {corner} corner")
    return result


# Run the helper on one database
def start_helper(odb, parasitics, dump, log_path):
    for name in ("FLOW_HOME", "PDK_ROOT"):
        if not os.environ.get(name):
            fail(f"{name} is not set")
    cell_liberty = need(os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "lib",
                                     f"sg13g2_stdcell_{TYPICAL}.lib"))
    macro_liberty = need(os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lib",
                                      f"RM_IHPSG13_2P_512x32_c2_bm_bist_{TYPICAL}.lib"))
    spef = need(os.path.join(parasitics, f"{TYPICAL}.spef"))
    environment = dict(os.environ, ORIOLE_ODB=odb, ORIOLE_SPEF=spef, ORIOLE_DUMP=dump,
                       ORIOLE_SDC=need(os.path.join(REPOSITORY, "flow", "oriole_qm_func.sdc")),
                       ORIOLE_CELL_LIBERTY=cell_liberty, ORIOLE_MACRO_LIBERTY=macro_liberty)
    command = ["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", need(HELPER)]
    try:
        log = open(log_path, "w")
        return subprocess.Popen(command, env=environment, stdout=log, stderr=subprocess.STDOUT, text=True,
                                cwd=REPOSITORY)
    except FileNotFoundError:
        fail("openroad is not on PATH")


def finish_helper(process, log_path, label):
    try:
        status = process.wait(timeout=3600)
    except subprocess.TimeoutExpired:
        process.kill()
        fail(f"the helper for {label} ran past an hour")
    output = open(log_path).read()
    errors = [line for line in output.splitlines() if re.match(r"^(Error|\[ERROR|clock_tree_summary: FAIL)", line)]
    if status != 0 or errors or "clock_tree_summary: done" not in output:
        print("\n".join(output.splitlines()[-20:]), file=sys.stderr)
        fail(f"the helper for {label} stopped with status {status}" + (f": {errors[0]}" if errors else ""))


# Read the helper's dump into one summary per domain
def read_dump(path, odb):
    cells = {}
    sinks = {}
    nets = {}
    slews = {}
    counts = None
    with open(path) as handle:
        for line_number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            tag = fields[0]
            where = f"{path}:{line_number}"
            if counts is not None:
                fail(f"{where}: a line after the end line")
            if tag == "database" and len(fields) == 3:
                if os.path.realpath(fields[1]) != os.path.realpath(odb) or int(fields[2]) != os.path.getsize(odb):
                    fail(f"{path} was written from {fields[1]}, not from {odb} as it is now")
            elif tag == "cell" and len(fields) == 8 and fields[4] in ("tree", "gate"):
                cells[fields[2]] = {"domain": fields[1], "master": fields[3], "kind": fields[4], "driver": fields[5]}
            elif tag == "sink" and len(fields) == 6 and fields[3] in ("register", "macro", "other"):
                sinks[fields[2]] = {"domain": fields[1], "kind": fields[3], "master": fields[4], "driver": fields[5]}
            elif tag == "net" and len(fields) == 5:
                nets[fields[2]] = (fields[1], fields[3], number(fields[4], where))
            elif tag == "slew" and len(fields) == 3:
                slews[fields[1]] = number(fields[2], where)
            elif tag == "end" and len(fields) == 5:
                counts = [int(field) for field in fields[1:]]
            else:
                fail(f"{where}: cannot read the line '{line.strip()[:80]}'")
    if counts is None:
        fail(f"{path} has no end line, so the helper did not finish it")
    if counts != [len(cells), len(sinks), len(nets), len(slews)]:
        fail(f"{path} holds other counts than its end line states")
    found = sorted({cell["domain"] for cell in cells.values()} | {net[0] for net in nets.values()})
    if found != sorted(DOMAINS):
        fail(f"the database's clock networks are {found}, not {DOMAINS}")
    for name, sink in sinks.items():
        if sink["kind"] != "other" and name not in slews:
            fail(f"the timer gave no slew at the clock pin {name}")
    return summarize(cells, sinks, nets, slews)


def summarize(cells, sinks, nets, slews):
    depth = {}
    gated = {}

    def depth_of(name):
        if name not in cells:
            return 0
        if name not in depth:
            depth[name] = 1 + depth_of(cells[name]["driver"])
        return depth[name]

    def behind_gate(name):
        if name not in gated:
            driver = cells[name]["driver"]
            gated[name] = driver in cells and (cells[driver]["kind"] == "gate" or behind_gate(driver))
        return gated[name]

    loaded = {cell["driver"] for cell in cells.values()}
    loaded |= {sink["driver"] for sink in sinks.values() if sink["kind"] != "other"}
    domains = {}
    for domain in DOMAINS:
        summary = {"masters": collections.Counter(), "cells": 0, "free": 0, "gated": 0, "dummies": 0,
                   "registers": 0, "macros": 0, "others": 0, "deepest": 0, "nearest": None, "nets": 0, "wire": 0.0,
                   "register_slew": None, "macro_slew": None}
        for name, cell in cells.items():
            if cell["domain"] != domain:
                continue
            where = "gated" if behind_gate(name) else "free"
            summary["masters"][(cell["master"], where)] += 1
            summary["cells"] += 1
            summary[where] += 1
            summary["dummies"] += name not in loaded
        for name, sink in sinks.items():
            if sink["domain"] != domain:
                continue
            if sink["kind"] == "other":
                summary["others"] += 1
                continue
            levels = depth_of(sink["driver"])
            summary["deepest"] = max(summary["deepest"], levels)
            summary["nearest"] = levels if summary["nearest"] is None else min(summary["nearest"], levels)
            key = "register" if sink["kind"] == "register" else "macro"
            summary[f"{key}s"] += 1
            if summary[f"{key}_slew"] is None or slews[name] > summary[f"{key}_slew"][0]:
                summary[f"{key}_slew"] = (slews[name], name)
        for domain_of_net, _driver, length in nets.values():
            if domain_of_net == domain:
                summary["nets"] += 1
                summary["wire"] += length
        domains[domain] = summary
    return domains


def master_order(master):
    match = re.match(r"^sg13g2_([a-z]+?)(\d*sd\d)?_?(\d+)$", master)
    if not match or match.group(1) not in FAMILIES:
        return (len(FAMILIES), 0, master)
    return (FAMILIES.index(match.group(1)), -int(match.group(3)) if match.group(1) != "dlygate" else 0, master)


def table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        for index, cell in enumerate(row):
            lines.append(f"   {'*' if index == 0 else ' '} - {cell}")
    return "\n".join(lines) + "\n"


def change(values, digits):
    if len(values) != 2 or any(value is None for value in values):
        return ""
    difference = values[1] - values[0]
    return f"{difference:+.{digits}f}" if digits else f"{difference:+d}"


# Write one table per domain
def document(columns):
    labels = [column["label"] for column in columns]
    lines = ["Each column is read from a routed database, the typical corner's parasitics in its folder, and the "
             "table of its clock tree log where one is given:", ""]
    for column in columns:
        log = f", clock tree log ``{column['log']}``" if column["log"] else ", no clock tree log"
        lines.append(f"- {column['label']}: ``{column['odb']}``, ``{column['spef']}``{log}")
    lines.append("")
    lines.append("Levels count every buffer, inverter, delay cell and clock gate from the clock port to a register or "
                 "macro clock pin. A clock cell is behind a gate when a clock gate lies between it and the port. A "
                 "dummy load is a clock cell that drives no sink and no clock cell. The wire is the detailed-routed "
                 "length of every net driven by the domain's clock port or by one of its clock cells. Slews are the "
                 "timer's worst rising or falling slew at the typical corner in the ``func`` mode, and skew and "
                 "insertion delay are the worst of the ``func`` and ``shift`` rows of the clock tree log.")
    lines.append("")
    for domain in DOMAINS:
        summaries = [column["domains"][domain] for column in columns]
        rows = []

        def add(title, values, digits=0, text=None):
            cells = text or [("" if value is None else f"{value:.{digits}f}" if digits else str(value))
                             for value in values]
            rows.append([title] + cells + ([change(values, digits)] if len(columns) == 2 else []))

        masters = sorted({key for summary in summaries for key in summary["masters"]},
                         key=lambda key: (master_order(key[0]), key[1] != "free"))
        for master, where in masters:
            add(f"``{master}``, {'free-running' if where == 'free' else 'behind a gate'}",
                [summary["masters"][(master, where)] for summary in summaries])
        add("Clock cells", [summary["cells"] for summary in summaries])
        add("Free-running", [summary["free"] for summary in summaries])
        add("Behind a gate", [summary["gated"] for summary in summaries])
        add("Dummy loads", [summary["dummies"] for summary in summaries])
        add("Register clock pins", [summary["registers"] for summary in summaries])
        if any(summary["macros"] for summary in summaries):
            add("Macro clock pins", [summary["macros"] for summary in summaries])
        if any(summary["others"] for summary in summaries):
            add("Other pins on the clock nets", [summary["others"] for summary in summaries])
        add("Levels to the deepest sink", [summary["deepest"] for summary in summaries])
        add("Levels to the nearest sink", [summary["nearest"] for summary in summaries])
        add("Clock nets", [summary["nets"] for summary in summaries])
        add("Routed clock wire (um)", [round(summary["wire"]) for summary in summaries])
        add("Worst register clock-pin slew, typical (ns)",
            [summary["register_slew"][0] if summary["register_slew"] else None for summary in summaries], 3)
        if any(summary["macro_slew"] for summary in summaries):
            add("Worst macro clock-pin slew, typical (ns)",
                [summary["macro_slew"][0] if summary["macro_slew"] else None for summary in summaries], 3)
        if any(column["skew"] for column in columns):
            for corner in CORNERS:
                for title, index in (("Skew", 2), ("Insertion delay", 1)):
                    values = [column["skew"][(corner, domain)][index] if column["skew"] else None
                              for column in columns]
                    text = [f"{value:.3f}" if value is not None else "no log" for value in values]
                    add(f"{title}, {corner} (ns)", values, 3, text)
        header = ["Item"] + labels + (["Change"] if len(columns) == 2 else [])
        lines.append(table(f"Clock tree of ``{domain}``", header, rows))
        worst = [f"``{summary['register_slew'][1]}`` ({column['label']})"
                 for column, summary in zip(columns, summaries) if summary["register_slew"]]
        lines.append(f"Worst register clock pin: {', '.join(worst)}.")
        lines.append("")
    return "\n".join(lines)


def read_arguments():
    parser = argparse.ArgumentParser(
        description="Clock tree by domain of one routed database, or of two side by side",
        usage="%(prog)s [--label TITLE]... [--output FILE] ODB PARASITICS [LOG]\n       %(prog)s [--label TITLE]... "
              "[--output FILE] --before ODB PARASITICS [LOG] --after ODB PARASITICS [LOG]")
    parser.add_argument("database", nargs="*", help="ODB PARASITICS [LOG]")
    parser.add_argument("--before", nargs="+", metavar="FILE", help="ODB PARASITICS [LOG]")
    parser.add_argument("--after", nargs="+", metavar="FILE", help="ODB PARASITICS [LOG]")
    parser.add_argument("--label", action="append", dest="labels",
                        help="a column title, given once for each database in order")
    parser.add_argument("--output", help="write the tables here instead of to standard output")
    arguments = parser.parse_args()
    if arguments.database and (arguments.before or arguments.after):
        fail("give one database, or --before and --after, not both")
    if arguments.database:
        groups = list(zip(arguments.labels or ["Database"], [arguments.database]))
    elif arguments.before and arguments.after:
        groups = list(zip(arguments.labels or ["Before", "After"], [arguments.before, arguments.after]))
    else:
        fail("give ODB PARASITICS [LOG], or --before and --after")
    if arguments.labels and len(arguments.labels) != len(groups):
        fail(f"give --label {len(groups)} times, once for each database")
    columns = []
    for label, files in groups:
        if len(files) not in (2, 3):
            fail(f"{label} needs ODB PARASITICS [LOG], not {len(files)} names")
        odb = os.path.abspath(need(files[0]))
        if not os.path.isdir(files[1]):
            fail(f"no parasitics folder {files[1]}")
        columns.append({"label": label, "odb": odb, "parasitics": os.path.abspath(files[1]),
                        "spef": need(os.path.join(os.path.abspath(files[1]), f"{TYPICAL}.spef")),
                        "log": os.path.abspath(need(files[2])) if len(files) == 3 else None})
    return arguments, columns


def main():
    arguments, columns = read_arguments()

    # Read the logs first, so that a bad one fails before openroad starts
    for column in columns:
        column["skew"] = None
        if column["log"]:
            progress(f"reading {column['log']}")
            column["skew"] = read_log(column["log"], column["odb"])

    # Run one helper session per database, side by side
    with tempfile.TemporaryDirectory() as scratch:
        running = []
        for index, column in enumerate(columns):
            dump = os.path.join(scratch, f"dump{index}.tsv")
            log_path = os.path.join(scratch, f"helper{index}.log")
            progress(f"running openroad on {column['odb']} with {column['spef']}")
            running.append((column, dump, log_path, start_helper(column["odb"], column["parasitics"], dump, log_path)))
        for column, dump, log_path, process in running:
            finish_helper(process, log_path, column["label"])
            progress(f"reading the clock networks of {column['label']}")
            column["domains"] = read_dump(dump, column["odb"])

    # Hold the log's sink counts to the database's
    for column in columns:
        if not column["skew"]:
            continue
        for domain in DOMAINS:
            summary = column["domains"][domain]
            logged = column["skew"][("slow", domain)][0]
            if logged != summary["registers"] + summary["macros"]:
                fail(f"{column['log']} times {logged} sinks of {domain}, and {column['odb']} has "
                     f"{summary['registers'] + summary['macros']} on its clock network")

    text = document(columns)
    if arguments.output:
        with open(arguments.output, "w") as handle:
            handle.write(text)
        progress(f"wrote {arguments.output}")
    else:
        sys.stdout.write(text)
    progress("done")


if __name__ == "__main__":
    main()
