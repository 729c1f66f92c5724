#!/usr/bin/env python3
# Sign-off input checksums of a release

import argparse
import glob
import hashlib
import json
import os
import re
import sys
import tomllib

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


class InputError(Exception):
    pass


def locate(path, build):
    if build and path.startswith("build/"):
        return os.path.join(build, path[len("build/"):])
    return os.path.join(ROOT, path)


def expand(path, variables):
    def value(match):
        name = match.group(1) or match.group(2)
        if name in variables:
            return str(variables[name])
        if name in ("PDK_ROOT", "FLOW_HOME") and os.environ.get(name):
            return os.environ[name]
        raise InputError(f"cannot resolve ${name} in {path}")
    return re.sub(r"\$\{(\w+)\}|\$(\w+)", value, path)


def matches(path, build):
    if not glob.has_magic(path):
        return [path]
    base = locate("build/", build) if path.startswith("build/") else ROOT
    found = sorted(glob.glob(locate(path, build)))
    if not found:
        raise InputError(f"{path} matches no file")
    prefix = "build/" if path.startswith("build/") else ""
    return [prefix + os.path.relpath(name, base) for name in found]


def as_list(value):
    if value is None:
        return []
    return value if isinstance(value, list) else [value]


def read_toml(path, source):
    try:
        with open(source, "rb") as handle:
            return tomllib.load(handle)
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise InputError(f"cannot read {path}: {error}")


# Read a configuration and every file that it includes
def read_configuration(path, source, build):
    tables = []
    pending = [(path, source)]
    seen = []
    while pending:
        name, file = pending.pop(0)
        if name in seen:
            continue
        seen.append(name)
        table = read_toml(name, file)
        tables.append(table)
        for include in as_list(table.get("include")):
            for included in matches(include, build):
                pending.append((included, locate(included, build)))
    variables = {}
    for table in tables:
        variables.update(table.get("vars", {}))
    return seen, tables, variables


# Files that the design description names
def design_sources(description):
    names = list(description.get("files", [])) + as_list(description.get("model"))
    bench = description.get("bench", {})
    names += list(bench.get("files", [])) + list(bench.get("data", []))
    folders = list(description.get("inc", [])) + list(bench.get("inc", []))
    return names, folders


def folder_files(folder, build):
    base = locate(folder, build)
    if not os.path.isdir(base):
        raise InputError(f"{folder} is not a folder")
    found = []
    for parent, _, files in os.walk(base):
        for file in files:
            found.append(os.path.join(folder, os.path.relpath(os.path.join(parent, file), base)))
    return sorted(found)


# List the sign-off inputs of one configuration
# The GDS is left out, because it holds the date on which it was written and
# differs on every rebuild. The database that it is written from is compared
# instead, and a rebuild keeps it equal byte for byte.
def sign_off_inputs(config, source, build):
    configs, tables, variables = read_configuration(config, source, build)
    inputs = list(configs)
    designs = []
    for table in tables:
        designs += as_list(table.get("design"))
        for mode in table.get("mode", []):
            for sdc in as_list(mode.get("sdc")):
                inputs += matches(expand(sdc, variables), build)
        files = table.get("files", {})
        for key in ("synth", "odb"):
            for name in as_list(files.get(key)):
                inputs += matches(expand(name, variables), build)
        start = table.get("frozen", {}).get("start")
        if start:
            inputs += matches(expand(start, variables), build)
    if not designs:
        raise InputError(f"{config} names no design description")
    for design in designs:
        design = expand(design, variables)
        inputs.append(design)
        try:
            with open(locate(design, build)) as handle:
                description = json.load(handle)
        except (OSError, json.JSONDecodeError) as error:
            raise InputError(f"cannot read {design}: {error}")
        names, folders = design_sources(description)
        for name in names:
            inputs += matches(expand(name, variables), build)
        for folder in folders:
            inputs += folder_files(expand(folder, variables), build)
    unique = []
    for name in inputs:
        if name not in unique:
            unique.append(name)
    return unique


