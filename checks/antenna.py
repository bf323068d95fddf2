# ----------------------------------------------------------------
# antenna.py  Antenna ratios of a layout under a strict reading
# ----------------------------------------------------------------
"""Usage: $PYTHON_EXE checks/antenna.py LAYOUT.gds TOP_CELL"""

import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

# The kit's antenna deck counts any diffusion on a net as a diode at every
# metal step, so a gate whose driver only a higher metal reaches passes at
# the lower steps. The copy written here counts a diode only where the net
# of that step reaches it, and judges every gate against the no-diode
# limits. Partition pins and the gates that partitions drive are the nets
# that need it: the partition abstract carries the gate area behind its
# inputs but no diffusion behind its outputs.
KIT_DECK = "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc"
EDITS = [
    ("area(d) > 0.16 ? 1 : 0", "0"),
    ("{ var =>", '{ "d" => diode, var =>'),
    ("area(#{var}) / area", "area(d) > 0.16 ? 0 : area(#{var}) / area"),
]
SCRIPT_DIR = re.compile(r"^(\s*)script_dir = .*$", re.MULTILINE)

# Ant.b (cumulative metal) and Ant.d (cumulative via) read the ratio of
# their step; every other rule fails on any item.
RATIO_RULES = {"Ant.b": 200.0, "Ant.d": 20.0}
STEP_RATIO = {
    "Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3",
    "Metal4": "sum_m1_m4", "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1",
    "TopMetal2": "sum_m1_tm2", "Via1": "sum_v1", "Via2": "sum_v1_v2",
    "Via3": "sum_v1_v3", "Via4": "sum_v1_v4", "TopVia1": "sum_v1_tv1",
    "TopVia2": "sum_v1_tv2",
}
SHOWN = 20


def fail(message):
    print(f"antenna: FAIL, {message}")
    sys.exit(1)


def write_deck(path):
    kit = os.path.join(os.environ.get("PDK_ROOT", ""), KIT_DECK)
    try:
        with open(kit) as stream:
            deck = stream.read()
    except OSError as error:
        fail(f"cannot read the kit's antenna deck {kit}: {error.strerror}")
    for old, new in EDITS:
        if deck.count(old) != 1:
            fail(f"the kit's antenna deck holds '{old}' {deck.count(old)} times, not once")
        deck = deck.replace(old, new)
    deck, found = SCRIPT_DIR.subn(lambda match: f"{match.group(1)}script_dir = "
                                  f"'{os.path.dirname(kit)}'", deck)
    if found != 1:
        fail(f"the kit's antenna deck sets script_dir {found} times, not once")
    with open(path, "w") as stream:
        stream.write(deck)


def items(report):
    """(rule, values) of every item in a KLayout report database."""
    try:
        root = ElementTree.parse(report).getroot()
    except (OSError, ElementTree.ParseError) as error:
        fail(f"cannot read {report}: {error}")
    categories = [node.findtext("name") for node in root.iter("category")]
    if not any(name and name.startswith("Ant.") for name in categories):
        fail(f"{report} lists no antenna rule")
    found = []
    for item in root.iter("item"):
        rule = (item.findtext("category") or "").strip("'")
        values = {}
        for value in item.iter("value"):
            match = re.match(r"\[#(\w+)\] float: (\S+)", value.text or "")
            if match:
                values[match.group(1)] = float(match.group(2))
        found.append((rule, values))
    return found


def judge(rule, values):
    """Ratio and limit of an item, or its rule alone where no ratio applies."""
    prefix, _, step = rule.partition("_")
    if prefix not in RATIO_RULES:
        return None, None
    key = STEP_RATIO.get(step)
    if key is None or key not in values:
        fail(f"item of {rule} carries no ratio {key}")
    return values[key], RATIO_RULES[prefix]


def main(arguments):
    if len(arguments) != 2:
        print(__doc__)
        return 2
    layout, top = arguments
    if not os.path.isfile(layout):
        fail(f"missing input {layout}")

    work = os.path.join(os.environ.get("CHECK_DIR", "build/checks"), f"antenna_{top}")
    os.makedirs(work, exist_ok=True)
    deck = os.path.join(work, "strict.drc")
    report = os.path.join(work, "antenna.lyrdb")
    log = os.path.join(work, "antenna.log")
    write_deck(deck)
    if os.path.exists(report):
        os.remove(report)

    # Deck
    command = ["klayout", "-b", "-r", os.path.abspath(deck),
               "-rd", f"input={os.path.abspath(layout)}", "-rd", f"topcell={top}",
               "-rd", f"report={os.path.abspath(report)}"]
    with open(log, "w") as stream:
        try:
            done = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT,
                                  timeout=5400)
        except FileNotFoundError:
            fail("klayout not found")
        except subprocess.TimeoutExpired:
            fail(f"the deck did not end within 90 minutes; see {log}")
    if done.returncode != 0:
        fail(f"klayout ended with status {done.returncode}; see {log}")
    if not os.path.isfile(report):
        fail(f"klayout wrote no report; see {log}")

    # Items
    found = items(report)
    lines = []
    for rule, values in found:
        ratio, limit = judge(rule, values)
        if ratio is None:
            lines.append(f"  {rule}")
        else:
            lines.append(f"  {rule}: ratio {ratio:.1f}, limit {limit:.0f}")
    print(f"antenna: {top}, {len(found)} items over the kit's limits, strict reading; "
          f"report {report}")
    for line in lines[:SHOWN]:
        print(line)
    if len(lines) > SHOWN:
        print(f"  ... {len(lines) - SHOWN} more")
    if found:
        fail(f"{len(found)} antenna items in {top}")
    print(f"antenna: PASS, {top}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
