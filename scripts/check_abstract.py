#!/usr/bin/env python3
# LEF abstract against the GDS
import argparse
import os
import re
import sys
import time

import klayout.db as db

METALS = [f"M{number}" for number in range(1, 10)]
SIGNAL_METALS = METALS[:7]
SUPPLY_PINS = {"VDD": "POWER", "VSS": "GROUND"}
SUPPLY_METAL = "M9"


class Check:
    def __init__(self, quiet=False):
        self.failures = []
        self.quiet = quiet

    def note(self, message):
        if not self.quiet:
            print(f"check_abstract: {message}")

    def expect(self, condition, name, detail=""):
        if not condition:
            self.failures.append(name)
        if not self.quiet:
            print(f"check_abstract: {'pass' if condition else 'FAIL'} {name}" + (f" ({detail})" if detail else ""))
        return condition


def listing(items):
    return f"{len(items)}: {', '.join(items[:5])}" if items else ""


def progress(message):
    print(f"check_abstract: {message}", flush=True)


def read_layer_map(path):
    with open(path) as technology:
        text = technology.read()
    layers = {}
    for entries in re.findall(r"<layer-map>layer_map\((.*?)\)</layer-map>", text):
        for name, layer, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", entries):
            layers.setdefault(name, (int(layer), int(datatype)))
    missing = [name for metal in METALS for name in (metal, f"{metal}.PIN", f"{metal}.LABEL") if name not in layers]
    if "DIEAREA" not in layers:
        missing.append("DIEAREA")
    if missing:
        raise ValueError(f"{path} maps no GDS layer for {', '.join(missing)}")
    return layers


class Abstract:
    """The macro of a LEF abstract: size, pins and obstructions in microns"""

    def __init__(self, text):
        self.name = None
        self.block = False
        self.origin = (0.0, 0.0)
        self.size = None
        self.pins = {}
        self.obstructions = {}
        self.unparsed = []
        self.parse(text)

    def parse(self, text):
        pin = None
        section = None
        layer = None
        for number, line in enumerate(text.splitlines(), 1):
            words = line.replace(";", " ").split()
            if not words:
                continue
            keyword = words[0]
            if self.name is None:
                if keyword == "MACRO":
                    self.name = words[1]
                continue
            if keyword == "CLASS":
                self.block = words[1:] == ["BLOCK"]
            elif keyword == "SIZE" and len(words) == 4 and words[2] == "BY":
                self.size = (float(words[1]), float(words[3]))
            elif keyword == "ORIGIN":
                self.origin = (float(words[1]), float(words[2]))
            elif keyword in ("FOREIGN", "SYMMETRY", "SITE", "SHAPE", "PORT"):
                pass
            elif keyword == "PIN":
                pin = {"direction": None, "use": "SIGNAL", "rects": []}
                self.pins[words[1]] = pin
                section = "pin"
            elif keyword == "DIRECTION" and section == "pin":
                pin["direction"] = words[1]
            elif keyword == "USE" and section == "pin":
                pin["use"] = words[1]
            elif keyword == "OBS":
                section = "obs"
            elif keyword == "LAYER" and section in ("pin", "obs"):
                layer = words[1]
            elif keyword == "RECT" and section in ("pin", "obs") and layer is not None and len(words) == 5:
                rect = tuple(float(value) for value in words[1:])
                if section == "pin":
                    pin["rects"].append((layer, rect))
                else:
                    self.obstructions.setdefault(layer, []).append(rect)
            elif keyword == "END":
                if len(words) > 1 and words[1] == self.name:
                    return
                if section == "pin" and len(words) > 1:
                    section = None
                    layer = None
                elif section == "obs" and len(words) == 1 and layer is not None:
                    section = None
                    layer = None
            else:
                self.unparsed.append(f"line {number}: {line.strip()}")
        self.unparsed.append("no END of the macro")


