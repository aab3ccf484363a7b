"""Print the [power] feed points of a flip-chip bump array on the top supply straps."""

import argparse

from openroad import Design, Tech


def micron(block, value):
    return round(value / block.getDbUnitsPerMicron(), 3)


def top_straps(net):
    # Straps of the net's pins on their highest layer
    pin_boxes = [box for bterm in net.getBTerms() for bpin in bterm.getBPins() for box in bpin.getBoxes()]
    if not pin_boxes:
        raise SystemExit(f"{net.getName()} has no block pins")
    layer = max((box.getTechLayer() for box in pin_boxes), key=lambda layer: layer.getRoutingLevel())
    straps = [box for wire in net.getSWires() for box in wire.getWires()
              if not box.isVia() and box.getTechLayer().getName() == layer.getName()
              and box.getWireShapeType() == "STRIPE"]
    if not straps:
        raise SystemExit(f"{net.getName()} has no straps on {layer.getName()}")
    return layer, straps


def bump_centres(low, high, pitch):
    count = max(1, round((high - low) / pitch))
    first = low + (high - low - (count - 1) * pitch) / 2
    return [first + index * pitch for index in range(count)]


def pad_points(block, straps, x, y, pad):
    # A bump's pad sits above the top straps and joins every strap of its net
    # that runs under it. Each such strap is fed along the stretch under the
    # pad, at points one strap width apart.
    half = pad / 2
    points = []
    for box in straps:
        upright = box.getDY() > box.getDX()
        centre = (box.xMin() + box.xMax()) // 2 if upright else (box.yMin() + box.yMax()) // 2
        across = x if upright else y
        if abs(centre - across) > half:
            continue
        width = box.getDX() if upright else box.getDY()
        low, high = (box.yMin(), box.yMax()) if upright else (box.xMin(), box.xMax())
        along = y if upright else x
        start = max(low + width // 2, along - half)
        stop = min(high - width // 2, along + half)
        position = start
        while position <= stop:
            if upright:
                points.append((micron(block, centre), micron(block, position)))
            else:
                points.append((micron(block, position), micron(block, centre)))
            position += width
    return points


def feed_point(block, straps, x, y, pitch):
    # The bump lands on the nearest strap of its net, at the bump's own height
    # along the strap.
    def offset(box):
        if box.getDY() > box.getDX():
            return abs((box.xMin() + box.xMax()) / 2 - x)
        return abs((box.yMin() + box.yMax()) / 2 - y)

    box = min(straps, key=offset)
    if offset(box) > pitch / 2:
        raise SystemExit(f"no strap within half a bump pitch of ({micron(block, x)}, {micron(block, y)})")
    if box.getDY() > box.getDX():
        return micron(block, (box.xMin() + box.xMax()) // 2), micron(block, min(max(y, box.yMin()), box.yMax()))
    return micron(block, min(max(x, box.xMin()), box.xMax())), micron(block, (box.yMin() + box.yMax()) // 2)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("database")
    parser.add_argument("--pitch", type=float, default=50.0, help="bump pitch in um")
    parser.add_argument("--pad", type=float, default=0.0,
                        help="bump pad width in um; 0 feeds each bump at one point on its nearest strap")
    args = parser.parse_args()

    tech = Tech()
    design = Design(tech)
    design.readDb(args.database)
    block = design.getBlock()
    dbu = block.getDbUnitsPerMicron()
    pitch = args.pitch * dbu

    # Supply nets
    supplies = {}
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            if net.getSigType() in supplies:
                raise SystemExit(f"more than one {net.getSigType()} net: {net.getName()}")
            supplies[net.getSigType()] = net
    if set(supplies) != {"POWER", "GROUND"}:
        raise SystemExit(f"expected one power and one ground net, found {sorted(supplies)}")

    # Bump array over the die
    # Power and ground bumps alternate in both directions, so that each bump's
    # four neighbours carry the other supply.
    die = block.getDieArea()
    columns = bump_centres(die.xMin(), die.xMax(), pitch)
    rows = bump_centres(die.yMin(), die.yMax(), pitch)
    points = {"POWER": [], "GROUND": []}
    for column, x in enumerate(columns):
        for row, y in enumerate(rows):
            points["POWER" if (column + row) % 2 == 0 else "GROUND"].append((x, y))

    print(f"# {len(columns)} x {len(rows)} bumps at {args.pitch:g} um over the "
          f"{micron(block, die.dx())} x {micron(block, die.dy())} um die, power and ground alternating"
          + (f", each a {args.pad:g} um pad over the straps of its net" if args.pad > 0 else ""))
    print("[power]")
    for kind in ("POWER", "GROUND"):
        net = supplies[kind]
        layer, straps = top_straps(net)
        if not points[kind]:
            raise SystemExit(f"no bump falls to {net.getName()}")
        if args.pad > 0:
            sources = []
            for x, y in points[kind]:
                under = pad_points(block, straps, x, y, args.pad * dbu)
                if not under:
                    raise SystemExit(f"no {net.getName()} strap under the pad at "
                                     f"({micron(block, x)}, {micron(block, y)})")
                sources.extend(under)
        else:
            sources = [feed_point(block, straps, x, y, pitch) for x, y in points[kind]]
        print(f"sources.{net.getName()} = [")
        for x, y in sources:
            print(f'  ["{layer.getName()}", {x:g}, {y:g}],')
        print("]")


main()
