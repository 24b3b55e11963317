# Spare cells by their connections
# A spare keeps its spare_ name once an ECO uses it, so the name says nothing. A spare
# flip-flop is one whose clock pin is on a tie net. A spare gate has every input on a tie
# net and drives nothing, which leaves out the buffers that hold a constant output port.
# The spare groups' own tie cells count as spares while they hold only spares.
import re

TIE_PATTERN = re.compile(r"^TIE(HI|LO)")
FLOP_PATTERN = re.compile(r"^(SDF|DFF)")


def tie_nets(block):
    """Names of the nets driven by a tie cell."""
    names = set()
    for inst in block.getInsts():
        if TIE_PATTERN.match(inst.getMaster().getName()):
            for iterm in inst.getITerms():
                if iterm.isOutputSignal() and iterm.getNet() is not None:
                    names.add(iterm.getNet().getName())
    return names


def on_tie(iterm, ties):
    return iterm is not None and iterm.getNet() is not None and iterm.getNet().getName() in ties


def spare_flop(inst, ties):
    """A flip-flop whose clock pin is on a tie net, so that it never captures."""
    return on_tie(inst.findITerm("CLK"), ties)


def open_output(iterm):
    net = iterm.getNet()
    return net is None or (not net.getBTerms() and not any(load.isInputSignal() for load in net.getITerms()))


def spare_gate(inst, ties):
    """A logic cell with every input on a tie net and every output open."""
    inputs = [iterm for iterm in inst.getITerms() if iterm.isInputSignal()]
    outputs = [iterm for iterm in inst.getITerms() if iterm.isOutputSignal()]
    return bool(inputs) and all(on_tie(iterm, ties) for iterm in inputs) and all(open_output(iterm) for iterm in outputs)


def spare_cells(block, cells):
    """Names of the spare flip-flops and of the other spare cells among cells."""
    ties = tie_nets(block)
    flops = set()
    others = set()
    tie_cells = []
    for inst in cells:
        master = inst.getMaster().getName()
        if FLOP_PATTERN.match(master):
            if spare_flop(inst, ties):
                flops.add(inst.getName())
        elif TIE_PATTERN.match(master):
            tie_cells.append(inst)
        elif spare_gate(inst, ties):
            others.add(inst.getName())

    # Count a tie cell as a spare when it holds nothing but spares
    spares = flops | others
    for tie in tie_cells:
        loads = []
        for output in tie.getITerms():
            if output.isOutputSignal() and output.getNet() is not None:
                loads += [iterm.getInst().getName() for iterm in output.getNet().getITerms() if iterm.isInputSignal()]
        if all(name in spares for name in loads):
            others.add(tie.getName())
    return flops, others
