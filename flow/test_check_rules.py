#!/usr/bin/env python3
"""The yield-rule check must fail on a design that breaks each rule once"""

import os
import subprocess
import sys
import tempfile

FLOW = os.path.dirname(os.path.abspath(__file__))

# A padded scan flop abutting an inverter, a clock trunk routed on Metal2 and
# Metal3, and a signal wire on the reserved Metal5 track at 16.80 um
BAD_DESIGN = """VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rule_breaker ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 30240 ) ;
ROW ROW_0 CoreSite 0 3780 N DO 125 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 0 7560 FS DO 125 BY 1 STEP 480 0 ;
COMPONENTS 4 ;
    - flop sg13g2_sdfrbpq_1 + PLACED ( 4800 3780 ) N ;
    - neighbour sg13g2_inv_1 + PLACED ( 21600 3780 ) N ;
    - root_buffer sg13g2_buf_4 + PLACED ( 4800 7560 ) FS ;
    - leaf_buffer sg13g2_buf_4 + PLACED ( 40320 7560 ) FS ;
END COMPONENTS
PINS 2 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -100 ) ( 100 100 )
        + PLACED ( 0 10000 ) N ;
    - data + NET data + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -100 ) ( 100 100 )
        + PLACED ( 0 20000 ) N ;
END PINS
NETS 4 ;
    - core_clk ( PIN core_clk ) ( root_buffer A ) + USE CLOCK ;
    - trunk ( root_buffer X ) ( leaf_buffer A )
      + ROUTED Metal2 ( 6000 8500 ) ( 6000 20000 )
      NEW Metal3 ( 6000 20000 ) ( 41000 20000 ) + USE CLOCK ;
    - leaf ( leaf_buffer X ) ( flop CLK ) + USE CLOCK ;
    - data ( PIN data ) ( flop D )
      + ROUTED Metal5 ( 1000 16800 ) ( 50000 16800 ) + USE SIGNAL ;
END NETS
END DESIGN
"""

EXPECTED = [
    "reserved tracks: 1 shapes",
    "clock trunks: 2 nets, 2 wires below Metal4 beyond pin access",
    "padding: 1 padded cells, 1 violations",
]


def main():
    with tempfile.TemporaryDirectory() as folder:
        path = os.path.join(folder, "bad.def")
        with open(path, "w") as handle:
            handle.write(BAD_DESIGN)
        print("test_check_rules: running the check on a design that breaks each rule")
        result = subprocess.run([sys.executable, os.path.join(FLOW, "check_rules.py"), path],
                                capture_output=True, text=True)
    print(result.stdout, end="")
    passed = 0
    failed = 0
    for line in EXPECTED:
        if line in result.stdout:
            passed += 1
        else:
            print(f"missing: {line}")
            failed += 1
    if result.returncode == 1:
        passed += 1
    else:
        print(f"exit code {result.returncode}, expected 1")
        failed += 1
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
