# Floorplan and scan check
import argparse
import os
import re
import sys

import odb

import spares

WEST_GROUP = ["u_cur0_y", "u_cur0_c", "u_cur1", "u_lvl2"]
EAST_GROUP = ["u_hist1", "u_hist0_y", "u_hist0_c"]
SIGNAL_LAYERS = {"M1", "M2", "M3", "M4", "M5", "M6", "M7"}
SUPPLY_LAYERS = {"M1", "M2", "M8", "M9"}
PHYSICAL_TYPES = {"CORE_WELLTAP", "ENDCAP", "CORE_SPACER", "CORE_ANTENNACELL"}

# Released outline in um, from the LEF abstract of release 1.0.1 (SIZE 302.454 BY 153.900)
# and the rows of its floorplan
RELEASED_DIE = (0.0, 0.0, 302.454, 153.900)
RELEASED_CORE = (2.160, 2.160, 300.294, 151.740)


class Check:
    def __init__(self, quiet=False):
        self.failures = []
        self.details = {}
        self.quiet = quiet

    def expect(self, condition, name, detail=""):
        self.details[name] = detail
        if not condition:
            self.failures.append(f"{name}: {detail}")
        if not self.quiet:
            print(f"check_floorplan: {'pass' if condition else 'FAIL'} {name}" + (f" ({detail})" if detail else ""))
        return condition


def read_settings(path):
    settings = {}
    with open(path) as config:
        for line in config:
            match = re.match(r"^set (\w+) (\S+)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def um(block, value):
    return value / block.getDbUnitsPerMicron()


def box_text(block, box):
    return f"({um(block, box.xMin()):.3f}, {um(block, box.yMin()):.3f}) - ({um(block, box.xMax()):.3f}, {um(block, box.yMax()):.3f})"


def macros_by_wrapper(block):
    found = {}
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            found[re.split(r"[./]", inst.getName())[0]] = inst
    return found


def overlaps(a, b):
    return a.xMin() < b.xMax() and b.xMin() < a.xMax() and a.yMin() < b.yMax() and b.yMin() < a.yMax()


def check_settings(check, settings):
    check.expect(settings.get("max_layer") == "M7", "signal layers end at M7", f"max_layer {settings.get('max_layer')}")
    check.expect({settings.get("strap_layer_horizontal"), settings.get("strap_layer_vertical")} == {"M8", "M9"},
                 "power straps on M8 and M9")
    check.expect(settings.get("pin_map") == "flow/pin_map.txt", "pins from the pin map", f"pin_map {settings.get('pin_map')}")
    check.expect(settings.get("scan_chains") == "16", "16 scan chains set")


def box_um(block, box):
    return tuple(round(um(block, value), 3) for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))


def released_text(box):
    return f"({box[0]:.3f}, {box[1]:.3f}) - ({box[2]:.3f}, {box[3]:.3f})"


def check_outline(check, block, stage):
    die = block.getDieArea()
    check.expect(box_um(block, die) == RELEASED_DIE, "die equals the released outline",
                 f"{box_text(block, die)} against {released_text(RELEASED_DIE)}")
    check.expect(box_um(block, block.getCoreArea()) == RELEASED_CORE, "core equals the released core",
                 f"{box_text(block, block.getCoreArea())} against {released_text(RELEASED_CORE)}")
    ratio = die.dx() / die.dy()
    check.expect(1.8 <= ratio <= 2.2, "outline near 2:1", f"{um(block, die.dx()):.2f} x {um(block, die.dy()):.2f} um, {ratio:.2f}:1")

    core = block.getCoreArea()
    used = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() in PHYSICAL_TYPES:
            continue
        used += master.getWidth() * master.getHeight()
    utilization = 100.0 * used / (core.dx() * core.dy())
    if stage == "floorplan":
        check.expect(abs(utilization - 54.0) <= 1.0, "starting utilization about 54%", f"{utilization:.1f}%")
    else:
        check.expect(utilization <= 75.0, "placed utilization at most 75%", f"{utilization:.1f}%")


