#!/usr/bin/env python3
# Part rule of release 1.3's bench patch

import argparse
import re
import sys
from pathlib import Path

# Parts of 1.1's bench that the 1.3 patch may change, by file, kind and name.
# The reference model had no APB response before 1.3, so it comes as a new function.
ALLOWED = {
    "tb/oriole_qm_tb.sv": [("localparam", "ID_VALUE"), ("task", "test_registers")],
    "tb/qm_ref_model.sv": [],
}

# A static initializer or a process runs in every bench run, not only in the task that holds it
HAZARD = re.compile(r"\b(static|initial|final|always|always_ff|always_comb|always_latch|assign|bind|defparam)\b")

CONTAINER_START = re.compile(r"^\s*(?:virtual\s+)?(module|package|class|interface|program)\s+(\w+)")
CONTAINER_END = re.compile(r"^\s*end(module|package|class|interface|program)\b")
TASK_START = re.compile(r"^\s*(?:(?:virtual|static|protected|local)\s+)*task\s+(?:(?:automatic|static)\s+)?(\w+)")
FUNCTION_START = re.compile(r"^\s*(?:(?:virtual|static|protected|local)\s+)*function\b(.*?)(\w+)\s*[(;]")
STATEMENT_START = re.compile(r"^\s*(localparam|parameter|typedef)\b")
BLOCK_START = re.compile(r"^\s*(always|always_ff|always_comb|always_latch|initial|final)\b")
HUNK = re.compile(r"^@@ -(\d+)(?:,(\d+))? \+(\d+)(?:,(\d+))? @@")

problems = []


class Undecided(Exception):
    pass


def code_lines(lines):
    """Each line without comments and string contents."""
    result = []
    in_comment = False
    for line in lines:
        code = ""
        i = 0
        while i < len(line):
            if in_comment:
                end = line.find("*/", i)
                if end < 0:
                    i = len(line)
                else:
                    in_comment = False
                    i = end + 2
            elif line.startswith("/*", i):
                in_comment = True
                i += 2
            elif line.startswith("//", i):
                break
            elif line[i] == '"':
                end = i + 1
                while end < len(line) and line[end] != '"':
                    end += 2 if line[end] == "\\" else 1
                code += '""'
                i = end + 1
            else:
                code += line[i]
                i += 1
        result.append(code)
    return result


class Item:
    def __init__(self, kind, name, start):
        self.kind = kind
        self.name = name
        self.start = start
        self.end = None
        self.depth = 0
        self.opened = False

    def label(self):
        return f"{self.kind} {self.name}"


def parse(path, lines):
    """Tasks, functions, parameters, typedefs and processes of a file, and the owner of each line."""
    codes = code_lines(lines)
    items = []
    owner = [None] * (len(lines) + 1)
    containers = []
    current = None
    for number, code in enumerate(codes, start=1):
        if current is None:
            if CONTAINER_END.match(code):
                if not containers:
                    raise Undecided(f"{path} line {number}: end of a container that never began")
                owner[number] = containers.pop()
                continue
            match = CONTAINER_START.match(code)
            if match:
                containers.append(f"{match.group(1)} {match.group(2)}")
                owner[number] = containers[-1]
                continue
            container = containers[-1] if containers else "file scope"
            if TASK_START.match(code):
                current = Item("task", TASK_START.match(code).group(1), number)
            elif re.match(r"^\s*(?:(?:virtual|static|protected|local)\s+)*function\b", code):
                match = FUNCTION_START.match(code)
                if not match:
                    raise Undecided(f"{path} line {number}: a function header without its name")
                current = Item("function", match.group(2), number)
            elif STATEMENT_START.match(code):
                current = Item(STATEMENT_START.match(code).group(1), None, number)
            elif BLOCK_START.match(code):
                keyword = BLOCK_START.match(code).group(1)
                current = Item(keyword, f"at line {number}", number)
            else:
                owner[number] = container
                continue
            items.append(current)
        owner[number] = current
        if current.kind == "task" and re.search(r"\bendtask\b", code):
            current.end = number
        elif current.kind == "function" and re.search(r"\bendfunction\b", code):
            current.end = number
        elif current.kind in ("localparam", "parameter", "typedef"):
            text = " ".join(codes[current.start - 1:number])
            if ";" in code:
                names = re.findall(r"(\w+)\s*=", text) if current.kind != "typedef" else re.findall(r"(\w+)\s*;", text)
                if not names:
                    raise Undecided(f"{path} line {current.start}: a {current.kind} without a name")
                current.name = names[0] if current.kind != "typedef" else names[-1]
                current.end = number
        elif current.kind not in ("task", "function"):
            for word in re.findall(r"\b(begin|end|fork|join|join_any|join_none)\b", code):
                current.depth += 1 if word in ("begin", "fork") else -1
                current.opened = True
            if (current.opened and current.depth == 0) or (not current.opened and ";" in code):
                current.end = number
        if current.end is not None:
            current = None
    if current is not None:
        raise Undecided(f"{path} line {current.start}: {current.kind} {current.name} never ends")
    if containers:
        raise Undecided(f"{path}: {containers[-1]} never ends")
    return items, owner, codes


