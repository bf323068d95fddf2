#!/usr/bin/python3
# ----------------------------------------------------------------
# ir_shared.py  Static drop of partition and top per rail
# ----------------------------------------------------------------
"""Usage: checks/ir_shared.py [PARTITION_REPORT TOP_REPORT]"""

import json
import re
import sys

# The drops of the two levels add, and the specification allows 3% of the
# supply per rail in all.
LIMIT_PCT = 3.0
DEFAULTS  = ["build/signoff/dec_channel/report.json", "build/signoff/linnet_dec/report.json"]
LEVELS    = ["dec_channel", "linnet_dec"]
DROP      = re.compile(r"^\s*(-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?) %")


class Unreadable(Exception):
    pass


def drops(path, level):
    """Drop of each rail in percent of the supply, from one sign-off report."""
    try:
        with open(path) as stream:
            report = json.load(stream)
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error.strerror}")
    except json.JSONDecodeError as error:
        raise Unreadable(f"{path} is not JSON: {error}")

    name = str(report.get("name", ""))
    if name != level and not name.startswith(level + "-"):
        raise Unreadable(f"{path} is the report of {name or 'no design'}, not of {level}")
    check = report.get("checks", {}).get("ir")
    if not isinstance(check, dict):
        raise Unreadable(f"{path} has no ir check")
    items = [item for item in check.get("items", []) if str(item.get("name", "")).startswith("drop/")]
    if not items:
        raise Unreadable(f"{path} has no drop figure (ir check {check.get('status', 'without a status')})")

    found = {}
    for item in items:
        rail = item["name"][len("drop/"):]
        text = str(item.get("text", ""))
        match = DROP.match(text)
        if item.get("status") == "error" or not match:
            raise Unreadable(f"{path} gives no drop for {rail}: {text or 'no text'}")
        found[rail] = float(match.group(1))
    return found


def main(arguments):
    paths = arguments if arguments else DEFAULTS
    if len(paths) != 2:
        print(__doc__)
        return 2

    levels = []
    for path, level in zip(paths, LEVELS):
        try:
            levels.append(drops(path, level))
        except Unreadable as error:
            print(f"ir_shared: FAIL, {error}")
            return 1
    partition, top = levels

    # Rails
    failures = []
    rows = []
    for rail in sorted(set(partition) | set(top)):
        if rail not in partition or rail not in top:
            failures.append(f"{rail} has a drop at one level only")
            continue
        total = partition[rail] + top[rail]
        rows.append((total, rail))
        line = f"{rail:10s} partition {partition[rail]:6.3f} %   top {top[rail]:6.3f} %   sum {total:6.3f} %"
        if total > LIMIT_PCT:
            failures.append(f"{rail} {total:.3f} % over {LIMIT_PCT:g} %")
            line += "   over"
        print(line)

    worst = f"worst rail {max(rows)[1]} {max(rows)[0]:.3f} % of {LIMIT_PCT:g} %" if rows else "no rail in both reports"
    if failures or not rows:
        print(f"ir_shared: FAIL, {worst}; " + "; ".join(failures or ["nothing to add"]))
        return 1
    print(f"ir_shared: PASS, {worst}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