def check_macros(check, block, settings):
    macros = macros_by_wrapper(block)
    expected = WEST_GROUP + EAST_GROUP
    check.expect(sorted(macros) == sorted(expected), "seven macros under their wrappers", ", ".join(sorted(macros)))
    core = block.getCoreArea()
    centre = (core.xMin() + core.xMax()) / 2
    grid = block.getDataBase().getTech().getManufacturingGrid()
    halo = int(float(settings.get("macro_halo", "2.0")) * block.getDbUnitsPerMicron())

    for wrapper, inst in sorted(macros.items()):
        box = inst.getBBox()
        check.expect(inst.getOrient() == "MX", f"{wrapper} mirrored about x", inst.getOrient())
        check.expect(inst.isFixed(), f"{wrapper} fixed", inst.getPlacementStatus())
        inside = box.xMin() >= core.xMin() and box.xMax() <= core.xMax() and box.yMin() >= core.yMin() and box.yMax() <= core.yMax()
        check.expect(inside, f"{wrapper} inside the core", box_text(block, box))
        check.expect(core.yMax() - box.yMax() <= 0.1 * block.getDbUnitsPerMicron(), f"{wrapper} on the north edge",
                     f"top {um(block, box.yMax()):.3f}, core top {um(block, core.yMax()):.3f}")
        on_grid = box.xMin() % grid == 0 and box.yMin() % grid == 0
        check.expect(on_grid, f"{wrapper} on the manufacturing grid")
        side = "west" if wrapper in WEST_GROUP else "east"
        x_centre = (box.xMin() + box.xMax()) / 2
        check.expect((x_centre < centre) == (side == "west"), f"{wrapper} {side} of centre")

    for group in (WEST_GROUP, EAST_GROUP):
        present = [macros[name] for name in group if name in macros]
        xs = [inst.getBBox().xMin() for inst in present]
        check.expect(xs == sorted(xs), "macro order west to east", " ".join(group))

    names = sorted(macros)
    for first in range(len(names)):
        for second in range(first + 1, len(names)):
            a = macros[names[first]].getBBox()
            b = macros[names[second]].getBBox()
            if overlaps(a, b):
                check.expect(False, "macros do not overlap", f"{names[first]} and {names[second]}")

    # Keep-outs: no cell in a macro's halo, no short row beside a macro
    intruders = []
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or not inst.isPlaced():
            continue
        cell = inst.getBBox()
        for macro in macros.values():
            outer = macro.getBBox()
            grown = odb.Rect(outer.xMin() - halo, outer.yMin() - halo, outer.xMax() + halo, outer.yMax() + halo)
            if overlaps(cell, grown):
                intruders.append(inst.getName())
                break
    check.expect(not intruders, "no cell inside a macro halo", ", ".join(intruders[:5]))
    shortest = float(settings.get("macro_row_block", "14.0")) * block.getDbUnitsPerMicron()
    short_rows = [row.getName() for row in block.getRows() if row.getBBox().dx() < shortest]
    check.expect(not short_rows, "no row shorter than the macro row block", ", ".join(short_rows[:5]))
    return macros


def pin_side(block, bterm):
    die = block.getDieArea()
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            if box.xMin() <= die.xMin():
                return "west", box
            if box.xMax() >= die.xMax():
                return "east", box
            if box.yMax() >= die.yMax():
                return "north", box
            if box.yMin() <= die.yMin():
                return "south", box
    return "none", None


def check_pins(check, block, macros):
    die = block.getDieArea()
    wrong = []
    layers = set()
    west_end = max(macros[name].getBBox().xMax() for name in WEST_GROUP if name in macros)
    east_end = min(macros[name].getBBox().xMin() for name in EAST_GROUP if name in macros)
    outside_centre = []
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        side, box = pin_side(block, bterm)
        if name.startswith("s_pix_"):
            wanted = "west"
        elif name.startswith("m_pix_"):
            wanted = "east"
        elif name.startswith(("s_hist_", "m_hist_")):
            wanted = "north"
            if box is not None and not (west_end <= box.xMin() and box.xMax() <= east_end):
                outside_centre.append(name)
        else:
            wanted = "south"
        if side != wanted:
            wrong.append(f"{name} {side}")
        if box is not None:
            layers.add(box.getTechLayer().getName())
        if name in ("clk", "rst_n") and box is not None:
            offset = abs((box.xMin() + box.xMax()) / 2 - (die.xMin() + die.xMax()) / 2)
            check.expect(offset <= 5 * block.getDbUnitsPerMicron(), f"{name} near the south centre", f"{um(block, offset):.2f} um off")
    check.expect(not wrong, "pins on their sides", ", ".join(wrong[:5]))
    check.expect(not outside_centre, "history pins between the macro groups", ", ".join(outside_centre[:5]))
    check.expect(layers <= SIGNAL_LAYERS, "signal pins on M1 to M7", " ".join(sorted(layers)))


