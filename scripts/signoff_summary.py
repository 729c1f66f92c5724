#!/usr/bin/env python3
# Sign-off step summary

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
        return False, "-", "did not run"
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

    if not passed and code != "0":
        detail = f"exit {code}, {detail}"
    return passed, elapsed, detail


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: scripts/signoff_summary.py STEPS_DIR STEP...")
    folder = sys.argv[1]
    steps = sys.argv[2:]

    # Print one row a step
    print()
    print(f"{'step':16} {'result':6} {'time':>8}  detail")
    failed = 0
    for step in steps:
        passed, elapsed, detail = judge(folder, step)
        if not passed:
            failed += 1
        if len(detail) > 100:
            detail = detail[:97] + "..."
        print(f"{step:16} {'PASS' if passed else 'FAIL':6} {elapsed:>8}  {detail}")
    print()
    print(f"signoff: logs in {folder}/")
    if failed:
        print(f"signoff: FAIL, {failed} of {len(steps)} steps failed")
        sys.exit(1)
    print(f"signoff: PASS, all {len(steps)} steps passed")


if __name__ == "__main__":
    main()
