#!/usr/bin/env python3
# Differences between two releases' hand-off views: the LEF abstract (size, every pin,
# the obstructions) and a timing model (each port's arcs, their types and their values).
# The differences are reported, not judged: the script fails only when a file cannot be
# read, with --require-same-interface when the interface itself differs (LEF size, pins or
# obstructions, ports, directions or arc types), or, with --selftest, when it misses a
# difference planted in a copy.
import argparse
import os
import re
import shutil
import sys

TABLES = ("cell_rise", "cell_fall", "rise_transition", "fall_transition", "rise_constraint", "fall_constraint")
INTERFACE = ("size", "pins_removed", "pins_added", "pins_changed", "obs_layers_changed", "ports_removed", "ports_added",
             "direction_changed", "arc_types_changed")


def progress(message):
    print(f"compare_views: {message}", flush=True)


# LEF abstract

def read_lef(path):
    """SIZE, pins (direction, use, shapes) and obstructions (shapes by layer) of the macro"""
    with open(path) as lef:
        lines = lef.read().splitlines()
    size = None
    pins = {}
    obstructions = {}
    pin = None
    section = None
    layer = None
    for number, raw in enumerate(lines, 1):
        line = raw.strip()
        if not line or line.startswith("#"):
            continue
        words = line.rstrip(";").split()
        if words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN" and section is None:
            pin = words[1]
            pins[pin] = {"direction": None, "use": None, "shapes": []}
            section = "pin"
        elif words[0] == "END" and section == "pin" and len(words) > 1 and words[1] == pin:
            section = None
            pin = None
        elif words[0] == "OBS":
            section = "obs"
        elif words[0] == "END" and section == "obs" and len(words) == 1:
            section = None
        elif section == "pin" and words[0] == "DIRECTION":
            pins[pin]["direction"] = words[1]
        elif section == "pin" and words[0] == "USE":
            pins[pin]["use"] = words[1]
        elif words[0] == "LAYER" and section in ("pin", "obs"):
            layer = words[1]
        elif words[0] == "RECT" and section in ("pin", "obs"):
            if layer is None:
                raise ValueError(f"{path}:{number}: RECT before any LAYER")
            rect = tuple(round(float(value), 4) for value in words[1:5])
            if section == "pin":
                pins[pin]["shapes"].append((layer, rect))
            else:
                obstructions.setdefault(layer, []).append(rect)
    if size is None:
        raise ValueError(f"{path} has no SIZE")
    if not pins:
        raise ValueError(f"{path} has no PIN")
    for shapes in (pin["shapes"] for pin in pins.values()):
        shapes.sort()
    for rects in obstructions.values():
        rects.sort()
    return size, pins, obstructions


def compare_lef(old_path, new_path, lines):
    """Differences as counts by kind, with one line each in lines"""
    old_size, old_pins, old_obs = read_lef(old_path)
    new_size, new_pins, new_obs = read_lef(new_path)
    counts = {"size": 0, "pins_removed": 0, "pins_added": 0, "pins_changed": 0, "obs_layers_changed": 0}
    lines.append(f"LEF SIZE: {old_size[0]:g} x {old_size[1]:g} um, then {new_size[0]:g} x {new_size[1]:g} um")
    if old_size != new_size:
        counts["size"] = 1
    for name in sorted(set(old_pins) - set(new_pins)):
        counts["pins_removed"] += 1
        lines.append(f"LEF pin removed: {name}")
    for name in sorted(set(new_pins) - set(old_pins)):
        counts["pins_added"] += 1
        lines.append(f"LEF pin added: {name}")
    for name in sorted(set(old_pins) & set(new_pins)):
        old, new = old_pins[name], new_pins[name]
        if old != new:
            counts["pins_changed"] += 1
            lines.append(f"LEF pin changed: {name}: {old} then {new}")
    lines.append(f"LEF pins: {len(old_pins)}, then {len(new_pins)}")
    for layer in sorted(set(old_obs) | set(new_obs)):
        old, new = old_obs.get(layer, []), new_obs.get(layer, [])
        if old != new:
            counts["obs_layers_changed"] += 1
            gone = len(set(old) - set(new))
            came = len(set(new) - set(old))
            lines.append(f"LEF obstruction on {layer}: {len(old)} rectangles, then {len(new)} "
                         f"({gone} not in the second, {came} not in the first)")
    lines.append(f"LEF obstruction layers: {len(old_obs)}, then {len(new_obs)}, "
                 f"{counts['obs_layers_changed']} of them differ")
    return counts