def read_pin_map(path):
    pins = {}
    with open(path) as lines:
        for line in lines:
            if line.startswith("#") or not line.strip():
                continue
            words = line.split()
            if len(words) != 6:
                raise SystemExit(f"check_floorplan: unparsed pin map line in {path}: {line.strip()}")
            pins[words[0]] = (words[1], tuple(round(float(value), 3) for value in words[2:]))
    if not pins:
        raise SystemExit(f"check_floorplan: no pin in {path}")
    return pins


def check_pin_map(check, block, pin_map):
    moved = []
    signals = set()
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        signals.add(name)
        shapes = [(box.getTechLayer().getName(), box_um(block, box)) for bpin in bterm.getBPins() for box in bpin.getBoxes()]
        if name not in pin_map:
            moved.append(f"{name} not in the map")
        elif shapes != [pin_map[name]]:
            moved.append(f"{name} {shapes} against {pin_map[name]}")
    unknown = sorted(set(pin_map) - signals)
    check.expect(not moved, "every signal pin at its rectangle in the pin map",
                 f"{len(moved)} differ, e.g. {'; '.join(moved[:3])}")
    check.expect(not unknown, "every pin in the map is a port", ", ".join(unknown[:5]))


def check_supplies(check, block):
    for name, kind in (("VDD", "POWER"), ("VSS", "GROUND")):
        net = block.findNet(name)
        if not check.expect(net is not None and net.getSigType() == kind, f"{name} is a {kind.lower()} net"):
            continue
        layers = set()
        for swire in net.getSWires():
            for box in swire.getWires():
                # Via stacks bring small landing pads on the layers between, which pdngen marks as fill
                if not box.isVia() and box.getWireShapeType() != "DRCFILL":
                    layers.add(box.getTechLayer().getName())
        check.expect(layers <= SUPPLY_LAYERS and {"M8", "M9"} <= layers, f"{name} straps on M8 and M9, rails on M1 and M2",
                     " ".join(sorted(layers)))
        pin_layers = {box.getTechLayer().getName() for bterm in net.getBTerms() for bpin in bterm.getBPins() for box in bpin.getBoxes()}
        check.expect(pin_layers == {"M9"}, f"{name} block pins on M9", " ".join(sorted(pin_layers)))

    loose = []
    for inst in block.getInsts():
        for iterm in inst.getITerms():
            kind = iterm.getMTerm().getSigType()
            if kind in ("POWER", "GROUND"):
                net = iterm.getNet()
                if net is None or net.getSigType() != kind:
                    loose.append(f"{inst.getName()}/{iterm.getMTerm().getName()}")
    check.expect(not loose, "every supply pin on its net", ", ".join(loose[:5]))


def check_routing_layers(check, block):
    high = set()
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        wire = net.getWire()
        if wire is None:
            continue
        decoder = odb.dbWireDecoder()
        decoder.begin(wire)
        while True:
            opcode = decoder.next()
            if opcode == odb.dbWireDecoder.END_DECODE:
                break
            layer = decoder.getLayer()
            if layer is not None and layer.getType() == "ROUTING" and layer.getName() not in SIGNAL_LAYERS:
                high.add(net.getName())
                break
    check.expect(not high, "signal wires on M1 to M7", ", ".join(sorted(high)[:5]))


def fanout_through_buffers(net):
    """Loads reached from a net through buffers: scan inputs, ports and clock gate enables."""
    loads = []
    pending = [net]
    seen = set()
    while pending:
        current = pending.pop()
        if current.getName() in seen:
            continue
        seen.add(current.getName())
        for bterm in current.getBTerms():
            if bterm.getIoType() == "OUTPUT":
                loads.append(("port", bterm.getName()))
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster().getName()
            pin = iterm.getMTerm().getName()
            if master.startswith(("BUF", "HB")) or (pin == "A" and scan_gate(inst)):
                for output in inst.getITerms():
                    if output.isOutputSignal() and output.getNet() is not None:
                        pending.append(output.getNet())
            else:
                loads.append((pin, inst))
    return loads


