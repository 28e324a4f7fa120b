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
    arguments = parser.parse_args()

    groups = {"removed": [], "register": [], "clock": [], "spare": []}
    with open(arguments.changes) as changes:
        for line in changes:
            words = line.split()
            if len(words) not in (2, 3):
                sys.exit(f"frozen_except: unreadable line in {arguments.changes}: {line.rstrip()}")
            kind, name = words[:2]
            master = words[2] if len(words) == 3 else ""
            if kind == "added" and name.startswith("eco_clkbuf_"):
                groups["clock"].append(name)
            elif kind == "added" and master.startswith("sg13g2_dfr"):
                groups["register"].append(name)
            elif kind == "spare" and master.startswith("sg13g2_dfr"):
                groups["spare"].append(name)
            elif kind == "removed":
                groups[kind].append(name)
            elif kind not in ("added", "spare", "displaced"):
                sys.exit(f"frozen_except: unknown kind {kind} in {arguments.changes}")
    if not groups["register"]:
        sys.exit(f"frozen_except: {arguments.changes} adds no register, which this release's fix does")

    comments = {
        "removed": "Gates of the old flush cone that the patch leaves without loads, swept",
        "register": "Registers that the fix adds, each a new sink of the clock tree",
        "clock": "Leaf buffers beside existing leaves, for the new registers, where no leaf within reach had room",
        "spare": "Spare reset flops of the spare field, whose clock pins are tied low",
    }
    lines = ["# Frozen layout of the top's ECO on the routed release 1.2 layout.",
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
    lines.append('reason = "The fix of design review row R-46 adds four registers to the host FIFO and changes the cones '
                 'of its flush, so the gates that the old cone no longer uses are removed, the new registers join the '
                 'core and host clock trees (through leaf buffers added beside existing leaves where no leaf within reach had room), '
                 'and the spare field adds reset flops whose clock pins are tied low"')
    with open(arguments.output, "w") as output:
        output.write("\n".join(lines) + "\n")
    print(f"frozen_except: {sum(len(names) for names in groups.values())} names in {arguments.output}")


if __name__ == "__main__":
    main()
