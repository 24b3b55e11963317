#!/usr/bin/env python3
"""Write the views' copies of the sequential Liberty with the clock gates' clock arcs unconditional.

Each ICG cell of the kit has two falling CLK to GCLK arcs, one with the condition
(ENA) + (!ENA * SE) and one with (!ENA * !SE). With scan_en held at 1 by the shift mode's
case analysis, OpenSTA then propagates no clock through any clock gate: in the shift
sessions every register behind a gate was unclocked, so write_timing_model found no check at
scan_in and no clock-to-output at scan_out. In this copy the first arc has no condition, so
the clock passes a gate whose SE is 1, as it does in the cell. With SE at 0 the arc was
already active whenever ENA may be 1, so the functional views are unchanged. Only the views
read this copy, which is written into the build folder.

usage: clock_gate_lib.py KIT_LIB_DIR OUT_DIR
"""

import glob
import os
import re
import sys

GATES_PER_LIBRARY = 10
CONDITIONAL_ARC = re.compile(
    r'(timing \(\) \{\s*related_pin : "CLK";\s*sdf_cond : "\(ENA\) \| \(~ENA & SE\)";\s*'
    r'timing_sense : positive_unate;\s*timing_type : combinational_fall;\s*)'
    r'when : "\(ENA\) \+ \(!ENA \* SE\)";\s*'
)


def main():
    if len(sys.argv) != 3:
        raise SystemExit(__doc__)
    kit_dir, out_dir = sys.argv[1:]
    sources = sorted(glob.glob(os.path.join(kit_dir, "asap7sc7p5t_SEQ_*.lib")))
    if not sources:
        raise SystemExit(f"clock_gate_lib: no sequential Liberty in {kit_dir}")
    os.makedirs(out_dir, exist_ok=True)

    for source in sources:
        with open(source) as f:
            text = f.read()
        text, patched = CONDITIONAL_ARC.subn(r"\1", text)
        if patched != GATES_PER_LIBRARY:
            raise SystemExit(f"clock_gate_lib: {patched} clock arcs changed in {source}, expected {GATES_PER_LIBRARY}")
        target = os.path.join(out_dir, os.path.basename(source))
        with open(target, "w") as f:
            f.write(f"/* Written by flow/clock_gate_lib.py from {source}: */\n")
            f.write("/* the ICG cells' CLK to GCLK fall arc has no when condition. */\n")
            f.write(text)
        print(f"clock_gate_lib: {patched} clock arcs made unconditional in {target}")


if __name__ == "__main__":
    main()
