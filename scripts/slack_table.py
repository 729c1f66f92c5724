#!/usr/bin/env python3
"""Slack by clock from a signoff run."""

import argparse
import csv
import os
import re
import sys

CHECKS = {
    ("max", "setup"): "setup",
    ("max", "output setup"): "setup",
    ("min", "hold"): "hold",
    ("min", "output hold"): "hold",
    ("max", "recovery"): "recovery",
    ("min", "removal"): "removal",
}
CLOCKS = ["core_clk", "line_clk", "lan_clk", "apb_clk", "max delay"]


def fail(message):
    print(f"slack_table: FAIL, {message}")
    sys.exit(1)


def objects(row, kind):
    return [word[len(kind):] for column in row for word in column.split() if word.startswith(kind)]


def instance(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else None


# Read one mode and corner
# Each endpoint is given the clock of its own register. Clock gate enables
# and output ports take the clock of the register that launches into them,
# and inputs the clock of their input delay.
def read_corner(path):
    sinks = {}
    port_clocks = {}
    max_delay_ports = set()
    slacks = []
    with open(path, newline="") as handle:
        for number, row in enumerate(csv.reader(handle, delimiter="\t"), 1):
            if not row:
                continue
            if row[0] == "sink":
                if len(row) != 4:
                    fail(f"{path}:{number}: cannot read the sink line")
                sinks.setdefault(instance(row[2]), {})[row[2].rsplit("/", 1)[1]] = row[1]
            elif row[0] == "sdc" and row[1] in ("set_input_delay", "set_output_delay"):
                clocks = objects(row, "clocks:")
                ports = objects(row, "ports:")
                if len(clocks) != 1 or not ports:
                    fail(f"{path}:{number}: cannot read the port delay")
                for port in ports:
                    port_clocks[port] = clocks[0]
            elif row[0] == "sdc" and row[1] == "set_max_delay":
                max_delay_ports.update(objects(row, "ports:"))
            elif row[0] == "slack":
                if len(row) != 7:
                    fail(f"{path}:{number}: cannot read the slack line")
                slacks.append((number, row))
    if not sinks or not slacks:
        fail(f"{path} holds no clock sinks or no slack")

    def clock_of(pin):
        name = instance(pin)
        if name is None:
            return port_clocks.get(pin)
        pins = sinks.get(name)
        if not pins:
            return None
        if len(pins) == 1:
            return next(iter(pins.values()))
        side = pin.rsplit("/", 1)[1][:2]
        return pins.get(f"{side}CLK")

    worst = {}
    for number, row in slacks:
        _, side, kind, _, value, endpoint, startpoint = row
        check = CHECKS.get((side, kind))
        if check is None:
            fail(f"{path}:{number}: unknown check '{side} {kind}'")
        clock = clock_of(endpoint) or clock_of(startpoint)
        if clock is None and "/" not in startpoint and startpoint in max_delay_ports:
            clock = "max delay"
        if clock is None:
            fail(f"{path}:{number}: no clock for {endpoint} from {startpoint}")
        slack = float(value)
        key = (clock, check)
        if key not in worst or slack < worst[key][0]:
            worst[key] = (slack, endpoint)
    return worst


def main():
    parser = argparse.ArgumentParser(description="Worst slack of each clock and check in a signoff run")
    parser.add_argument("signoff_out", help="the --out folder of a signoff run")
    parser.add_argument("--corners", default="slow_1p08V_125C,fast_1p32V_m40C")
    parser.add_argument("--modes", default="func,shift")
    arguments = parser.parse_args()

    columns = []
    tables = {}
    for mode in arguments.modes.split(","):
        for corner in arguments.corners.split(","):
            path = os.path.join(arguments.signoff_out, "timing", mode, corner, "sta.tsv")
            if not os.path.isfile(path):
                fail(f"no {path}")
            print(f"slack_table: reading {path}", file=sys.stderr)
            tables[(mode, corner)] = read_corner(path)
            columns.append((mode, corner))

    # Print one row per clock and check
    header = ["Clock", "Check"] + [f"{mode} {re.sub(r'_.*', '', corner)}" for mode, corner in columns]
    rows = []
    for clock in CLOCKS:
        for check in ("setup", "hold", "recovery", "removal"):
            cells = []
            for column in columns:
                entry = tables[column].get((clock, check))
                cells.append(f"{entry[0]:.3f}" if entry else "none")
            if clock == "max delay" and set(cells) == {"none"}:
                continue
            rows.append([clock, check] + cells)
    widths = [max(len(str(row[index])) for row in rows + [header]) for index in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    print(rule)
    print(" ".join(text.ljust(width) for text, width in zip(header, widths)))
    print(rule)
    for row in rows:
        print(" ".join(text.ljust(width) for text, width in zip(row, widths)))
    print(rule)


if __name__ == "__main__":
    main()