def scan_gate(inst):
    """An AND2 at a chain's end whose B input is scan_en."""
    if not inst.getMaster().getName().startswith("AND2"):
        return False
    enable = inst.findITerm("B").getNet()
    return enable is not None and driver_through_buffers(enable) == "scan_en"


def driver_through_buffers(net):
    """The port or cell pin that drives a net, looking back through buffers."""
    for _ in range(64):
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return bterm.getName()
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if not drivers:
            return None
        inst = drivers[0].getInst()
        if not inst.getMaster().getName().startswith(("BUF", "HB")):
            return f"{inst.getName()}/{drivers[0].getMTerm().getName()}"
        net = inst.findITerm("A").getNet()
        if net is None:
            return None
    return None


def check_scan(check, block, stage, chains):
    # Leave out the spare flip-flops, whose clock pins are on tie nets and which belong on no
    # chain. A used spare keeps its name and counts like any other flip-flop.
    ties = spares.tie_nets(block)
    flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")]
    spare_flops = [inst for inst in flops if spares.spare_flop(inst, ties)]
    flops = [inst for inst in flops if not spares.spare_flop(inst, ties)]
    if not check.quiet:
        print(f"check_floorplan: {len(flops)} scan flops, {len(spare_flops)} spare flip-flops left out")
    plain = [inst.getName() for inst in block.getInsts() if re.match(r"^(DFF|DH|DL|SDFL)", inst.getMaster().getName())]
    check.expect(flops and not plain, "every flip-flop is a scan flip-flop", f"{len(flops)} SDFH, {len(plain)} other")

    # Scan enable reaches every scan flop and clock gate from the scan_en port
    wrong_enable = []
    sources = {}
    for inst in block.getInsts():
        master = inst.getMaster().getName()
        if master.startswith("ICG") or (master.startswith("SDFH") and not spares.spare_flop(inst, ties)):
            net = inst.findITerm("SE").getNet()
            if net is None:
                source = None
            else:
                if net.getName() not in sources:
                    sources[net.getName()] = driver_through_buffers(net)
                source = sources[net.getName()]
            if source != "scan_en":
                wrong_enable.append(f"{inst.getName()} from {source}")
    check.expect(not wrong_enable, "SE of every scan flop and clock gate from scan_en", ", ".join(wrong_enable[:5]))

    if stage == "floorplan":
        return

    # Trace each chain from scan_in to scan_out
    visited = {}
    lengths = []
    for chain in range(chains):
        port = block.findBTerm(f"scan_in[{chain}]")
        net = port.getNet() if port is not None else None
        length = 0
        ended = False
        stop = ""
        while net is not None and length <= len(flops):
            loads = fanout_through_buffers(net)
            scan_loads = [inst for pin, inst in loads if pin == "SI"]
            ports = [inst for pin, inst in loads if pin == "port"]
            if f"scan_out[{chain}]" in ports:
                ended = not scan_loads
                break
            if len(scan_loads) != 1:
                break
            flop = scan_loads[0]
            if flop.getName() in visited:
                stop = f", {flop.getName()} reached twice"
                break
            if spares.spare_flop(flop, ties):
                stop = f", stops at {flop.getName()}, whose clock is on a tie net"
                break
            visited[flop.getName()] = chain
            length += 1
            net = flop.findITerm("QN").getNet()
        check.expect(ended, f"chain {chain} runs from scan_in[{chain}] to scan_out[{chain}]", f"{length} flip-flops{stop}")
        lengths.append(length)
    missing = [inst.getName() for inst in flops if inst.getName() not in visited]
    check.expect(not missing, "every scan flop on a chain", f"{len(missing)} left, e.g. {', '.join(missing[:3])}")
    check.expect(lengths and max(lengths) - min(lengths) <= 1, "chains balanced", f"{min(lengths)} to {max(lengths)} flip-flops")


