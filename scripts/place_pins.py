"""Place the block pins of dongting_egress on the edges that face their neighbours."""

import sys

import odb
from openroad import Design, Tech

PIN_LENGTH = 0.2


def bits(name, low, high):
    return [f"{name}[{bit}]" for bit in range(low, high + 1)]


def west_pins():
    order = []
    for channel in range(4):
        order += [f"xbar_tvalid[{channel}]", f"xbar_tready[{channel}]", f"xbar_np_ready[{channel}]",
                  f"xbar_tfirst[{channel}]", f"xbar_tlast[{channel}]", f"xbar_terr[{channel}]"]
        order += bits("xbar_tsrc", 3 * channel, 3 * channel + 2)
        order += bits("xbar_tclass", 2 * channel, 2 * channel + 1)
        order += bits("xbar_tkeep", 8 * channel, 8 * channel + 7)
        order += bits("xbar_tdata", 256 * channel, 256 * channel + 255)
    return order


def lane_pins(lane):
    data = bits("tx_data", 32 * lane, 32 * lane + 31)
    control = bits("tx_ctl", 4 * lane, 4 * lane + 3)
    return data[:16] + control[:2] + [f"fwd_clk[{lane}]"] + control[2:] + data[16:]


def east_pins():
    credits = []
    for name, width in (("crd_ph", 8), ("crd_pd", 12), ("crd_nph", 8),
                        ("crd_npd", 12), ("crd_cplh", 8), ("crd_cpld", 12)):
        credits += bits(name, 0, width - 1)
    credits.append("crd_hold")
    half = len(credits) // 2
    order = []
    for lane in range(4):
        order += lane_pins(lane)
    order += credits[:half] + ["tx_clk", "tx_rst_n"] + credits[half:]
    for lane in range(4, 8):
        order += lane_pins(lane)
    return order


def north_pins():
    ring = ["ring_in_valid"] + bits("ring_in_word", 0, 63) + ["ring_out_valid"] \
        + bits("ring_out_word", 0, 63) + ["ring_clk", "ring_rst_n"]
    scan = ["core_rst_n", "scan_clk", "scan_mode", "scan_en"] + bits("scan_in", 0, 15) \
        + bits("scan_out", 0, 15)
    return ring, scan


class Edge:
    """Pins along one die edge, alternating between two layers on their tracks."""

    def __init__(self, block, side, layer_names):
        self.block = block
        self.side = side
        self.dbu = block.getDbUnitsPerMicron()
        tech = block.getTech()
        self.layers = [tech.findLayer(name) for name in layer_names]
        self.used = {layer.getName(): set() for layer in self.layers}
        self.die = block.getDieArea()
        self.grids = {}
        for grid in block.getTrackGrids():
            name = grid.getTechLayer().getName()
            if name in self.used:
                pattern = grid.getGridPatternY(0) if side in ("west", "east") else grid.getGridPatternX(0)
                self.grids[name] = (pattern[0], pattern[2])

    def track(self, layer, position):
        origin, pitch = self.grids[layer.getName()]
        index = round((position - origin) / pitch)
        # Skip to the nearest free track with a free track on either side
        for delta in range(0, 200):
            for candidate in (index + delta, index - delta):
                if all(candidate + near not in self.used[layer.getName()] for near in (-1, 0, 1)):
                    self.used[layer.getName()].add(candidate)
                    return origin + candidate * pitch
        raise SystemExit(f"no free {layer.getName()} track near {position}")

    def place(self, name, position, layer):
        bterm = self.block.findBTerm(name)
        if bterm is None:
            raise SystemExit(f"port {name} is not in the netlist")
        centre = self.track(layer, position)
        half_width = layer.getWidth() // 2
        length = int(PIN_LENGTH * self.dbu)
        if self.side == "west":
            box = (self.die.xMin(), centre - half_width, self.die.xMin() + length, centre + half_width)
        elif self.side == "east":
            box = (self.die.xMax() - length, centre - half_width, self.die.xMax(), centre + half_width)
        else:
            box = (centre - half_width, self.die.yMax() - length, centre + half_width, self.die.yMax())
        for pin in bterm.getBPins():
            odb.dbBPin_destroy(pin)
        pin = odb.dbBPin_create(bterm)
        odb.dbBox_create(pin, layer, *box)
        pin.setPlacementStatus("FIRM")

    def spread(self, names, low, high, descending):
        step = (high - low) / len(names)
        for index, name in enumerate(names):
            offset = low + step * (index + 0.5)
            position = high - (offset - low) if descending else offset
            self.place(name, int(position), self.layers[index % len(self.layers)])


def main(source, target):
    tech = Tech()
    design = Design(tech)
    design.readDb(source)
    block = design.getBlock()
    core = block.getCoreArea()

    # West: crossbar channels, channel 0 in the north
    west = Edge(block, "west", ["M4", "M6"])
    names = west_pins()
    west.spread(names, core.yMin(), core.yMax(), descending=True)
    print(f"west  {len(names)} pins on M4 and M6, "
          f"{(core.yMax() - core.yMin()) / len(names) / block.getDbUnitsPerMicron():.3f} um apart")

    # East: lanes 0 to 3, credits around tx_clk at the centre, lanes 4 to 7
    east = Edge(block, "east", ["M4", "M6"])
    names = east_pins()
    east.spread(names, core.yMin(), core.yMax(), descending=True)
    print(f"east  {len(names)} pins on M4 and M6, "
          f"{(core.yMax() - core.yMin()) / len(names) / block.getDbUnitsPerMicron():.3f} um apart")

    # North: core_clk at the centre, ring to the west, resets and scan to the east
    north = Edge(block, "north", ["M5", "M7"])
    centre = (core.xMin() + core.xMax()) // 2
    north.place("core_clk", centre, north.layers[0])
    clearance = 2 * block.getDbUnitsPerMicron()
    ring, scan = north_pins()
    north.spread(ring, core.xMin(), centre - clearance, descending=False)
    north.spread(scan, centre + clearance, core.xMax(), descending=False)
    print(f"north {len(ring) + len(scan) + 1} pins on M5 and M7, core_clk at the centre")

    unplaced = [bterm.getName() for bterm in block.getBTerms()
                if bterm.getSigType() not in ("POWER", "GROUND") and not bterm.getBPins()]
    if unplaced:
        raise SystemExit(f"ports without a pin: {' '.join(unplaced)}")

    design.writeDb(target)


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