class Layout:
    """The top cell of the GDS: outline, pin labels, pin shapes and metal, in database units"""

    def __init__(self, path, layers):
        self.layout = db.Layout()
        self.layout.read(path)
        self.dbu = self.layout.dbu
        tops = self.layout.top_cells()
        if len(tops) != 1:
            raise ValueError(f"{path} has {len(tops)} top cells")
        self.top = tops[0]
        self.store = db.DeepShapeStore()
        self.layers = layers
        self.metals = {}

        # Read the outline
        die = self.layout.find_layer(*layers["DIEAREA"])
        self.die = self.top.bbox(die) if die is not None else db.Box()
        self.extent = self.top.bbox()

        # Collect the labels and pin shapes of the top cell
        self.labels = {}
        self.pin_shapes = {}
        for metal in METALS:
            label_layer = self.layout.find_layer(*layers[f"{metal}.LABEL"])
            if label_layer is not None:
                for shape in self.top.shapes(label_layer).each(db.Shapes.STexts):
                    text = shape.text
                    self.labels.setdefault(text.string, []).append((metal, db.Point(text.x, text.y)))
            pin_layer = self.layout.find_layer(*layers[f"{metal}.PIN"])
            region = db.Region()
            if pin_layer is not None:
                region = db.Region(self.top.shapes(pin_layer)).merged()
            self.pin_shapes[metal] = region

    def metal(self, metal):
        if metal not in self.metals:
            layer = self.layout.find_layer(*self.layers[metal])
            region = db.Region() if layer is None else db.Region(self.top.begin_shapes_rec(layer), self.store)
            self.metals[metal] = region
        return self.metals[metal]

    def box(self, rect):
        return db.Box(*(round(value / self.dbu) for value in rect))

    def um(self, value):
        return f"{value * self.dbu:.3f}"


def pin_side(rect, width, height):
    left, bottom, right, top = rect
    if left <= 0:
        return "west"
    if right >= width:
        return "east"
    if top >= height:
        return "north"
    if bottom <= 0:
        return "south"
    return "inside"


def wanted_side(name):
    if name.startswith("s_pix_"):
        return "west"
    if name.startswith("m_pix_"):
        return "east"
    if name.startswith(("s_hist_", "m_hist_")):
        return "north"
    return "south"