def run_checks(block, settings, stage, quiet=False):
    check = Check(quiet)
    check_settings(check, settings)
    check_outline(check, block, stage)
    macros = check_macros(check, block, settings)
    check_pins(check, block, macros)
    check_pin_map(check, block, read_pin_map(settings.get("pin_map", "flow/pin_map.txt")))
    check_supplies(check, block)
    check_routing_layers(check, block)
    check_scan(check, block, stage, int(settings.get("scan_chains", "16")))
    return check


def stitch_spare(block, spare, chain, clocked):
    """Put a spare flip-flop at the head of a chain, as an ECO would, and return its undo.

    SI takes the chain's first net and QN feeds the first flip-flop's SI. SE joins that
    flip-flop's scan enable net, and CLK its clock net when clocked, else stays tied."""
    port_net = block.findBTerm(f"scan_in[{chain}]").getNet()
    head = next(inst for pin, inst in fanout_through_buffers(port_net) if pin == "SI")
    head_input = head.findITerm("SI")
    chain_net = head_input.getNet()
    tie = spare.findITerm("CLK").getNet()
    link = odb.dbNet.create(block, f"{spare.getName()}_selftest_qn")
    moves = [("SI", chain_net), ("SE", head.findITerm("SE").getNet())]
    if clocked:
        moves.append(("CLK", head.findITerm("CLK").getNet()))
    for pin, net in moves:
        spare.findITerm(pin).disconnect()
        spare.findITerm(pin).connect(net)
    spare.findITerm("QN").connect(link)
    head_input.disconnect()
    head_input.connect(link)

    def undo():
        head_input.disconnect()
        head_input.connect(chain_net)
        for pin, _ in moves:
            spare.findITerm(pin).disconnect()
            spare.findITerm(pin).connect(tie)
        spare.findITerm("QN").disconnect()
        odb.dbNet.destroy(link)
    return head, undo


