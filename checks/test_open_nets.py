#!/usr/bin/env python3
"""Open-net check on made-up SPEF files"""
import subprocess
import sys
import tempfile
from pathlib import Path

HEAD = "*SPEF \"IEEE 1481-1998\"\n*NAME_MAP\n*1 whole\n*2 cut\n\n"
WHOLE = "*D_NET *1 0.1\n*CONN\n*I *10:X O\n*I *11:A I\n*CAP\n1 *1:1 0.1\n*RES\n1 *10:X *1:1 1.0\n2 *1:1 *11:A 1.0\n*END\n\n"
CUT = "*D_NET *2 0.1\n*CONN\n*I *12:X O\n*I *13:A I\n*CAP\n1 *2:1 0.1\n*RES\n1 *12:X *2:1 1.0\n2 *2:2 *13:A 1.0\n*END\n\n"


def run(text):
    with tempfile.TemporaryDirectory() as folder:
        path = Path(folder) / "test.spef"
        path.write_text(text)
        result = subprocess.run([sys.executable, str(Path(__file__).parent / "open_nets.py"), str(path)],
                                capture_output=True, text=True)
    return result.returncode, result.stdout


def main():
    failures = 0
    for name, text, code, needle in [
        ("whole net", HEAD + WHOLE, 0, "0 of 1 nets open"),
        ("net cut from its driver", HEAD + WHOLE + CUT, 1, "open net cut"),
        ("file with no net", HEAD, 2, ""),
    ]:
        returned, output = run(text)
        passed = returned == code and needle in output
        print(f"open_nets on a {name}: exit {returned}, {'as expected' if passed else 'WRONG'}")
        failures += not passed
    print("open_nets self-test " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
