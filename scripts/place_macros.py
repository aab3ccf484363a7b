"""Place the ten register-file macros of the buffer manager from the data flow."""

import os
import re
import sys

import odb
from openroad import Design, Tech

BANK = re.compile(r"(posted|completion|header)_bank\\?\[(\d+)\\?\]")


def micron(block, value):
    return value / block.getDbUnitsPerMicron()


def track_grid(block, layer_name):
    for grid in block.getTrackGrids():
        if grid.getTechLayer().getName() == layer_name:
            return grid
    raise SystemExit(f"no track grid on {layer_name}")


def main(source, target):
    tech = Tech()
    design = Design(tech)
    design.readDb(source)
    block = design.getBlock()
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    row = block.getRows()[0]
    site = row.getSite()
    site_width = site.getWidth()
    row_height = site.getHeight()

    # Macros by bank
    banks = {"posted": {}, "completion": {}, "header": {}}
    for inst in block.getInsts():
        if not inst.getMaster().isBlock():
            continue
        match = BANK.search(inst.getName())
        if not match:
            raise SystemExit(f"macro {inst.getName()} belongs to no bank")
        banks[match.group(1)][int(match.group(2))] = inst
    if [len(banks[name]) for name in ("posted", "completion", "header")] != [4, 4, 2]:
        raise SystemExit(f"expected 4 posted, 4 completion and 2 header macros, found "
                         f"{[len(banks[name]) for name in banks]}")
    master = banks["posted"][0].getMaster()
    width = master.getWidth()
    height = master.getHeight()

    # Channel width
    # A pin channel must carry every pin's net away vertically and hold the
    # hold buffers of the inputs (about five each). We allow half of the
    # vertical tracks and a buffer density of one half.
    signal_pins = [term for term in master.getMTerms() if term.getSigType() in ("SIGNAL", "CLOCK")]
    input_pins = [term for term in signal_pins if term.getIoType() == "INPUT"]
    tracks_per_micron = 0.0
    for layer in block.getTech().getLayers():
        if layer.getType() == "ROUTING" and layer.getDirection() == "VERTICAL" \
                and layer.getRoutingLevel() in (3, 5, 7):
            tracks_per_micron += dbu / layer.getPitch()
    buffer = design.getDb().findMaster("BUFx2_ASAP7_75t_L")
    buffer_area = buffer.getWidth() * buffer.getHeight() / dbu / dbu
    routing_width = len(signal_pins) / (0.5 * tracks_per_micron)
    buffer_width = len(input_pins) * 5 * buffer_area / micron(block, height) / 0.5
    halo = float(os.environ["MACRO_HALO"])
    min_tap_row = float(os.environ["MIN_TAP_ROW_WIDTH"])
    needed = max(min_tap_row, routing_width + buffer_width) + 2 * halo
    print(f"pin channel: {len(signal_pins)} pins over {tracks_per_micron:.1f} vertical tracks/um "
          f"need {routing_width:.1f} um, {len(input_pins)} inputs x 5 buffers need "
          f"{buffer_width:.1f} um, with halos {needed:.1f} um")

    # Columns
    # Every macro is R0 with its pins facing west into its own channel. The
    # space left over is shared equally between the four channels and the
    # strip east of the last column. Where that strip would be too narrow for
    # tap rows, the last column goes flush with the east edge.
    core_width = core.xMax() - core.xMin()
    columns = 4
    leftover = core_width - columns * width
    gap = leftover // (columns + 1)
    east_gap = leftover - columns * gap
    if micron(block, east_gap) < min_tap_row + halo:
        gap = leftover // columns
        east_gap = 0
    if micron(block, gap) < needed:
        raise SystemExit(f"channel of {micron(block, gap):.1f} um is under the {needed:.1f} um that "
                         f"the pins need: the core is too narrow for four macros in a row")
    column_x = []
    for column in range(columns):
        x = core.xMin() + gap * (column + 1) + width * column
        x = core.xMin() + ((x - core.xMin()) // site_width) * site_width
        column_x.append(x)
    if east_gap == 0:
        column_x[-1] = core.xMax() - width
    print(f"columns: channel {micron(block, gap):.2f} um, east strip {micron(block, east_gap):.2f} um")

    # Rows
    # The header pair sits at the middle of the core, the posted row centred
    # in the space above it and the completion row in the space below.
    core_height = core.yMax() - core.yMin()
    middle = core.yMin() + core_height // 2
    header_y = middle - height // 2
    band = (core.yMax() - (header_y + height) - height) // 2
    posted_y = header_y + height + band
    completion_y = header_y - band - height

    # Rows are on the site grid, and the M4 pins must sit on M4 tracks.
    grid = track_grid(block, "M4")
    track_origin, _, track_pitch = grid.getGridPatternY(0)
    pin_offset = None
    for term in signal_pins:
        for mpin in term.getMPins():
            for box in mpin.getGeometry():
                centre = (box.yMin() + box.yMax()) // 2
                pin_offset = centre if pin_offset is None else min(pin_offset, centre)

    def on_grid(y):
        step = (y - core.yMin()) // row_height
        for delta in range(0, 64):
            for candidate in (step + delta, step - delta):
                y_row = core.yMin() + candidate * row_height
                if (y_row + pin_offset - track_origin) % track_pitch == 0:
                    return y_row
        raise SystemExit("no row puts the macro pins on M4 tracks")

    places = {}
    for m in range(4):
        places[banks["posted"][m]] = (column_x[m], on_grid(posted_y))
        places[banks["completion"][m]] = (column_x[m], on_grid(completion_y))
    for m in range(2):
        places[banks["header"][m]] = (column_x[m + 1], on_grid(header_y))

    # Place, halo and channel mouths
    mouth = int(float(os.environ["CHANNEL_MOUTH"]) * dbu)
    halo_dbu = int(halo * dbu)
    for inst, (x, y) in places.items():
        inst.setOrient("R0")
        inst.setLocation(x, y)
        inst.setPlacementStatus("FIRM")
        # An instance halo holds the keep-out widths, not coordinates
        odb.dbBox_create(inst, halo_dbu, halo_dbu, halo_dbu, halo_dbu)
        channel_left = max(core.xMin(), x - gap)
        for y_low, y_high in ((y - mouth, y + mouth), (y + height - mouth, y + height + mouth)):
            blockage = odb.dbBlockage_create(block, channel_left, max(core.yMin(), y_low),
                                             x - halo_dbu, min(core.yMax(), y_high))
            blockage.setSoft()
        print(f"{inst.getName():50s} R0 at ({micron(block, x):8.3f}, {micron(block, y):8.3f})")

    design.writeDb(target)


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