def checksum(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def read_list(path):
    sections = {}
    header = {}
    current = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if line.startswith("# ") and ": " in line:
                key, value = line[2:].split(": ", 1)
                header[key] = value
            if not line.strip() or line.startswith("#"):
                continue
            if line.startswith("[") and line.endswith("]"):
                current = sections.setdefault(line[1:-1], {})
                continue
            fields = line.split()
            if current is None or len(fields) != 2 or not re.fullmatch(r"[0-9a-f]{64}", fields[0]):
                raise InputError(f"{path}:{number}: cannot read '{line}'")
            current[fields[1]] = fields[0]
    return header, sections


# Write the checksum list of every configuration
def write(args):
    lines = [
        f"# Checksums of the sign-off inputs at run {args.run}",
        "# Generated by scripts/release_checksums.py (make release-checksums), not edited by hand",
        "# Command: " + " ".join(["scripts/release_checksums.py"] + sys.argv[1:]),
        f"# Run: {args.run}",
    ]
    for config in args.configs:
        print(f"release_checksums: listing the inputs of {config}")
        inputs = sign_off_inputs(config, locate(config, None), args.build)
        lines += ["", f"[{config}]"]
        for name in inputs:
            source = locate(name, args.build)
            if not os.path.isfile(source):
                raise InputError(f"{name} is missing ({source})")
            lines.append(f"{checksum(source)}  {name}")
        print(f"release_checksums: {len(inputs)} inputs of {config}")
    with open(args.write, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"release_checksums: wrote {args.write}")


# Compare one configuration's inputs with the list
def check(args):
    if len(args.configs) != 1:
        raise InputError("--check takes one configuration")
    config = args.configs[0]
    name = args.as_name or config
    header, sections = read_list(args.check)
    run = header.get("Run", "unnamed")
    print(f"release_checksums: comparing the inputs of {name} with run {run} in {args.check}")
    if name not in sections:
        raise InputError(f"{args.check} has no checksums of {name}")
    listed = sections[name]
    inputs = sign_off_inputs(name, locate(config, None), args.build)
    differ = []
    for path in inputs:
        source = locate(config, None) if path == name else locate(path, args.build)
        if path not in listed:
            verdict = "new input"
        elif not os.path.isfile(source):
            verdict = "missing"
        elif checksum(source) != listed[path]:
            verdict = "differs"
        else:
            verdict = "equal"
        print(f"release_checksums: {verdict:9} {path}")
        if verdict != "equal":
            differ.append(f"{path} ({verdict})")
    for path in listed:
        if path not in inputs:
            print(f"release_checksums: {'dropped':9} {path}")
            differ.append(f"{path} (no longer an input)")
    total = len(set(inputs) | set(listed))
    if differ:
        named = ", ".join(differ[:3]) + (f" and {len(differ) - 3} more" if len(differ) > 3 else "")
        print(f"release_checksums: DIFFERS, {len(differ)} of {total} inputs of {name} differ from run {run}: {named}")
        return 1
    print(f"release_checksums: EQUAL, all {total} inputs of {name} equal those of run {run}")
    return 0


def main():
    parser = argparse.ArgumentParser(
        prog="scripts/release_checksums.py",
        description="List and compare the sign-off inputs of sign-off configurations.")
    parser.add_argument("configs", nargs="+", metavar="CONFIG")
    parser.add_argument("--build", help="read paths under build/ from this folder")
    action = parser.add_mutually_exclusive_group(required=True)
    action.add_argument("--write", metavar="LIST", help="write the checksums of every CONFIG to LIST")
    action.add_argument("--check", metavar="LIST", help="compare the inputs of CONFIG with LIST")
    parser.add_argument("--run", help="run that the written checksums come from")
    parser.add_argument("--as", dest="as_name", metavar="CONFIG",
                        help="with --check, compare the given file as if it were this configuration")
    args = parser.parse_args()
    if args.write and not args.run:
        parser.error("--write needs --run")
    if args.as_name and not args.check:
        parser.error("--as goes with --check")

    # A comparison that cannot run counts as a difference
    try:
        if args.write:
            write(args)
            return 0
        return check(args)
    except (InputError, OSError) as error:
        if args.check:
            print(f"release_checksums: DIFFERS, the comparison cannot run: {error}")
        else:
            print(f"release_checksums: FAIL, {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