# Liberty timing model

def block_end(text, start):
    depth = 1
    position = start
    while depth:
        if position >= len(text):
            raise ValueError("unbalanced braces")
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
        position += 1
    return position


def read_liberty(path):
    """Each pin: direction, capacitance and arcs keyed by (related pin, timing type, sense)"""
    with open(path) as liberty:
        text = liberty.read()
    if not re.search(r'^\s*cell\s*\(\s*"?mctf"?\s*\)', text, re.MULTILINE):
        raise ValueError(f"{path} has no cell mctf")
    pins = {}
    for match in re.finditer(r'\bpin\s*\(\s*"?([^")]+)"?\s*\)\s*\{', text):
        name = match.group(1)
        body = text[match.end():block_end(text, match.end())]
        direction = re.search(r"direction\s*:\s*(\w+)\s*;", body)
        if direction is None:
            raise ValueError(f"{path}: pin {name} has no direction")
        capacitance = re.search(r"\bcapacitance\s*:\s*([-0-9.eE]+)\s*;", body)
        arcs = {}
        for timing in re.finditer(r"\btiming\s*\(\s*\)\s*\{", body):
            group = body[timing.end():block_end(body, timing.end())]
            related = re.search(r'related_pin\s*:\s*"?([^";]+)"?\s*;', group)
            kind = re.search(r'timing_type\s*:\s*"?(\w+)"?\s*;', group)
            if kind is None:
                raise ValueError(f"{path}: pin {name} has a timing group without timing_type")
            if related is None and not kind.group(1).endswith("clock_tree_path"):
                raise ValueError(f"{path}: pin {name} has a {kind.group(1)} arc without related_pin")
            sense = re.search(r'timing_sense\s*:\s*"?(\w+)"?\s*;', group)
            key = (related.group(1) if related else "", kind.group(1), sense.group(1) if sense else "")
            tables = {}
            for table in re.finditer(r"\b(" + "|".join(TABLES) + r")\s*\([^)]*\)\s*\{", group):
                table_body = group[table.end():block_end(group, table.end())]
                values = re.search(r'values\s*\(([^)]*)\)', table_body)
                if values is None:
                    raise ValueError(f"{path}: pin {name}, {key[1]} {table.group(1)} has no values")
                numbers = [float(value) for value in re.findall(r"[-+]?\d+\.?\d*(?:[eE][-+]?\d+)?", values.group(1))]
                tables[table.group(1)] = numbers
            if key in arcs:
                raise ValueError(f"{path}: pin {name} has two arcs {key}")
            arcs[key] = tables
        pins[name] = {
            "direction": direction.group(1),
            "capacitance": float(capacitance.group(1)) if capacitance else None,
            "arcs": arcs,
        }
    if not pins:
        raise ValueError(f"{path} has no pins")
    return pins


