#!/usr/bin/env python3
"""The ECO patch must give new logic only where a register's next state changed, and the comparison must fail on a wrong ECO"""

import os
import subprocess
import sys
import tempfile

FLOW = os.path.dirname(os.path.abspath(__file__))

# Two registers: the first takes a AND b, the second a XOR b. The new netlist
# keeps the first in other gates (a NOR of the inverted inputs) and changes
# the second to a OR b.
BASE = """module tiny(clk, rst_n, a, b, q0, q1);
  input clk;
  input rst_n;
  input a;
  input b;
  output q0;
  output q1;
  wire n0;
  wire n1;
  sg13g2_and2_1 g0 (.A(a), .B(b), .X(n0));
  sg13g2_xor2_1 g1 (.A(a), .B(b), .X(n1));
  sg13g2_dfrbpq_1 \\r0$_DFF_PN0_  (.CLK(clk), .D(n0), .RESET_B(rst_n), .Q(q0));
  sg13g2_dfrbpq_1 \\r1$_DFF_PN0_  (.CLK(clk), .D(n1), .RESET_B(rst_n), .Q(q1));
endmodule
"""

NEW = """module tiny(clk, rst_n, a, b, q0, q1);
  input clk;
  input rst_n;
  input a;
  input b;
  output q0;
  output q1;
  wire na;
  wire nb;
  wire n0;
  wire n1;
  sg13g2_inv_1 i0 (.A(a), .Y(na));
  sg13g2_inv_1 i1 (.A(b), .Y(nb));
  sg13g2_nor2_1 g0 (.A(na), .B(nb), .Y(n0));
  sg13g2_or2_1 g1 (.A(a), .B(b), .X(n1));
  sg13g2_dfrbpq_1 \\r0$_DFF_PN0_  (.CLK(clk), .D(n0), .RESET_B(rst_n), .Q(q0));
  sg13g2_dfrbpq_1 \\r1$_DFF_PN0_  (.CLK(clk), .D(n1), .RESET_B(rst_n), .Q(q1));
endmodule
"""


def run(*arguments):
    return subprocess.run([sys.executable, *arguments], capture_output=True, text=True)


def main():
    failures = 0
    with tempfile.TemporaryDirectory() as folder:
        base = os.path.join(folder, "base.v")
        new = os.path.join(folder, "new.v")
        patch = os.path.join(folder, "patch.tcl")
        open(base, "w").write(BASE)
        open(new, "w").write(NEW)

        print("test_eco_patch: patch from a netlist in which one register changes")
        result = run(os.path.join(FLOW, "eco_patch.py"), base, new, patch)
        print(result.stdout + result.stderr)
        text = open(patch).read() if os.path.exists(patch) else ""
        if result.returncode != 0 or "changed r1: D" not in result.stdout or "changed r0" in result.stdout:
            print("FAIL: the patch should change r1 alone")
            failures += 1
        if "eco_add_cell eco_cell_1 sg13g2_or2_1" not in text or "eco_connect {r1$_DFF_PN0_} D {new eco_net_1}" not in text:
            print("FAIL: the patch should add one OR gate into r1")
            failures += 1

        print("test_eco_patch: comparison of the old netlist with the new, which must fail")
        result = run(os.path.join(FLOW, "eco_verify.py"), new, base)
        print(result.stdout + result.stderr)
        if result.returncode == 0 or "r1/D differs" not in result.stdout:
            print("FAIL: the comparison passed a netlist whose r1 is wrong")
            failures += 1

        print("test_eco_patch: comparison of the new netlist with itself, which must pass")
        result = run(os.path.join(FLOW, "eco_verify.py"), new, new)
        print(result.stdout + result.stderr)
        if result.returncode != 0:
            print("FAIL: the comparison failed two equal netlists")
            failures += 1

    if failures:
        print(f"test_eco_patch: {failures} failures")
        sys.exit(1)
    print("test_eco_patch: the patch and the comparison behave as expected")


if __name__ == "__main__":
    main()
