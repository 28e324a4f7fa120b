#!/usr/bin/env python3
"""Copy a routed DEF file for sign-off, with open nets' wires in order

The router writes each net's wire segments in its own order, and OpenROAD's
DEF reader, which sign-off's extraction uses, joined one net of the top only
in part, although its segments touch (run record Release 1.2 sign-off). This
extracts the DEF with OpenROAD, and for each net that comes out open it
writes the plain two-point segments first, each from its lower end to its
upper end and in ascending order, then its vias, patches and other paths in
the order given. The shapes stay the same, so the GDS and the design do not
change. Other nets are copied as they are, because the same order breaks
some nets that the router's order keeps whole. The copy is extracted again,
and the script fails if a net is still open.

Usage: order_def_wires.py IN.def OUT.def RULES LEF...
"""
import re
import shutil
import subprocess
import sys
from pathlib import Path

CHECKER = Path(__file__).resolve().parent.parent / "checks" / "open_nets.py"

SEGMENT = re.compile(r"^(\S+) \( (-?\d+) (-?\d+) \) \( (\*|-?\d+) (\*|-?\d+) \)$")


def order_net(lines):
    start = next((index for index, line in enumerate(lines) if line.lstrip().startswith("+ ROUTED ")), None)
    if start is None:
        return lines, 0

    # the routing runs from '+ ROUTED' through the NEW lines that follow
    end = start + 1
    while end < len(lines) and lines[end].lstrip().startswith("NEW "):
        end += 1
    closing = lines[end - 1].rstrip().endswith(";")

    segments = []
    others = []
    for line in lines[start:end]:
        text = line.strip()
        if text.endswith(";"):
            text = text[:-1].rstrip()
        text = re.sub(r"^(\+ ROUTED|NEW) ", "", text)
        match = SEGMENT.match(text)
        if match is None:
            others.append(text)
            continue
        layer, x1, y1, x2, y2 = match.groups()
        first = (int(x1), int(y1))
        second = (first[0] if x2 == "*" else int(x2), first[1] if y2 == "*" else int(y2))
        segments.append((min(first, second), max(first, second), layer))

    paths = []
    for low, high, layer in sorted(segments):
        x2 = "*" if high[0] == low[0] else str(high[0])
        y2 = "*" if high[1] == low[1] else str(high[1])
        paths.append(f"{layer} ( {low[0]} {low[1]} ) ( {x2} {y2} )")
    paths += others

    routed = [("      + ROUTED " if index == 0 else "      NEW ") + path + "\n" for index, path in enumerate(paths)]
    if closing:
        routed[-1] = routed[-1].rstrip("\n") + " ;\n"
    return lines[:start] + routed + lines[end:], len(segments)


def extract_open_nets(deffile, rules, lefs, folder):
    """Extract a DEF with OpenROAD and return the names of its open nets."""
    script = folder / "extract.tcl"
    spef = folder / (Path(deffile).stem + ".spef")
    script.write_text("".join(f"read_lef {lef}\n" for lef in lefs)
                      + f"read_def {deffile}\n"
                      + "define_process_corner -ext_model_index 0 X\n"
                      + f"extract_parasitics -ext_model_file {rules}\n"
                      + f"write_spef {spef}\n")
    log = folder / (Path(deffile).stem + ".log")
    with open(log, "w") as handle:
        subprocess.run(["openroad", "-exit", "-no_init", "-threads", "4", str(script)],
                       stdout=handle, stderr=subprocess.STDOUT, check=True)
    result = subprocess.run([sys.executable, str(CHECKER), str(spef)], capture_output=True, text=True)
    if result.returncode not in (0, 1):
        raise RuntimeError(f"open-net check of {spef} failed: {result.stdout}{result.stderr}")
    print(result.stdout.splitlines()[0])
    return {line.split()[-1] for line in result.stdout.splitlines() if line.startswith("open_nets: open net ")}


def copy_ordered(source, target, chosen):
    nets = 0
    segments = 0
    in_nets = False
    net = []

    def flush(writer):
        nonlocal nets, segments
        name = net[0].split()[1]
        if name in chosen:
            ordered, count = order_net(net)
            nets += 1
            segments += count
            writer.writelines(ordered)
        else:
            writer.writelines(net)

    with open(source) as reader, open(target, "w") as writer:
        for line in reader:
            if line.startswith("NETS "):
                in_nets = True
            elif in_nets and line.startswith("END NETS"):
                if net:
                    flush(writer)
                    net = []
                in_nets = False
            elif in_nets:
                if line.lstrip().startswith("- ") and net:
                    flush(writer)
                    net = []
                net.append(line)
                continue
            writer.write(line)
    return nets, segments


def main():
    if len(sys.argv) < 5:
        print(__doc__.strip().splitlines()[-1], file=sys.stderr)
        return 2
    source, target, rules = sys.argv[1:4]
    lefs = sys.argv[4:]
    folder = Path(target).parent / "def_order"
    folder.mkdir(parents=True, exist_ok=True)

    # nets that OpenROAD reads open in the router's order
    chosen = extract_open_nets(source, rules, lefs, folder)
    if not chosen:
        shutil.copyfile(source, target)
        print(f"order_def_wires: no open net, {target} copied as written")
        return 0

    nets, segments = copy_ordered(source, target, chosen)
    print(f"order_def_wires: {segments} segments of {nets} open nets ordered: {' '.join(sorted(chosen))}")
    left = extract_open_nets(target, rules, lefs, folder)
    if left:
        print(f"order_def_wires: FAIL: nets still open in {target}: {' '.join(sorted(left))}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