def compare_liberty(old_path, new_path, lines, tolerance):
    """Differences in ports, arc types and arc values, with one line each in lines"""
    old_pins = read_liberty(old_path)
    new_pins = read_liberty(new_path)
    counts = {"ports_removed": 0, "ports_added": 0, "direction_changed": 0, "arc_types_changed": 0,
              "values_changed": 0}
    for name in sorted(set(old_pins) - set(new_pins)):
        counts["ports_removed"] += 1
        lines.append(f"Liberty port removed: {name}")
    for name in sorted(set(new_pins) - set(old_pins)):
        counts["ports_added"] += 1
        lines.append(f"Liberty port added: {name}")
    deltas = {}
    moves = {}
    worst = {}
    capacitance = []
    for name in sorted(set(old_pins) & set(new_pins)):
        old, new = old_pins[name], new_pins[name]
        if old["direction"] != new["direction"]:
            counts["direction_changed"] += 1
            lines.append(f"Liberty direction changed: {name}: {old['direction']} then {new['direction']}")
        if old["capacitance"] is not None and new["capacitance"] is not None:
            capacitance.append(new["capacitance"] - old["capacitance"])
        if set(old["arcs"]) != set(new["arcs"]):
            counts["arc_types_changed"] += 1
            gone = sorted(set(old["arcs"]) - set(new["arcs"]))
            came = sorted(set(new["arcs"]) - set(old["arcs"]))
            lines.append(f"Liberty arcs changed: {name}: without {gone}, with {came}")
        for key in sorted(set(old["arcs"]) & set(new["arcs"])):
            for table in sorted(set(old["arcs"][key]) | set(new["arcs"][key])):
                before = old["arcs"][key].get(table)
                after = new["arcs"][key].get(table)
                if before is None or after is None or len(before) != len(after):
                    counts["arc_types_changed"] += 1
                    lines.append(f"Liberty table changed shape: {name} {key[1]} {table}")
                    continue
                change = max(abs(b - a) for a, b in zip(before, after))
                index = max(range(len(before)), key=lambda i: abs(after[i] - before[i]))
                signed = after[index] - before[index]
                group = (key[1], table)
                deltas.setdefault(group, []).append(signed)
                moves.setdefault(group, []).append((abs(signed), name, before[index], after[index]))
                if change > tolerance:
                    counts["values_changed"] += 1
                if group not in worst or change > abs(worst[group][1]):
                    worst[group] = (name, signed)
    for group in sorted(deltas):
        values = deltas[group]
        mean = sum(values) / len(values)
        name, signed = worst[group]
        lines.append(f"Liberty {group[0]} {group[1]}: {len(values)} ports, change mean {mean:+.2f}, "
                     f"range {min(values):+.2f} to {max(values):+.2f}, largest {signed:+.2f} at {name}")
    for group in sorted(moves):
        for _, name, before, after in sorted(moves[group], reverse=True)[:5]:
            if before != after:
                lines.append(f"Liberty moved: {group[0]} {group[1]} at {name}: {before:.2f} then {after:.2f}")
    if capacitance:
        largest = max(capacitance, key=abs)
        lines.append(f"Liberty pin capacitance: {len(capacitance)} ports, change mean "
                     f"{sum(capacitance) / len(capacitance):+.4f}, largest {largest:+.4f}")
    lines.append(f"Liberty ports: {len(old_pins)}, then {len(new_pins)}; arcs whose values moved more than "
                 f"{tolerance:g}: {counts['values_changed']}")
    return counts


# Netlists: delay cells between each input port and the first cell that is not a buffer

