"""Read the hand-off LEF back and hold it to the pin sides, supply pins and obstructions."""

import argparse
import re
import sys

import odb

WEST = re.compile(r"^xbar_")
EAST = re.compile(r"^(tx_data|tx_ctl|fwd_clk|crd_|tx_clk$|tx_rst_n$)")
NORTH = re.compile(r"^(ring_|core_clk$|core_rst_n$|scan_)")
TOP_SIGNAL_LEVEL = 7
SUPPLY_LAYERS = {"M8", "M9"}
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}


class Report:
    def __init__(self):
        self.failures = 0

    def result(self, item, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'} {item}: {detail}")
        if not passed:
            self.failures += 1


def summary(problems, limit=5):
    text = "; ".join(problems[:limit])
    return text + (f" and {len(problems) - limit} more" if len(problems) > limit else "")


def boxes(mterm):
    return [box for pin in mterm.getMPins() for box in pin.getGeometry()]


def side(master, shapes):
    width = master.getWidth()
    height = master.getHeight()
    sides = set()
    for box in shapes:
        if box.xMin() == 0:
            sides.add("west")
        elif box.xMax() == width:
            sides.add("east")
        elif box.yMax() == height:
            sides.add("north")
        elif box.yMin() == 0:
            sides.add("south")
        else:
            sides.add("inside")
    return " and ".join(sorted(sides)) if sides else "nowhere"


def check_signals(report, master):
    wrong = []
    high = []
    count = 0
    for mterm in master.getMTerms():
        if mterm.getSigType() in ("POWER", "GROUND"):
            continue
        count += 1
        name = mterm.getName()
        expected = "west" if WEST.match(name) else "east" if EAST.match(name) \
            else "north" if NORTH.match(name) else "no side"
        found = side(master, boxes(mterm))
        if found != expected:
            wrong.append(f"{name} on {found}, expected {expected}")
        for box in boxes(mterm):
            layer = box.getTechLayer()
            if layer is None or layer.getRoutingLevel() == 0 or layer.getRoutingLevel() > TOP_SIGNAL_LEVEL:
                high.append(f"{name} on {layer.getName() if layer else 'no layer'}")
    report.result("pin sides", count > 0 and not wrong,
                  summary(wrong) if wrong else f"{count} signal pins, each on the edge of its interface")
    report.result("pin layers", count > 0 and not high,
                  summary(high) if high else f"every signal pin on M1 to M{TOP_SIGNAL_LEVEL}")


def check_supplies(report, master):
    for name, use in SUPPLIES.items():
        mterm = master.findMTerm(name)
        if mterm is None:
            report.result(f"supply {name}", False, "no such pin")
            continue
        layers = {box.getTechLayer().getName() for box in boxes(mterm) if box.getTechLayer()}
        passed = mterm.getSigType() == use and layers == SUPPLY_LAYERS
        report.result(f"supply {name}", passed,
                      f"USE {mterm.getSigType()} (expected {use}), {len(boxes(mterm))} shapes on "
                      f"{' '.join(sorted(layers)) or 'no layer'} (expected {' '.join(sorted(SUPPLY_LAYERS))})")
    others = [mterm.getName() for mterm in master.getMTerms()
              if mterm.getSigType() in ("POWER", "GROUND") and mterm.getName() not in SUPPLIES]
    report.result("supply pins", not others,
                  f"other supply pins: {' '.join(others)}" if others else "VDD and VSS only")


def check_obstructions(report, master, tech):
    covered = {}
    for box in master.getObstructions():
        layer = box.getTechLayer()
        name = layer.getName() if layer else "no layer"
        whole = box.xMin() <= 0 and box.yMin() <= 0 \
            and box.xMax() >= master.getWidth() and box.yMax() >= master.getHeight()
        covered[name] = covered.get(name, False) or whole
    expected = [tech.findRoutingLayer(level).getName() for level in range(1, TOP_SIGNAL_LEVEL + 1)]
    missing = [name for name in expected if not covered.get(name)]
    extra = sorted(name for name in covered if name not in expected)
    problems = [f"{name} not blocked over the whole outline" for name in missing] \
        + [f"{name} blocked" for name in extra]
    report.result("obstructions", not problems,
                  summary(problems, 9) if problems
                  else f"{expected[0]} to {expected[-1]} blocked over the whole outline, nothing else")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tech", required=True, help="technology LEF")
    parser.add_argument("--design", default="dongting_egress")
    parser.add_argument("lef", help="hand-off LEF")
    arguments = parser.parse_args()

    database = odb.dbDatabase.create()
    odb.read_lef(database, arguments.tech)
    library = odb.read_lef(database, arguments.lef)
    master = library.findMaster(arguments.design) if library else None
    report = Report()
    report.result("macro", master is not None and master.getType() == "BLOCK",
                  f"{arguments.design} is CLASS {master.getType()}, "
                  f"{master.getWidth() / library.getDbUnitsPerMicron():.3f} x "
                  f"{master.getHeight() / library.getDbUnitsPerMicron():.3f} um"
                  if master else f"no macro {arguments.design} in {arguments.lef}")
    if master is None:
        return 1
    check_signals(report, master)
    check_supplies(report, master)
    check_obstructions(report, master, database.getTech())
    print(f"{arguments.lef}: {'FAIL' if report.failures else 'PASS'}, {report.failures} failures")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
