# Utilization, SLVT share and clock gating
import argparse
import os
import re
import sys

import odb

import spares

# Fill, decap and tap cells carry these LEF classes
PHYSICAL_TYPES = {"CORE_SPACER", "CORE_WELLTAP", "ENDCAP", "CORE_ANTENNACELL"}
SLVT_SUFFIX = "_ASAP7_75t_SL"
FLOP_PATTERN = re.compile(r"^(SDF|DFF)")
REPEATER_PATTERN = re.compile(r"^(BUF|HB|INV|CKINV)")
GATE_PATTERN = re.compile(r"^ICG")
# Spare cells for metal-only changes carry this prefix, used or not (flow/config.tcl spare_prefix)
SPARE_PREFIX = "spare_"


def standard_cells(block):
    return [inst for inst in block.getInsts()
            if not inst.getMaster().isBlock() and inst.getMaster().getType() not in PHYSICAL_TYPES]


def area(master):
    return master.getWidth() * master.getHeight()


def driver(net):
    drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
    return drivers[0] if len(drivers) == 1 else None


def tied_high(iterm):
    net = iterm.getNet() if iterm is not None else None
    source = driver(net) if net is not None else None
    return source is not None and source.getInst().getMaster().getName().startswith("TIEHI")


def clock_source(net, clock_port, cache):
    """The clock gate that a clock net hangs on, "root" for the clock port, None if unknown."""
    walked = []
    result = None
    while net is not None and len(walked) < 64:
        name = net.getName()
        if name in cache:
            result = cache[name]
            break
        walked.append(name)
        if any(bterm.getName() == clock_port for bterm in net.getBTerms()):
            result = "root"
            break
        source = driver(net)
        if source is None:
            break
        inst = source.getInst()
        master = inst.getMaster().getName()

        # A gate whose enable or scan enable is tied high never stops the clock, so look past it
        if GATE_PATTERN.match(master) and not tied_high(inst.findITerm("ENA")) and not tied_high(inst.findITerm("SE")):
            result = inst.getName()
            break
        if not (REPEATER_PATTERN.match(master) or GATE_PATTERN.match(master)):
            break
        net = inst.findITerm("CLK" if GATE_PATTERN.match(master) else "A").getNet()
    for name in walked:
        cache[name] = result
    return result


def measure(block, clock_port):
    """Figures of one database as a dict; counts of zero are left for the caller to fail."""
    figures = {}
    core = block.getCoreArea()
    core_area = core.dx() * core.dy()
    cells = standard_cells(block)
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    cell_area = sum(area(inst.getMaster()) for inst in cells)
    macro_area = sum(area(inst.getMaster()) for inst in macros)
    figures["core_area_um2"] = core_area / block.getDbUnitsPerMicron() ** 2
    figures["cells"] = len(cells)
    figures["macros"] = len(macros)
    if core_area > 0:
        figures["utilization_pct"] = 100.0 * (cell_area + macro_area) / core_area
        figures["cell_utilization_pct"] = 100.0 * cell_area / core_area

    # Count the SLVT cells and their area
    slvt = [inst for inst in cells if inst.getMaster().getName().endswith(SLVT_SUFFIX)]
    figures["slvt_cells"] = len(slvt)
    if cells:
        figures["slvt_share_pct"] = 100.0 * len(slvt) / len(cells)
        figures["slvt_area_share_pct"] = 100.0 * sum(area(inst.getMaster()) for inst in slvt) / cell_area

    # Trace each flip-flop clock back to a gate or to the clock port
    cache = {}
    behind = {}
    unknown = []
    # Leave out the spare flip-flops, whose clock pins are on tie nets. A used spare counts
    # like any other flip-flop.
    spare_flops, spare_others = spares.spare_cells(block, cells)
    flops = [inst for inst in cells if FLOP_PATTERN.match(inst.getMaster().getName())]
    flops = [inst for inst in flops if inst.getName() not in spare_flops]
    for flop in flops:
        pin = flop.findITerm("CLK")
        source = clock_source(pin.getNet(), clock_port, cache) if pin is not None else None
        if source is None:
            unknown.append(flop.getName())
        else:
            behind[source] = behind.get(source, 0) + 1
    gated = len(flops) - len(unknown) - behind.get("root", 0)
    figures["flops"] = len(flops)
    figures["spare_flops"] = len(spare_flops)
    figures["spare_cells"] = len(spare_flops) + len(spare_others)
    figures["spares_in_use"] = [inst.getName() for inst in cells if inst.getName().startswith(SPARE_PREFIX)
                                and inst.getName() not in spare_flops and inst.getName() not in spare_others]
    figures["gated_flops"] = gated
    figures["untraced_flops"] = unknown
    figures["flops_by_gate"] = behind
    figures["clock_gates"] = sum(1 for inst in cells if GATE_PATTERN.match(inst.getMaster().getName()))
    if flops:
        figures["gated_share_pct"] = 100.0 * gated / len(flops)
        figures["gated_share_with_spares_pct"] = 100.0 * gated / (len(flops) + len(spare_flops))
    return figures