def read_input_chains(path):
    """For each input port, the hold delay cells (HB*) on its buffer chain to the first logic cell"""
    with open(path) as netlist:
        text = netlist.read()
    readers = {}
    for cell, connections in re.findall(r"^\s*(\w+)\s+\\?\S+\s*\((.*?)\);", text, re.MULTILINE | re.DOTALL):
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*?)\)", connections)}
        for pin, net in pins.items():
            if pin not in ("Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"):
                readers.setdefault(net.lstrip("\\"), []).append((cell, pins))
    ports = []
    for width, names in re.findall(r"^\s*input\s+(\[\d+:\d+\])?\s*([^;]+);", text, re.MULTILINE):
        for name in (name.strip() for name in names.split(",")):
            if width:
                high, low = (int(value) for value in width[1:-1].split(":"))
                ports += [f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
            else:
                ports.append(name)
    if not ports:
        raise ValueError(f"{path} declares no input")
    chains = {}
    for port in ports:
        net, delay_cells = port, 0
        for _ in range(64):
            loads = readers.get(net, [])
            if len(loads) != 1 or not re.match(r"(BUF|HB)", loads[0][0]):
                break
            if loads[0][0].startswith("HB"):
                delay_cells += 1
            net = loads[0][1].get("Y", "").lstrip("\\")
        chains[port] = delay_cells
    return chains


def compare_netlists(old_path, new_path, lines):
    old, new = read_input_chains(old_path), read_input_chains(new_path)
    changes = {}
    for port in sorted(set(old) & set(new)):
        change = new[port] - old[port]
        changes[change] = changes.get(change, 0) + 1
        if change:
            lines.append(f"netlist delay cells on {port}'s input chain: {old[port]} then {new[port]}")
    summary = ", ".join(f"{count} ports {change:+d}" for change, count in sorted(changes.items()))
    lines.append(f"netlist hold delay cells on the input chains, change by port: {summary}")
    return {"input_chains_changed": sum(count for change, count in changes.items() if change)}


def compare(arguments, report):
    lines = []
    counts = {}
    counts.update(compare_lef(arguments.old_lef, arguments.new_lef, lines))
    counts.update(compare_liberty(arguments.old_lib, arguments.new_lib, lines, arguments.tolerance))
    if getattr(arguments, "old_netlist", None) and getattr(arguments, "new_netlist", None):
        counts.update(compare_netlists(arguments.old_netlist, arguments.new_netlist, lines))
    summary = ", ".join(f"{key} {value}" for key, value in counts.items())
    lines.append(f"summary: {summary}")
    if report:
        with open(report, "w") as sink:
            sink.write(f"# {arguments.old_lef} / {arguments.old_lib}\n# against {arguments.new_lef} / {arguments.new_lib}\n")
            sink.write("\n".join(lines) + "\n")
    return counts, lines


def interface_changes(counts):
    """The kinds of difference that change the interface, with their counts"""
    return [f"{key} {counts[key]}" for key in INTERFACE if counts.get(key)]


# Self-test: a copy with one planted difference of each kind, a delay cell on an input's
# chain made a buffer among them when a netlist is given

def selftest(arguments):
    folder = arguments.selftest
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    failures = 0

    same = argparse.Namespace(old_lef=arguments.new_lef, new_lef=arguments.new_lef, old_lib=arguments.new_lib,
                              new_lib=arguments.new_lib, tolerance=arguments.tolerance,
                              old_netlist=arguments.new_netlist, new_netlist=arguments.new_netlist)
    counts, _ = compare(same, None)
    if any(counts.values()):
        progress(f"self-test FAIL: a file against itself gives {counts}")
        failures += 1
    else:
        progress("self-test: each file against itself shows no difference")

    with open(arguments.new_lef) as source:
        lef = source.read()
    with open(arguments.new_lib) as source:
        lib = source.read()

    # A pin moved by 0.144 um
    match = re.search(r"(PIN (\S+)\n(?:.*\n)*?\s*RECT\s+)([-0-9.]+)(\s+)([-0-9.]+)(\s+)([-0-9.]+)", lef)
    moved = (lef[:match.start(3)] + f"{float(match.group(3)) + 0.144:g}" + match.group(4) + match.group(5)
             + match.group(6) + f"{float(match.group(7)) + 0.144:g}" + lef[match.end(7):])
    # An obstruction rectangle dropped
    obs = re.search(r"\n\s*OBS\n\s*LAYER \S+ ;\n(\s*RECT [^\n]*\n)", moved)
    moved = moved[:obs.start(1)] + moved[obs.end(1):]
    # A SIZE grown by one site
    moved = re.sub(r"SIZE ([-0-9.]+) BY", lambda m: f"SIZE {float(m.group(1)) + 0.054:g} BY", moved, count=1)
    bad_lef = os.path.join(folder, "moved.lef")
    with open(bad_lef, "w") as sink:
        sink.write(moved)

    # One port's setup arc made a hold arc, and another port's first value raised by 5 ps
    changed = re.sub(r"timing_type : setup_rising;", "timing_type : hold_falling;", lib, count=1)
    values = [m for m in re.finditer(r'values\("([-0-9.]+)"\)', changed)]
    target = values[len(values) // 2]
    changed = changed[:target.start(1)] + f"{float(target.group(1)) + 5:.5f}" + changed[target.end(1):]
    bad_lib = os.path.join(folder, "changed.lib")
    with open(bad_lib, "w") as sink:
        sink.write(changed)

    # A delay cell that reads an input port made a buffer
    bad_netlist = None
    if arguments.new_netlist:
        with open(arguments.new_netlist) as source:
            netlist = source.read()
        chains = read_input_chains(arguments.new_netlist)
        for port in sorted(port for port, count in chains.items() if count):
            delay = re.search(r"^(\s*)HB\w+(\s+\S+\s*\(\s*\.A\(" + re.escape(port) + r"\))", netlist, re.MULTILINE)
            if delay:
                netlist = netlist[:delay.start()] + delay.group(1) + "BUFx2_ASAP7_75t_R" + delay.group(2) + netlist[delay.end():]
                bad_netlist = os.path.join(folder, "buffered.v")
                with open(bad_netlist, "w") as sink:
                    sink.write(netlist)
                break
        if bad_netlist is None:
            progress("self-test FAIL: no delay cell reads an input port, nothing to plant")
            failures += 1

    planted = argparse.Namespace(old_lef=arguments.new_lef, new_lef=bad_lef, old_lib=arguments.new_lib,
                                 new_lib=bad_lib, tolerance=arguments.tolerance,
                                 old_netlist=arguments.new_netlist if bad_netlist else None, new_netlist=bad_netlist)
    counts, lines = compare(planted, os.path.join(folder, "planted.txt"))
    expected = {"size": 1, "pins_changed": 1, "obs_layers_changed": 1, "arc_types_changed": 1, "values_changed": 1}
    if arguments.new_netlist:
        expected["input_chains_changed"] = 1
    for key, value in expected.items():
        if counts.get(key) != value:
            progress(f"self-test FAIL: {key} is {counts.get(key)}, planted {value}")
            failures += 1
        else:
            progress(f"self-test: planted {key} found")

    # The interface check fails on the size, the pin, the obstruction and the arc type, and
    # not on the raised value or the delay cell
    changes = interface_changes(counts)
    wanted = [f"{key} 1" for key in INTERFACE if key in expected]
    if changes != wanted:
        progress(f"self-test FAIL: the interface check found {changes}, planted {wanted}")
        failures += 1
    else:
        progress(f"self-test: the interface check fails on the planted copy: {', '.join(changes)}")
    if failures:
        progress(f"self-test FAIL: {failures} planted differences missed")
        return 1
    progress("self-test PASS: every planted difference found, none in a file against itself")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--old-lef", required=True)
    parser.add_argument("--new-lef", required=True)
    parser.add_argument("--old-lib", required=True)
    parser.add_argument("--new-lib", required=True)
    parser.add_argument("--old-netlist", help="earlier netlist, for the delay cells on each input's chain")
    parser.add_argument("--new-netlist")
    parser.add_argument("--tolerance", type=float, default=0.5, help="ps or fF below which a value counts as unmoved")
    parser.add_argument("--report", help="file for the full list of differences")
    parser.add_argument("--require-same-interface", action="store_true",
                        help="fail when the LEF size, pins or obstructions, the ports or the arc types differ")
    parser.add_argument("--selftest", help="folder for the self-test's copies")
    arguments = parser.parse_args()
    for path in (arguments.old_lef, arguments.new_lef, arguments.old_lib, arguments.new_lib,
                 *(path for path in (arguments.old_netlist, arguments.new_netlist) if path)):
        if not os.path.isfile(path):
            progress(f"FAIL: {path} is missing")
            return 2
    try:
        if arguments.selftest:
            return selftest(arguments)
        counts, lines = compare(arguments, arguments.report)
    except ValueError as error:
        progress(f"FAIL: {error}")
        return 2
    for line in lines:
        if not line.startswith(("netlist delay cells on", "LEF pin changed", "LEF pin added", "LEF pin removed", "Liberty arcs changed",
                                "Liberty port added", "Liberty port removed", "Liberty moved", "Liberty direction", "Liberty table")):
            progress(line)
    progress(f"{sum(counts.values())} differences; full list in {arguments.report}" if arguments.report
             else f"{sum(counts.values())} differences")
    if arguments.require_same_interface:
        changes = interface_changes(counts)
        if changes:
            progress(f"FAIL: the interface differs: {', '.join(changes)}")
            return 1
        progress("PASS: LEF size, pins and obstructions, ports and arc types are the same")
    return 0


if __name__ == "__main__":
    sys.exit(main())
