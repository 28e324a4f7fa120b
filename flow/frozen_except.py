#!/usr/bin/env python3
"""Frozen-layout settings of an ECO from the stage's list of changes"""

import argparse
import sys


def main():
    parser = argparse.ArgumentParser(description="Write the [frozen] table for an ECO'd level")
    parser.add_argument("changes", help="the ECO stage's eco_changes.txt")
    parser.add_argument("output", help="TOML file to write")
    parser.add_argument("--start", required=True, help="start DEF, relative to the project's root")
    parser.add_argument("--eco", required=True, help="the ECO's folder name under eco/")
    parser.add_argument("--prefix", default="eco_", help="prefix of the ECO's new cell names")
    parser.add_argument("--reason", required=True, help="why the ECO changes what the table lets change")
    arguments = parser.parse_args()

    groups = {"removed": [], "register": [], "clock": [], "spare": []}
    with open(arguments.changes) as changes:
        for line in changes:
            words = line.split()
            if len(words) not in (2, 3):
                sys.exit(f"frozen_except: unreadable line in {arguments.changes}: {line.rstrip()}")
            kind, name = words[:2]
            master = words[2] if len(words) == 3 else ""
            if kind == "added" and name.startswith(f"{arguments.prefix}clkbuf_"):
                groups["clock"].append(name)
            elif kind == "added" and master.startswith("sg13g2_dfr"):
                groups["register"].append(name)
            elif kind == "spare" and master.startswith("sg13g2_dfr"):
                groups["spare"].append(name)
            elif kind == "removed":
                groups[kind].append(name)
            elif kind not in ("added", "spare", "displaced"):
                sys.exit(f"frozen_except: unknown kind {kind} in {arguments.changes}")
    comments = {
        "removed": "Gates that the patch leaves without loads, swept",
        "register": "Registers that the fix adds, each a new sink of the clock tree",
        "clock": "Leaf buffers beside existing leaves, for the new registers, where no leaf within reach had room",
        "spare": "Spare reset flops of the spare field, whose clock pins are tied low",
    }
    lines = [f"# Frozen layout of the top's ECO {arguments.eco} against the routed layout it starts from.",
             "# Written by flow/frozen_except.py from the ECO stage's list of changes",
             f"# (make eco-frozen-{arguments.eco}); do not edit by hand.",
             "[frozen]",
             f'start = "{arguments.start}"',
             'keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]',
             "except = ["]
    for kind in ("removed", "register", "clock", "spare"):
        lines.append(f"  # {comments[kind]} ({len(groups[kind])})")
        for name in sorted(groups[kind]):
            lines.append(f'  "{name}",')
    lines.append("]")
    lines.append(f'reason = "{arguments.reason}"')
    with open(arguments.output, "w") as output:
        output.write("\n".join(lines) + "\n")
    print(f"frozen_except: {sum(len(names) for names in groups.values())} names in {arguments.output}")


if __name__ == "__main__":
    main()
