#!/usr/bin/env python3
# Sign-off step summary

import argparse
import os
import re
import sys


def read_lines(path):
    if not os.path.exists(path):
        return []
    with open(path, errors="replace") as handle:
        return [line.strip() for line in handle if line.strip()]


def judge(folder, step):
    status = read_lines(os.path.join(folder, step + ".status"))
    lines = read_lines(os.path.join(folder, step + ".log"))
    if not status:
        return False, "-", lines[-1] if lines else "did not run"
    code, seconds = status[0].split()
    minutes, seconds = divmod(int(seconds), 60)
    elapsed = f"{minutes}m{seconds:02d}s"
    verdicts = [line for line in lines if re.search(r"PASS|FAIL|^Error|^\[ERROR", line)]
    detail = verdicts[-1] if verdicts else (lines[-1] if lines else "no output")
    passed = code == "0"

    # Take signoff's own verdict, since it also exits 0 on OPEN and PARTIAL
    if step == "signoff":
        verdicts = [line for line in lines if line.startswith("SIGNOFF ")]
        detail = verdicts[-1] if verdicts else "no verdict line"
        passed = passed and detail.startswith("SIGNOFF PASS")

    # Take the last line of the comparison and of the build
    if step in ("checksums", "build"):
        detail = lines[-1] if lines else "no output"

    if not passed and code != "0" and step != "checksums":
        detail = f"exit {code}, {detail}"
    return passed, elapsed, detail


def main():
    parser = argparse.ArgumentParser(prog="scripts/signoff_summary.py")
    parser.add_argument("--title", help="line printed above the table")
    parser.add_argument("folder", metavar="STEPS_DIR")
    parser.add_argument("steps", nargs="+", metavar="STEP")
    args = parser.parse_args()

    # Print one row a step
    # A passed checksums step means that the release equals its last SIGNOFF
    # PASS, so the steps after it were not needed. A failed or missing one
    # counts as a difference, and every later step must pass.
    print()
    if args.title:
        print(f"signoff: {args.title}")
    print(f"{'step':16} {'result':7} {'time':>8}  detail")
    failed = 0
    equal = False
    for step in args.steps:
        passed, elapsed, detail = judge(args.folder, step)
        if step == "checksums":
            result = "EQUAL" if passed else "DIFFERS"
            equal = passed
        elif equal:
            result = "SKIPPED"
            detail = "not needed, the release equals its last SIGNOFF PASS"
        else:
            result = "PASS" if passed else "FAIL"
            failed += 0 if passed else 1
        if len(detail) > 100:
            detail = detail[:97] + "..."
        print(f"{step:16} {result:7} {elapsed:>8}  {detail}")
    judged = len([step for step in args.steps if step != "checksums"])
    print()
    print(f"signoff: logs in {args.folder}/")
    if failed:
        print(f"signoff: FAIL, {failed} of {judged} steps failed")
        sys.exit(1)
    if equal:
        print("signoff: PASS, not signed off again, since its inputs equal those of its last SIGNOFF PASS")
    else:
        print(f"signoff: PASS, all {judged} steps passed")


if __name__ == "__main__":
    main()