def verdicts(figures, slvt_limit, gated_limit):
    """Lines of the report and the number of failures."""
    lines = []
    failures = 0

    def line(name, value, note, passed):
        nonlocal failures
        failures += passed is False
        verdict = "" if passed is None else (" PASS" if passed else " FAIL")
        lines.append(f"measure: {name} {value} ({note}){verdict}")

    cells = figures["cells"]
    macros = figures["macros"]
    line("core_area_um2", f"{figures['core_area_um2']:.1f}", "core outline", None if figures["core_area_um2"] > 0 else False)
    line("standard_cells", cells, "fill, decap and tap cells left out", None if cells > 0 else False)
    line("macros", macros, "SRAM macros", None)
    if "utilization_pct" in figures:
        line("utilization_pct", f"{figures['utilization_pct']:.2f}", "cells and macros over core, floorplan set at 54", None)
        line("cell_utilization_pct", f"{figures['cell_utilization_pct']:.2f}", "standard cells over core", None)
    if "slvt_share_pct" in figures:
        share = figures["slvt_share_pct"]
        line("slvt_share_pct", f"{share:.2f}", f"{figures['slvt_cells']} of {cells} cells, limit {slvt_limit:g}", share <= slvt_limit)
        line("slvt_area_share_pct", f"{figures['slvt_area_share_pct']:.2f}", "share of standard-cell area", None)

    flops = figures["flops"]
    unknown = figures["untraced_flops"]
    behind = figures["flops_by_gate"]
    spares = figures["spare_flops"]
    line("spare_cells", figures["spare_cells"], f"{spares} of them flip-flops, clock or every input on a tie net", None)
    in_use = figures["spares_in_use"]
    line("spares_in_use", len(in_use), f"cells named {SPARE_PREFIX}* that are no longer spares, counted as logic"
         + (f", e.g. {in_use[0]}" if in_use else ""), None)
    line("flops", flops, f"{figures['clock_gates']} clock gates in the netlist, {spares} spare flip-flops left out",
         None if flops > 0 else False)
    line("flops_with_spares", flops + spares, "spare flip-flops counted", None)
    if unknown:
        line("untraced_flops", len(unknown), f"clock reaches neither a gate nor the clock port, e.g. {unknown[0]}", False)
    if "gated_share_pct" in figures:
        share = figures["gated_share_pct"]
        gates = len([name for name in behind if name != "root"])
        line("gated_share_pct", f"{share:.2f}",
             f"{figures['gated_flops']} of {flops} behind {gates} gates, {behind.get('root', 0)} on the root, limit {gated_limit:g}",
             share >= gated_limit and not unknown)
        share = figures["gated_share_with_spares_pct"]
        line("gated_share_with_spares_pct", f"{share:.2f}",
             f"{figures['gated_flops']} of {flops + spares}, the spare flip-flops counted as ungated, limit {gated_limit:g}",
             share >= gated_limit and not unknown)
    return lines, failures


def bypass(block, gate, root):
    """Hang every load of a gate's output on the clock root net instead."""
    output = gate.findITerm("GCLK").getNet()
    for iterm in list(output.getITerms()):
        if iterm.isInputSignal():
            iterm.disconnect()
            iterm.connect(root)


