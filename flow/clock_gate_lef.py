#!/usr/bin/env python3
"""Write the flow's copy of a standard-cell LEF with the clock gates' CLK pins on M2 only.

The kit's larger clock gates (ICGx2p67DC to ICGx8DC) join the CLK pin's M1 fingers with an
M2 bar through V1 cuts inside the cell. Given the M1 fingers as pin shapes, the detailed
router reached the pin with a V1 cut of its own on the finger beside the end cuts, 18 nm
corner to corner from them, and the DRC deck's rule V1.S.2 asks 23 nm there, a rule the
technology LEF does not carry. All five V1.S.2 markers of the second layout were of that
kind. In this copy the CLK pin keeps its M2 bar and its V1 cuts, and the M1 fingers become
obstructions, so the router reaches the pin on the bar. The cell, its GDS and its Liberty are
unchanged; only the flow reads this copy, which is written into the build folder.

usage: clock_gate_lef.py KIT_LEF OUT_LEF
"""

import re
import sys

GATE = re.compile(r"^ICGx\w*DC_ASAP7_75t_\w+$")


def patch(lines):
    out = []
    macro = None
    in_clk = False
    layer = None
    moved = {}
    patched = 0
    i = 0
    while i < len(lines):
        line = lines[i]
        words = line.split()
        if words[:1] == ["MACRO"]:
            macro = words[1] if GATE.match(words[1]) else None
            moved = []
        elif macro and words[:2] == ["PIN", "CLK"]:
            in_clk = True
        elif macro and in_clk and words[:2] == ["END", "CLK"]:
            in_clk = False
        elif macro and in_clk and words[:1] == ["LAYER"]:
            layer = words[1]
            if layer == "M1":
                i += 1
                while i < len(lines) and lines[i].split()[:1] == ["RECT"]:
                    moved.append(lines[i])
                    i += 1
                continue
        elif macro and words[:1] == ["OBS"]:
            if not moved:
                raise SystemExit(f"clock_gate_lef: {macro} has no M1 shapes on CLK")
            out.append(line)
            out.append("    LAYER M1 ;\n")
            out.extend(moved)
            patched += 1
            i += 1
            continue
        out.append(line)
        i += 1
    return out, patched


def main():
    if len(sys.argv) != 3:
        raise SystemExit(__doc__)
    with open(sys.argv[1]) as f:
        lines = f.readlines()
    out, patched = patch(lines)
    if patched == 0:
        raise SystemExit(f"clock_gate_lef: no clock gate patched in {sys.argv[1]}")
    with open(sys.argv[2], "w") as f:
        f.write(f"# Written by flow/clock_gate_lef.py from {sys.argv[1]}:\n")
        f.write("# the CLK pins of the ICGx*DC clock gates are on M2 only, their M1 fingers are obstructions.\n")
        f.writelines(out)
    print(f"clock_gate_lef: {patched} clock gates patched in {sys.argv[2]}")


if __name__ == "__main__":
    main()
