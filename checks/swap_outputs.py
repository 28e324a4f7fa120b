#!/usr/bin/env python3
"""Swap two registers' outputs in a netlist"""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Write a copy of a gate netlist in which two registers drive each other's output nets")
    parser.add_argument("netlist")
    parser.add_argument("first", help="register name, as the RTL gives it")
    parser.add_argument("second", help="register name, as the RTL gives it")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    text = open(arguments.netlist).read()

    # find each register's instance and the net on its Q pin
    found = {}
    for register in (arguments.first, arguments.second):
        pattern = re.compile(r"\n\s*sg13g2_\w+\s+\\" + re.escape(register) + r"(\$\S*)?\s+\((.*?)\);", re.S)
        matches = list(pattern.finditer(text))
        if len(matches) != 1:
            sys.exit(f"swap_outputs: FAIL: {len(matches)} instances of {register} in {arguments.netlist}")
        body = matches[0]
        output = re.search(r"\.Q\((.*?)\)", body.group(2), re.S)
        if output is None:
            sys.exit(f"swap_outputs: FAIL: {register} has no Q pin")
        found[register] = (body.start(2) + output.start(1), body.start(2) + output.end(1), output.group(1))

    # rewrite the later instance first, so that the earlier offsets stay valid
    first, second = found[arguments.first], found[arguments.second]
    edits = sorted([(first[0], first[1], second[2]), (second[0], second[1], first[2])], reverse=True)
    for start, end, net in edits:
        text = text[:start] + net + text[end:]
    open(arguments.out, "w").write(text)
    print(f"swap_outputs: {arguments.first} now drives {second[2].strip()}, {arguments.second} drives {first[2].strip()}")


if __name__ == "__main__":
    main()