def part_name(owner):
    return owner.label() if isinstance(owner, Item) else owner


def read_patch(path):
    """Files of a unified diff, each with its hunks as lists of (tag, text)."""
    files = []
    lines = Path(path).read_text().split("\n")
    if lines and lines[-1] == "":
        lines.pop()
    i = 0
    current = None
    while i < len(lines):
        line = lines[i]
        if line.startswith("diff --git ") or line.startswith("index "):
            i += 1
        elif line.startswith("--- ") and i + 1 < len(lines) and lines[i + 1].startswith("+++ "):
            old = line[4:].split("\t")[0]
            new = lines[i + 1][4:].split("\t")[0]
            if old == "/dev/null" or new == "/dev/null":
                raise Undecided(f"{path} adds or deletes a file ({old} to {new})")
            old = re.sub(r"^a/", "", old)
            new = re.sub(r"^b/", "", new)
            if old != new:
                raise Undecided(f"{path} renames {old} to {new}")
            current = {"path": new, "hunks": []}
            files.append(current)
            i += 2
        elif HUNK.match(line) and current is not None:
            match = HUNK.match(line)
            old_start, old_count = int(match.group(1)), int(match.group(2) or 1)
            new_start, new_count = int(match.group(3)), int(match.group(4) or 1)
            body = []
            i += 1
            left, right = old_count, new_count
            while left > 0 or right > 0:
                if i >= len(lines):
                    raise Undecided(f"{path}: hunk at line {old_start} of {current['path']} ends early")
                text = lines[i]
                tag = text[:1]
                if tag == " " or text == "":
                    left -= 1
                    right -= 1
                    tag = " "
                elif tag == "-":
                    left -= 1
                elif tag == "+":
                    right -= 1
                else:
                    raise Undecided(f"{path}: unparsed line in a hunk of {current['path']}: {text}")
                if left < 0 or right < 0:
                    raise Undecided(f"{path}: hunk at line {old_start} of {current['path']} is longer than its header")
                body.append((tag, text[1:]))
                i += 1
            if i < len(lines) and lines[i].startswith("\\"):
                raise Undecided(f"{path}: {current['path']} ends without a newline")
            current["hunks"].append((old_start, new_start, body))
        else:
            raise Undecided(f"{path}: unparsed line: {line}")
    if not files:
        raise Undecided(f"{path} names no file")
    return files


def apply_exactly(path, base, hunks):
    """Apply hunks at their stated lines, and return the new file and the base line of every kept line."""
    result = []
    kept = []
    removed = []
    added = []
    position = 1
    for old_start, new_start, body in hunks:
        start = old_start if any(tag != "+" for tag, _ in body) else old_start + 1
        if start < position:
            raise Undecided(f"{path}: hunks overlap or are out of order at line {old_start}")
        while position < start:
            result.append(base[position - 1])
            kept.append(position)
            position += 1
        if len(result) + 1 != new_start and not (new_start == 0 and not result):
            if any(tag != "-" for tag, _ in body):
                raise Undecided(f"{path}: hunk at line {old_start} names new line {new_start}, expected {len(result) + 1}")
        for tag, text in body:
            if tag in " -":
                if position > len(base) or base[position - 1] != text:
                    raise Undecided(f"{path}: line {position} does not match the hunk at line {old_start}")
                if tag == " ":
                    result.append(text)
                    kept.append(position)
                else:
                    removed.append(position)
                position += 1
            else:
                result.append(text)
                kept.append(None)
                added.append(len(result))
    while position <= len(base):
        result.append(base[position - 1])
        kept.append(position)
        position += 1
    return result, kept, removed, added


def runs(numbers):
    """Consecutive numbers as (first, last) pairs."""
    result = []
    for number in numbers:
        if result and result[-1][1] == number - 1:
            result[-1][1] = number
        else:
            result.append([number, number])
    return result


def shifts(lines, first, last, fixed):
    """Offsets by which a run of equal neighbours can slide and leave the same text."""
    offsets = [0]
    offset = 0
    while last + offset + 1 <= len(lines) and fixed(last + offset + 1) and lines[first + offset - 1] == lines[last + offset]:
        offset += 1
        offsets.append(offset)
    offset = 0
    while first + offset - 1 >= 1 and fixed(first + offset - 1) and lines[last + offset - 1] == lines[first + offset - 2]:
        offset -= 1
        offsets.append(offset)
    return offsets


