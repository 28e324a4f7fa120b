#!/usr/bin/env python3
"""Copy a stitched netlist with the scan input of its first scan flop tied low."""

import re
import sys
from pathlib import Path

SCAN_DATA = re.compile(r"(\bsg13g2_sdf\w+\s+\S+\s*\([^;]*?\.SCD\()([^)]*)(\))", re.S)


def main():
    source, target = Path(sys.argv[1]), Path(sys.argv[2])
    text = source.read_text()
    match = SCAN_DATA.search(text)
    if not match:
        print(f"cut: no scan flop in {source}")
        return 1
    text = text[:match.start(2)] + "1'b0" + text[match.end(2):]
    target.write_text(text)
    print(f"cut: tied SCD low where it read {match.group(2).strip()}, wrote {target}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