def selftest(block, settings, stage):
    """Damage the design in memory and require the checks to notice."""
    base = run_checks(block, settings, stage, quiet=True)
    if base.failures:
        print("check_floorplan: selftest needs a database that passes")
        return 1
    caught = 0

    macro = macros_by_wrapper(block)["u_lvl2"]
    macro.setPlacementStatus("PLACED")
    macro.setOrient("R0")
    failures = run_checks(block, settings, stage, quiet=True).failures
    print(f"check_floorplan: selftest, u_lvl2 in R0: {failures[:2]}")
    caught += any("mirrored about x" in failure for failure in failures)
    macro.setOrient("MX")
    macro.setPlacementStatus("FIRM")

    ties = spares.tie_nets(block)
    flop = next(inst for inst in block.getInsts()
                if inst.getMaster().getName().startswith("SDFH") and not spares.spare_flop(inst, ties))
    scan_input = flop.findITerm("SI")
    net = scan_input.getNet()
    scan_input.disconnect()
    failures = run_checks(block, settings, stage, quiet=True).failures
    print(f"check_floorplan: selftest, {flop.getName()}/SI cut: {failures[:2]}")
    caught += any(failure.startswith("chain ") or "every scan flop" in failure for failure in failures)
    scan_input.connect(net)

    die = block.getDieArea()
    block.setDieArea(odb.Rect(die.xMin(), die.yMin(), die.xMax() + 54, die.yMax()))
    failures = run_checks(block, settings, stage, quiet=True).failures
    print(f"check_floorplan: selftest, die 54 nm wider: {failures[:2]}")
    caught += any(failure.startswith("die equals the released outline") for failure in failures)
    block.setDieArea(die)

    # Use one spare flip-flop at the head of the shortest chain, then with its clock left
    # tied, then at the head of the longest chain
    chains = int(settings.get("scan_chains", "16"))
    title = "chain {0} runs from scan_in[{0}] to scan_out[{0}]"
    lengths = {chain: int(base.details[title.format(chain)].split()[0]) for chain in range(chains)}
    shortest = min(lengths, key=lambda chain: (lengths[chain], chain))
    longest = max(lengths, key=lambda chain: (lengths[chain], -chain))
    spare = next(inst for inst in block.getInsts()
                 if inst.getMaster().getName().startswith("SDFH") and spares.spare_flop(inst, ties))
    print(f"check_floorplan: selftest, chains of {lengths[shortest]} to {lengths[longest]} flip-flops, "
          f"{spare.getName()} used; the name rule ends a chain at any spare_* flip-flop")
    for chain, clocked, kind in ((shortest, True, "clocked"), (shortest, False, "tied clock"), (longest, True, "clocked")):
        head, undo = stitch_spare(block, spare, chain, clocked)
        check = run_checks(block, settings, stage, quiet=True)
        undo()
        shown = [f"{name}: {check.details[name]}" for name in (title.format(chain), "chains balanced")]
        print(f"check_floorplan: selftest, {spare.getName()} ahead of {head.getName()} on chain {chain}, {kind}: "
              f"{'; '.join(shown)}; {len(check.failures)} failed {check.failures[:2]}")
        if kind == "tied clock":
            caught += any(failure.startswith(title.format(chain)) and "tie net" in failure for failure in check.failures)
        elif chain == shortest:
            caught += not check.failures and check.details[title.format(chain)].startswith(f"{lengths[chain] + 1} flip-flops")
        else:
            caught += any(failure.startswith("chains balanced") for failure in check.failures)

    bpin = next(bpin for bterm in block.getBTerms() if bterm.getName() == "m_pix_tdata[0]" for bpin in bterm.getBPins())
    box = next(iter(bpin.getBoxes()))
    layer = box.getTechLayer()
    shape = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
    odb.dbBox.destroy(box)
    odb.dbBox.create(bpin, layer, shape[0], shape[1] + 144, shape[2], shape[3] + 144)
    failures = run_checks(block, settings, stage, quiet=True).failures
    print(f"check_floorplan: selftest, m_pix_tdata[0] 144 nm north: {failures[:2]}")
    caught += any(failure.startswith("every signal pin at its rectangle") for failure in failures)

    # Exchange the two pixel tready pins, as placed by release 1.1 and earlier
    ready_boxes = {}
    for name in ("s_pix_tready", "m_pix_tready"):
        bpin = next(iter(block.findBTerm(name).getBPins()))
        box = next(iter(bpin.getBoxes()))
        ready_boxes[name] = (bpin, box.getTechLayer(), (box.xMin(), box.yMin(), box.xMax(), box.yMax()))
        odb.dbBox.destroy(box)
    for name, other in (("s_pix_tready", "m_pix_tready"), ("m_pix_tready", "s_pix_tready")):
        odb.dbBox.create(ready_boxes[name][0], ready_boxes[other][1], *ready_boxes[other][2])
    check = run_checks(block, settings, stage, quiet=True)
    print(f"check_floorplan: selftest, s_pix_tready and m_pix_tready exchanged: "
          f"pins on their sides ({check.details['pins on their sides']}); {len(check.failures)} failed")
    caught += any(failure.startswith("pins on their sides") and "s_pix_tready east" in failure
                  and "m_pix_tready west" in failure for failure in check.failures)
    for name, (bpin, layer, shape) in ready_boxes.items():
        odb.dbBox.destroy(next(iter(bpin.getBoxes())))
        odb.dbBox.create(bpin, layer, *shape)

    if caught == 8:
        print("check_floorplan: selftest PASS, all seven faults caught and the used spare counted on its chain")
        return 0
    print("check_floorplan: selftest FAIL, a fault went unnoticed or the used spare was not counted")
    return 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database")
    parser.add_argument("--stage", choices=["floorplan", "placed", "final"], required=True)
    parser.add_argument("--config", default="flow/config.tcl")
    parser.add_argument("--selftest", action="store_true")
    args = parser.parse_args()

    database = odb.dbDatabase.create()
    odb.read_db(database, args.database)
    block = database.getChip().getBlock()
    settings = read_settings(args.config)
    print(f"check_floorplan: {args.database} as {args.stage}")

    if args.selftest:
        return selftest(block, settings, args.stage)
    failures = run_checks(block, settings, args.stage).failures
    print(f"check_floorplan: {'FAIL, ' + str(len(failures)) + ' failed' if failures else 'PASS'}")
    return 1 if failures else 0


# Leave through os._exit, since the openroad Python shell turns every sys.exit into status 1
status = main()
sys.stdout.flush()
os._exit(status)