def run_checks(abstract, layout, quiet=False):
    check = Check(quiet)

    # Read the macro
    check.expect(not abstract.unparsed, "LEF read in full", listing(abstract.unparsed))
    check.expect(abstract.name == layout.top.name, "LEF macro is the GDS top cell", f"{abstract.name}, {layout.top.name}")
    check.expect(abstract.block, "LEF macro is of class BLOCK")
    if abstract.size is None:
        check.expect(False, "outline equal", "no SIZE in the LEF")
        return check.failures

    # Compare the outlines
    width, height = abstract.size
    outline = layout.box((0, 0, width, height))
    check.expect(abstract.origin == (0.0, 0.0), "LEF origin at 0 0", f"{abstract.origin}")
    check.expect(outline == layout.die, "outline equal",
                 f"LEF {width:.3f} x {height:.3f} um, GDS {layout.um(layout.die.width())} x {layout.um(layout.die.height())} um")
    check.expect(outline.contains(layout.extent.p1) and outline.contains(layout.extent.p2), "GDS shapes inside the outline",
                 f"GDS extent {layout.extent}")

    # Match every signal pin with its GDS label and pin shape
    signal_pins = {name: pin for name, pin in abstract.pins.items() if pin["use"] not in ("POWER", "GROUND")}
    unlabelled = []
    unshaped = []
    wrong_side = []
    layers = set()
    for name, pin in sorted(signal_pins.items()):
        if not pin["rects"]:
            unshaped.append(f"{name} has no shape")
            continue
        labelled = False
        for metal, rect in pin["rects"]:
            layers.add(metal)
            box = layout.box(rect)
            if any(label_metal == metal and box.contains(point) for label_metal, point in layout.labels.get(name, [])):
                labelled = True
            shapes = layout.pin_shapes.get(metal, db.Region())
            if not (db.Region(box) - shapes).is_empty():
                unshaped.append(f"{name} on {metal}")
            side = pin_side(rect, width, height)
            if side != wanted_side(name):
                wrong_side.append(f"{name} {side}")
        if not labelled:
            unlabelled.append(name)
    check.expect(not unlabelled, "every LEF signal pin labelled in the GDS on its layer inside its shape",
                 listing(unlabelled))
    check.expect(not unshaped, "every LEF signal pin shape drawn as a GDS pin shape",
                 listing(unshaped))
    check.expect(not wrong_side, "pins on their sides", listing(wrong_side))
    check.expect(layers <= set(SIGNAL_METALS), "signal pins on M1 to M7", " ".join(sorted(layers)))
    missing = sorted(set(layout.labels) - set(abstract.pins))
    check.expect(not missing, "every GDS pin label in the LEF", listing(missing))
    check.note(f"{len(signal_pins)} signal pins on {' '.join(sorted(layers))}")

    # Match the supply pins with the grid's pin shapes
    for name, use in SUPPLY_PINS.items():
        pin = abstract.pins.get(name)
        if not check.expect(pin is not None and pin["use"] == use, f"{name} is a {use.lower()} pin"):
            continue
        metals = {metal for metal, rect in pin["rects"]}
        check.expect(metals == {SUPPLY_METAL}, f"{name} on {SUPPLY_METAL} only", " ".join(sorted(metals)))
        boxes = [layout.box(rect) for metal, rect in pin["rects"] if metal == SUPPLY_METAL]
        labelled = any(metal == SUPPLY_METAL and any(box.contains(point) for box in boxes)
                       for metal, point in layout.labels.get(name, []))
        check.expect(labelled, f"{name} labelled in the GDS on {SUPPLY_METAL} inside its shape")
        check.note(f"{name} has {len(boxes)} shapes")
    supply = db.Region()
    for name in SUPPLY_PINS:
        for metal, rect in abstract.pins.get(name, {"rects": []})["rects"]:
            if metal == SUPPLY_METAL:
                supply.insert(layout.box(rect))
    difference = supply ^ layout.pin_shapes[SUPPLY_METAL]
    detail = "" if difference.is_empty() else f"{difference.area() * layout.dbu ** 2:.3f} um2 differ within {difference.bbox()}"
    check.expect(difference.is_empty(), f"supply pins equal the GDS pin shapes on {SUPPLY_METAL}", detail)

    # Cover every metal shape of the GDS by an obstruction or a pin
    for metal in METALS:
        started = time.time()
        cover = db.Region()
        for rect in abstract.obstructions.get(metal, []):
            cover.insert(layout.box(rect))
        obstruction = cover.dup().merged()
        for pin in abstract.pins.values():
            for pin_metal, rect in pin["rects"]:
                if pin_metal == metal:
                    cover.insert(layout.box(rect))
        drawn = layout.metal(metal)
        outside = drawn - cover
        share = obstruction.area() / outline.area()
        detail = f"obstructed {100 * share:.1f}% of the outline, {time.time() - started:.0f} s"
        if not outside.is_empty():
            detail = f"{outside.count()} shapes outside within {outside.bbox()}; " + detail
        check.expect(outside.is_empty(), f"{metal} metal of the GDS under obstructions or pins", detail)
        if metal in SIGNAL_METALS:
            uncovered = db.Region(outline) - obstruction
            detail = "" if uncovered.is_empty() else f"{uncovered.area() * layout.dbu ** 2:.3f} um2 open"
            check.expect(uncovered.is_empty(), f"{metal} obstructed over the whole outline", detail)
    return check.failures


def read_abstract(path):
    with open(path) as lef:
        return Abstract(lef.read())