def check_file(path, base, patched_text, hunks, allowed, base_names):
    base_items, base_owner, _ = parse(f"{path} (base)", base)
    patched, kept, removed, added = apply_exactly(path, base, hunks)
    if patched != patched_text:
        raise Undecided(f"{path}: patch applies the hunks elsewhere than their stated lines (offset or fuzz)")
    new_items, new_owner, new_codes = parse(f"{path} (patched)", patched)

    # Find each allowed part once in the base and once in the patched file
    allowed_base = []
    allowed_new = []
    for kind, name in allowed:
        found = [item for item in base_items if (item.kind, item.name) == (kind, name)]
        if len(found) != 1:
            raise Undecided(f"{path}: {kind} {name} is found {len(found)} times in the base bench")
        allowed_base.append(found[0])
        found = [item for item in new_items if (item.kind, item.name) == (kind, name)]
        if len(found) != 1:
            problems.append(f"{path}: {kind} {name} is found {len(found)} times in the patched bench")
            continue
        allowed_new.append(found[0])
        if kind in ("localparam", "parameter"):
            text = " ".join(new_codes[found[0].start - 1:found[0].end]).strip()
            if found[0].start != found[0].end or text.count(";") != 1 or not text.endswith(";"):
                problems.append(f"{path} line {found[0].start}: {kind} {name} must stay one declaration on one line")

    # Check removed and changed lines
    removed_set = set(removed)
    for first, last in runs(removed):
        fits = any(all(base_owner[line] in allowed_base for line in range(first + offset, last + offset + 1))
                   for offset in shifts(base, first, last, lambda line: line not in removed_set))
        if not fits:
            for line in range(first, last + 1):
                if base_owner[line] not in allowed_base:
                    problems.append(f"{path} line {line} ({part_name(base_owner[line])}) is changed or removed: "
                                    f"{base[line - 1].strip()}")

    # Check added lines: inside an allowed part, or a whole new task or function
    added_set = set(added)
    for number in added:
        if HAZARD.search(new_codes[number - 1]):
            problems.append(f"{path} line {number} of the patched bench adds a static variable or a process: "
                            f"{patched[number - 1].strip()}")
    new_parts = []
    for first, last in runs(added):
        accepted = None
        for offset in shifts(patched, first, last, lambda line: line not in added_set):
            span = range(first + offset, last + offset + 1)
            wrong = []
            for line in span:
                owner = new_owner[line]
                if owner in allowed_new:
                    continue
                if isinstance(owner, Item):
                    whole = owner.kind in ("task", "function") and owner.start in span and owner.end in span
                    if whole and owner.name not in base_names:
                        continue
                elif new_codes[line - 1].strip() == "":
                    continue
                wrong.append(line)
            if not wrong:
                accepted = span
                break
            if offset == 0:
                first_wrong = wrong
        if accepted is None:
            for line in first_wrong:
                problems.append(f"{path} line {line} of the patched bench is added in {part_name(new_owner[line])}, "
                                f"outside the parts that 1.3 may change: {patched[line - 1].strip()}")
        else:
            new_parts += [item.label() for item in new_items if item.start in accepted and item.end in accepted
                          and item not in allowed_new]

    changed = sorted({part_name(base_owner[line]) for line in removed if base_owner[line] in allowed_base} |
                     {part_name(new_owner[line]) for line in added if new_owner[line] in allowed_new})
    print(f"check_bench_patch: {path}: {len(removed)} lines removed, {len(added)} added; "
          f"changed parts: {', '.join(changed) or 'none'}; new: {', '.join(new_parts) or 'none'}")


def main():
    parser = argparse.ArgumentParser(description="Check that a 1.3 bench patch keeps to its allowed parts")
    parser.add_argument("base", help="1.1's bench folder (1.0's tb/ with eco/patches/ applied)")
    parser.add_argument("patched", help="the same folder with the patch applied by patch -p1")
    parser.add_argument("patch")
    args = parser.parse_args()
    try:
        files = read_patch(args.patch)
        base_names = set()
        for source in sorted(Path(args.base, "tb").glob("*.sv")):
            items, _, _ = parse(str(source), source.read_text().split("\n"))
            base_names |= {item.name for item in items}
        for entry in files:
            path = entry["path"]
            if not path.startswith("tb/"):
                raise Undecided(f"{args.patch} changes {path}, outside tb/")
            base_file = Path(args.base, path)
            patched_file = Path(args.patched, path)
            if not base_file.is_file() or not patched_file.is_file():
                raise Undecided(f"{path} is missing from the base or the patched bench")
            base = base_file.read_text().split("\n")
            patched = patched_file.read_text().split("\n")
            check_file(path, base, patched, entry["hunks"], ALLOWED.get(path, []), base_names)
    except (Undecided, OSError, UnicodeDecodeError) as error:
        print(f"check_bench_patch: cannot decide, {error}")
        return 1
    for problem in problems:
        print(f"check_bench_patch: {problem}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
