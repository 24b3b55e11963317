#!/usr/bin/env python3
# Scan port figures of the shift timing models, for the Integration notes' Test section:
# for each corner, the worst scan_in setup and hold, the range of clock-to-output over the
# scan_out bits at a load of 5 fF, and the scan_en setup and hold, each the worse of rise
# and fall. It reads the views that make views writes, and stops on a model that lacks a
# port or an arc, so a figure is never left out.
import argparse
import bisect
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from compare_views import read_liberty  # noqa: E402

LOAD_FF = 5.0
CHAINS = 16


def at_load(indices, values, load):
    """Linear interpolation of a one-dimensional load table"""
    if len(indices) != len(values) or len(values) < 2:
        raise ValueError("a table with fewer than two points or a wrong size")
    position = min(max(bisect.bisect_left(indices, load), 1), len(indices) - 1)
    x0, x1 = indices[position - 1], indices[position]
    y0, y1 = values[position - 1], values[position]
    return y0 + (y1 - y0) * (load - x0) / (x1 - x0)


def load_index(path):
    """The index of template_1, the only output table template that write_timing_model uses"""
    with open(path) as liberty:
        text = liberty.read()
    start = text.find("lu_table_template(template_1)")
    if start < 0:
        raise ValueError(f"{path} has no template_1")
    line = text[start:].split("index_1(", 1)[1].split(")", 1)[0]
    return [float(value) for value in line.strip('"').split(",")]


def constraint(pins, port, kind):
    arcs = pins[port]["arcs"]
    key = ("clk", kind, "")
    if key not in arcs:
        raise ValueError(f"{port} has no {kind} arc to clk")
    tables = arcs[key]
    values = tables.get("rise_constraint", []) + tables.get("fall_constraint", [])
    if not values:
        raise ValueError(f"{port}: {kind} has no values")
    return max(values)


def figures(path):
    pins = read_liberty(path)
    index = load_index(path)
    scan_in = [f"scan_in[{bit}]" for bit in range(CHAINS)]
    scan_out = [f"scan_out[{bit}]" for bit in range(CHAINS)]
    for port in scan_in + scan_out + ["scan_en"]:
        if port not in pins:
            raise ValueError(f"{path} has no port {port}")
    setup = max(constraint(pins, port, "setup_rising") for port in scan_in)
    hold = max(constraint(pins, port, "hold_rising") for port in scan_in)
    outputs = []
    for port in scan_out:
        key = ("clk", "rising_edge", "")
        if key not in pins[port]["arcs"]:
            raise ValueError(f"{port} has no clock-to-output arc")
        tables = pins[port]["arcs"][key]
        outputs.append(max(at_load(index, tables[name], LOAD_FF) for name in ("cell_rise", "cell_fall")))
    return (setup, hold, min(outputs), max(outputs), constraint(pins, "scan_en", "setup_rising"),
            constraint(pins, "scan_en", "hold_rising"))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", required=True, help="folder with mctf_shift_ss.lib, _tt.lib and _ff.lib")
    arguments = parser.parse_args()
    print(f"scan ports: shift models in {arguments.views}, worse of rise and fall, outputs at {LOAD_FF:g} fF")
    print("corner  scan_in setup  scan_in hold  scan_out from clk     scan_en setup  scan_en hold")
    for corner in ("ss", "tt", "ff"):
        path = os.path.join(arguments.views, f"mctf_shift_{corner}.lib")
        try:
            setup, hold, low, high, en_setup, en_hold = figures(path)
        except (OSError, ValueError) as error:
            print(f"scan ports: FAIL {error}")
            return 1
        print(f"{corner.upper():6}  {setup:8.1f} ps    {hold:8.1f} ps   {low:6.1f} to {high:6.1f} ps  "
              f"{en_setup:8.1f} ps    {en_hold:8.1f} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