def damage(text, kind):
    """A copy of the LEF with one fault of the given kind"""
    if kind == "moved pin":
        # Move the first pixel input pin 5 um north along the west edge
        match = re.search(r"(  PIN s_pix_tdata\[0\]\n(?:.*\n)*?\s*RECT\s+)(\S+) (\S+) (\S+) (\S+)", text)
        left, bottom, right, top = (float(value) for value in match.groups()[1:])
        moved = f"{left:.3f} {bottom + 5:.3f} {right:.3f} {top + 5:.3f}"
        return text[:match.start(2)] + moved + text[match.end(5):]
    if kind == "swapped tready pins":
        # Put each pixel stream's tready on the other stream's edge
        rects = {}
        for name in ("s_pix_tready", "m_pix_tready"):
            match = re.search(r"  PIN " + name + r"\n(?:.*\n)*?\s*RECT\s+(\S+ \S+ \S+ \S+)", text)
            rects[name] = match
        first, second = sorted(rects.values(), key=lambda match: match.start(1))
        return (text[:first.start(1)] + second.group(1) + text[first.end(1):second.start(1)] +
                first.group(1) + text[second.end(1):])
    if kind == "shrunk outline":
        match = re.search(r"SIZE (\S+) BY (\S+) ;", text)
        width, height = (float(value) for value in match.groups())
        return text[:match.start()] + f"SIZE {width - 1:.3f} BY {height - 1:.3f} ;" + text[match.end():]
    if kind == "no M8 obstruction":
        return re.sub(r"\n    LAYER M8 ;\n(     RECT .*\n)*", "\n", text)
    raise ValueError(kind)


SELFTEST_CASES = {
    "moved pin": "every LEF signal pin labelled in the GDS on its layer inside its shape",
    "swapped tready pins": "pins on their sides",
    "shrunk outline": "outline equal",
    "no M8 obstruction": "M8 metal of the GDS under obstructions or pins",
}


def selftest(lef_path, layout, work):
    os.makedirs(work, exist_ok=True)
    with open(lef_path) as lef:
        text = lef.read()
    progress(f"self-test: the check of {lef_path} must pass")
    failures = run_checks(Abstract(text), layout, quiet=True)
    passed = not failures
    print(f"check_abstract: self-test {'pass' if passed else 'FAIL'} unchanged LEF passes" +
          (f" ({', '.join(failures)})" if failures else ""))
    for kind, expected in SELFTEST_CASES.items():
        copy = os.path.join(work, f"mctf_{kind.replace(' ', '_')}.lef")
        with open(copy, "w") as lef:
            lef.write(damage(text, kind))
        progress(f"self-test: {copy} must fail on '{expected}'")
        failures = run_checks(read_abstract(copy), layout, quiet=True)
        caught = expected in failures
        passed = passed and caught
        print(f"check_abstract: self-test {'pass' if caught else 'FAIL'} {kind} caught" +
              (f" (failed: {', '.join(failures)})" if failures else " (nothing failed)"))
    print(f"check_abstract: self-test {'PASS' if passed else 'FAIL'}")
    return 0 if passed else 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--layers", required=True, help="KLayout technology file with the GDS layer map")
    parser.add_argument("--selftest", metavar="WORK", help="damage copies of the LEF in WORK and require each to fail")
    args = parser.parse_args()

    for path in (args.lef, args.gds, args.layers):
        if not os.path.isfile(path):
            print(f"check_abstract: FAIL, no file {path}")
            return 1
    started = time.time()
    layers = read_layer_map(args.layers)
    layout = Layout(args.gds, layers)
    progress(f"read {args.gds} in {time.time() - started:.0f} s, top cell {layout.top.name}, "
             f"{sum(len(found) for found in layout.labels.values())} pin labels")

    if args.selftest:
        return selftest(args.lef, layout, args.selftest)
    progress(f"comparing {args.lef}")
    failures = run_checks(read_abstract(args.lef), layout)
    print(f"check_abstract: {'FAIL, ' + str(len(failures)) + ' failed' if failures else 'PASS'} "
          f"in {time.time() - started:.0f} s")
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        status = main()
    except Exception as error:
        print(f"check_abstract: FAIL, {type(error).__name__}: {error}")
        status = 1
    sys.exit(status)