def selftest(block, clock_port, slvt_limit, gated_limit):
    """Damage the design in memory and require the counting to fail on it."""
    base = measure(block, clock_port)
    lines, failures = verdicts(base, slvt_limit, gated_limit)
    print("\n".join(lines))
    print(f"measure: selftest base database, {failures} failed")
    caught = 0

    # Swap every standard cell to its SLVT twin
    # The dont_touch spare cells are left as they are, since swapMaster aborts on them.
    database = block.getDataBase()
    originals = []
    for inst in standard_cells(block):
        if inst.isDoNotTouch():
            continue
        name = inst.getMaster().getName()
        twin = database.findMaster(re.sub(r"_ASAP7_75t_[A-Z]+$", SLVT_SUFFIX, name))
        if twin is not None and twin.getName() != name:
            originals.append((inst, inst.getMaster()))
            inst.swapMaster(twin)
    lines, failures = verdicts(measure(block, clock_port), slvt_limit, gated_limit)
    slvt_line = next(line for line in lines if line.startswith("measure: slvt_share_pct"))
    print(f"measure: selftest, {len(originals)} cells swapped to SLVT: {slvt_line}")
    caught += slvt_line.endswith("FAIL") and base["slvt_share_pct"] <= slvt_limit
    for inst, master in originals:
        inst.swapMaster(master)

    # Cut the clock pin of one flip-flop
    ties = spares.tie_nets(block)
    flop = next(inst for inst in standard_cells(block)
                if FLOP_PATTERN.match(inst.getMaster().getName()) and not spares.spare_flop(inst, ties))
    clock_pin = flop.findITerm("CLK")
    clock_net = clock_pin.getNet()
    clock_pin.disconnect()
    lines, failures = verdicts(measure(block, clock_port), slvt_limit, gated_limit)
    cut_lines = [line for line in lines if line.startswith(("measure: untraced_flops", "measure: gated_share_pct"))]
    print(f"measure: selftest, {flop.getName()}/CLK cut: {' '.join(cut_lines)}")
    caught += len(cut_lines) == 2 and all(line.endswith("FAIL") for line in cut_lines)
    clock_pin.connect(clock_net)

    # Use one spare flip-flop, as an ECO does, with its clock on a gated leaf net, on the
    # root net and on a data net in turn. Its name stays spare_*, so only the tie rule counts it.
    root = block.findBTerm(clock_port).getNet()
    spare = next(inst for inst in standard_cells(block)
                 if FLOP_PATTERN.match(inst.getMaster().getName()) and spares.spare_flop(inst, ties))
    cache = {}
    leaf = next(pin.getNet() for pin in (inst.findITerm("CLK") for inst in standard_cells(block)
                                         if FLOP_PATTERN.match(inst.getMaster().getName()) and not spares.spare_flop(inst, ties))
                if clock_source(pin.getNet(), clock_port, cache) not in (None, "root"))
    data = flop.findITerm("D").getNet()
    spare_clock = spare.findITerm("CLK")
    tie = spare_clock.getNet()
    named = sum(1 for inst in standard_cells(block)
                if FLOP_PATTERN.match(inst.getMaster().getName()) and not inst.getName().startswith(SPARE_PREFIX))
    print(f"measure: selftest, {spare.getName()} used, the name rule would leave it out and count {named} flip-flops")
    for kind, net in (("gated leaf", leaf), ("root", root), ("data", data)):
        spare_clock.disconnect()
        spare_clock.connect(net)
        used = measure(block, clock_port)
        lines, failures = verdicts(used, slvt_limit, gated_limit)
        shown = [line for line in lines if line.startswith(("measure: flops ", "measure: untraced_flops", "measure: gated_share_pct"))]
        print(f"measure: selftest, {spare.getName()}/CLK on the {kind} net {net.getName()}: {' '.join(shown)}")
        counted = used["flops"] == base["flops"] + 1 and used["spare_flops"] == base["spare_flops"] - 1
        if kind == "gated leaf":
            caught += counted and used["gated_flops"] == base["gated_flops"] + 1 and not failures
        elif kind == "root":
            caught += (counted and used["gated_flops"] == base["gated_flops"]
                       and used["flops_by_gate"].get("root", 0) == base["flops_by_gate"].get("root", 0) + 1)
        else:
            caught += counted and spare.getName() in used["untraced_flops"] and shown[-1].endswith("FAIL")
    spare_clock.disconnect()
    spare_clock.connect(tie)

    # Bypass the largest gates until they held more flops than the limit allows off a gate
    ranked = sorted(((count, name) for name, count in base["flops_by_gate"].items() if name != "root"), reverse=True)
    allowed = base["flops"] * (100.0 - gated_limit) / 100.0 - base["flops_by_gate"].get("root", 0)
    moved = 0
    bypassed = []
    for count, name in ranked:
        if moved > allowed:
            break
        bypass(block, block.findInst(name), root)
        bypassed.append(name)
        moved += count
    faulty = measure(block, clock_port)
    lines, failures = verdicts(faulty, slvt_limit, gated_limit)
    gated_line = next(line for line in lines if line.startswith("measure: gated_share_pct"))
    print(f"measure: selftest, {len(bypassed)} gates bypassed ({moved} flops, e.g. {bypassed[0]}): {gated_line}")
    expected = base["gated_flops"] - moved
    if faulty["gated_flops"] != expected:
        print(f"measure: selftest, {faulty['gated_flops']} gated flops counted after the bypass, {expected} expected")
    caught += gated_line.endswith("FAIL") and faulty["gated_flops"] == expected

    if caught == 6:
        print("measure: selftest PASS, all four faults caught, the used spare counted on a gated leaf and on the root")
        return 0
    print("measure: selftest FAIL, a fault went unnoticed or the base database already fails")
    return 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--slvt-limit", type=float, default=35.0)
    parser.add_argument("--gated-limit", type=float, default=92.0)
    parser.add_argument("--selftest", action="store_true")
    args = parser.parse_args()

    if not os.path.isfile(args.database):
        print(f"measure: FAIL, no database {args.database}")
        return 1
    database = odb.dbDatabase.create()
    odb.read_db(database, args.database)
    chip = database.getChip()
    block = chip.getBlock() if chip is not None else None
    if block is None or block.findBTerm(args.clock) is None:
        print(f"measure: FAIL, {args.database} holds no block with a port {args.clock}")
        return 1
    print(f"measure: {args.database}")

    if args.selftest:
        return selftest(block, args.clock, args.slvt_limit, args.gated_limit)
    lines, failures = verdicts(measure(block, args.clock), args.slvt_limit, args.gated_limit)
    print("\n".join(lines))
    print(f"measure: {'FAIL, ' + str(failures) + ' failed' if failures else 'PASS'}")
    return 1 if failures else 0


# Leave through os._exit, since the openroad Python shell turns every sys.exit into status 1
try:
    status = main()
except Exception as error:
    print(f"measure: FAIL, {type(error).__name__}: {error}")
    status = 1
sys.stdout.flush()
os._exit(status)
