"""Extracted wire R and C of the routed signal nets against the resizer's placement estimate."""

import argparse
import heapq
import os
import re
import sys
import time

import numpy
import odb
from openroad import Design, Tech, Timing

LAYER_RC = re.compile(r"set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)$")
VIA_RC = re.compile(r"set_layer_rc -via (\S+) -resistance (\S+)$")
WIRE_RC = re.compile(r"set_wire_rc -(signal|clock) -resistance (\S+) -capacitance (\S+)$")
HEADER_KEYS = {"*SPEF", "*DESIGN", "*DATE", "*VENDOR", "*PROGRAM", "*VERSION", "*DESIGN_FLOW",
               "*DIVIDER", "*DELIMITER", "*BUS_DELIMITER", "*T_UNIT", "*L_UNIT"}
CAP_SCALE = {"PF": 1e3, "FF": 1.0}
RES_SCALE = {"OHM": 1.0, "KOHM": 1e3}
CONN_KEYS = {"*D", "*C", "*L", "*S"}


def fail(message):
    raise SystemExit(f"wire rc: {message}")


def read_platform_rc(path):
    # Liberty units of the platform: kohm and fF per micron
    layers, vias, wires = {}, {}, {}
    with open(path) as rc_file:
        for number, line in enumerate(rc_file, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            if match := LAYER_RC.match(line):
                layers[match[1]] = (1e3 * float(match[2]), float(match[3]))
            elif match := VIA_RC.match(line):
                vias[match[1]] = 1e3 * float(match[2])
            elif match := WIRE_RC.match(line):
                wires[match[1]] = (1e3 * float(match[2]), float(match[3]))
            else:
                fail(f"{path}:{number}: unparsed line: {line}")
    if "signal" not in wires:
        fail(f"{path} sets no signal wire RC")
    return layers, vias, wires


def tcl(design, command):
    if design.evalTclString(f"catch {{{command}}} ::wire_rc_message") != "0":
        fail(f"{command}: {design.evalTclString('set ::wire_rc_message')}")


def plain(name):
    return name.replace("\\", "")


def wire_lengths(net, cut_of):
    lengths = {}
    vias = {}
    wire = net.getWire()
    if wire is None:
        return lengths, vias
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    last = None
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            point = decoder.getPoint() if opcode == odb.dbWireDecoder.POINT else decoder.getPoint_ext()[:2]
            if last is not None:
                layer = decoder.getLayer().getName()
                lengths[layer] = lengths.get(layer, 0) + abs(point[0] - last[0]) + abs(point[1] - last[1])
            last = point
        elif opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                        odb.dbWireDecoder.VWIRE):
            last = None
        elif opcode in (odb.dbWireDecoder.TECH_VIA, odb.dbWireDecoder.VIA):
            via = decoder.getTechVia() if opcode == odb.dbWireDecoder.TECH_VIA else decoder.getVia()
            cut = cut_of.get(via.getName())
            if cut is None:
                cut = via.getBottomLayer().getUpperLayer().getName()
                cut_of[via.getName()] = cut
            vias[cut] = vias.get(cut, 0) + 1
        elif opcode not in (odb.dbWireDecoder.RECT, odb.dbWireDecoder.ITERM, odb.dbWireDecoder.BTERM,
                            odb.dbWireDecoder.RULE):
            fail(f"{net.getName()}: wire opcode {opcode} not decoded")
    return lengths, vias


def tree_delays(driver, loads, edges, caps, pin_caps, pins):
    # Shortest-resistance tree from the driver: exact for a tree, and the
    # extraction's rare loops are cut at their longest branch. The Elmore
    # delay is kept in two parts, through resistors at a pin and through the
    # rest, since set_wire_rc scales only the latter in the estimate.
    adjacent = {}
    for first, second, resistance in edges:
        if first == second:
            continue
        adjacent.setdefault(first, []).append((second, resistance))
        adjacent.setdefault(second, []).append((first, resistance))
    distance = {driver: 0.0}
    parent = {driver: (None, 0.0)}
    order = []
    done = set()
    queue = [(0.0, driver)]
    while queue:
        here_distance, here = heapq.heappop(queue)
        if here in done:
            continue
        done.add(here)
        order.append(here)
        for there, resistance in adjacent.get(here, ()):
            candidate = here_distance + resistance
            if there not in done and candidate < distance.get(there, float("inf")):
                distance[there] = candidate
                parent[there] = (here, resistance)
                heapq.heappush(queue, (candidate, there))
    downstream = {node: caps.get(node, 0.0) + pin_caps.get(node, 0.0) for node in order}
    for node in reversed(order[1:]):
        downstream[parent[node][0]] += downstream[node]
    through_wire = {driver: 0.0}
    through_pins = {driver: 0.0}
    for node in order[1:]:
        up, resistance = parent[node]
        delay = resistance * downstream[node] * 1e-3
        at_pin = node in pins or up in pins
        through_wire[node] = through_wire[up] + (0.0 if at_pin else delay)
        through_pins[node] = through_pins[up] + (delay if at_pin else 0.0)
    reached = [load for load in loads if load in done]
    far_resistance = max((distance[load] for load in reached), default=0.0)
    split = [(through_wire[load], through_pins[load]) for load in reached]
    far_elmore = max((wire + pin for wire, pin in split), default=0.0)
    loops = sum(len(nbrs) for nbrs in adjacent.values()) // 2 - (len(adjacent) - 1) if adjacent else 0
    return far_resistance, far_elmore, split, len(loads) - len(reached), loops > 0


def read_spef(path, pin_caps_by_name, keep):
    """Per net: total R (ohm), total C (fF), driver-to-farthest-load R and Elmore delay (ps)."""
    names = {}
    cap_scale = res_scale = None
    nets = {}
    section = "header"
    net = None
    with open(path) as spef:
        for number, line in enumerate(spef, 1):
            tokens = line.split()
            if not tokens:
                continue
            key = tokens[0]
            try:
                if key == "*D_NET":
                    if section not in ("header", "ports", "names", "between") or len(tokens) != 3:
                        raise ValueError
                    if cap_scale is None or res_scale is None:
                        fail(f"{path}: no C_UNIT or R_UNIT before the first net")
                    raw = tokens[1]
                    net = {"raw": raw, "name": plain(names.get(raw, raw)), "total": float(tokens[2]) * cap_scale,
                           "driver": [], "loads": [], "pins": set(), "caps": {}, "edges": []}
                    section = "net"
                elif key == "*CONN":
                    if section != "net":
                        raise ValueError
                    section = "conn"
                elif key in ("*I", "*P"):
                    if section != "conn" or len(tokens) < 3 or tokens[2] not in ("I", "O", "B"):
                        raise ValueError
                    if len(tokens) > 3 and tokens[3] not in CONN_KEYS:
                        raise ValueError
                    pin = tokens[1]
                    net["pins"].add(pin)
                    drives = (tokens[2] == "O") if key == "*I" else (tokens[2] == "I")
                    (net["driver"] if drives or tokens[2] == "B" else net["loads"]).append(pin)
                elif key == "*CAP":
                    if section != "conn":
                        raise ValueError
                    section = "cap"
                elif key == "*RES":
                    if section != "cap":
                        raise ValueError
                    section = "res"
                elif key == "*END":
                    if section not in ("cap", "res"):
                        raise ValueError
                    if keep(net["name"]):
                        nets[net["name"]] = finish_net(net, names, pin_caps_by_name)
                    net = None
                    section = "between"
                elif section == "cap":
                    caps = net["caps"]
                    if len(tokens) == 3:
                        caps[tokens[1]] = caps.get(tokens[1], 0.0) + float(tokens[2]) * cap_scale
                    elif len(tokens) == 4:
                        # A coupling capacitor is listed in both nets, either way round.
                        own = tokens[1] if owned(net, tokens[1]) else tokens[2]
                        caps[own] = caps.get(own, 0.0) + float(tokens[3]) * cap_scale
                    else:
                        raise ValueError
                elif section == "res":
                    if len(tokens) != 4:
                        raise ValueError
                    net["edges"].append((tokens[1], tokens[2], float(tokens[3]) * res_scale))
                elif key == "*C_UNIT" and section == "header":
                    cap_scale = float(tokens[1]) * CAP_SCALE[tokens[2].upper()]
                elif key == "*R_UNIT" and section == "header":
                    res_scale = float(tokens[1]) * RES_SCALE[tokens[2].upper()]
                elif key in HEADER_KEYS and section == "header":
                    pass
                elif key == "*NAME_MAP" and section == "header":
                    section = "names"
                elif key == "*PORTS" and section in ("header", "names"):
                    section = "ports"
                elif section == "names" and len(tokens) == 2 and re.fullmatch(r"\*\d+", key):
                    names[key] = tokens[1]
                elif section == "ports" and len(tokens) >= 2 and tokens[1] in ("I", "O", "B"):
                    pass
                else:
                    raise ValueError
            except (ValueError, KeyError, IndexError):
                fail(f"{path}:{number}: unparsed line: {line.rstrip()}")
    if section != "between" or not nets:
        fail(f"{path}: no complete net found")
    return nets


def owned(net, node):
    if node in net["pins"]:
        return True
    prefix, _, suffix = node.rpartition(":")
    return prefix == net["raw"] and suffix.isdigit()


def pin_name(token, names):
    prefix, colon, suffix = token.rpartition(":")
    if not colon:
        return plain(names.get(token, token))
    return plain(names.get(prefix, prefix)) + ":" + suffix


def finish_net(net, names, pin_caps_by_name):
    resistance = sum(edge[2] for edge in net["edges"])
    if len(net["driver"]) != 1 or not net["loads"]:
        return {"total_r": resistance, "total_c": net["total"], "driven": False}
    pin_caps = {pin: pin_caps_by_name.get(pin_name(pin, names), 0.0) for pin in net["loads"]}
    far_r, far_elmore, split, unreached, loops = tree_delays(net["driver"][0], net["loads"], net["edges"],
                                                             net["caps"], pin_caps, net["pins"])
    return {"total_r": resistance, "total_c": net["total"], "driven": True, "far_r": far_r,
            "far_elmore": far_elmore, "split": split, "unreached": unreached, "loops": loops}


def wire_factor(target, split):
    # Smallest factor on the estimate's wire resistance at which its slowest
    # load is as slow as the target
    return min((target - pin) / wire for wire, pin in split if wire > 0)


def spread(values):
    if len(values) == 0:
        return "       -        -        -        -      0"
    median, p90, p95 = numpy.percentile(values, [50, 90, 95])
    return f"{median:8.2f} {p90:8.2f} {p95:8.2f} {numpy.max(values):8.2f} {len(values):6d}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--database", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--out-dir", required=True)
    parser.add_argument("--fanout", type=int, default=16)
    parser.add_argument("--long-um", type=float, default=100.0)
    parser.add_argument("--slow-ps", type=float, default=80.0)
    parser.add_argument("--nets", nargs="*", default=[])
    args = parser.parse_args()
    for path in (args.database, args.spef, os.path.join(os.environ.get("PLATFORM_DIR", ""), "setRC.tcl")):
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            fail(f"{path} does not exist or is empty")
    for name in ("PLATFORM_DIR", "FLOW_DIR", "CORNERS"):
        if name not in os.environ:
            fail(f"{name} is not set (run through make -f flow/checks.mk wire-rc)")
    os.makedirs(args.out_dir, exist_ok=True)
    started = time.time()

    layer_rc, via_rc, wire_rc = read_platform_rc(os.path.join(os.environ["PLATFORM_DIR"], "setRC.tcl"))
    signal_r, signal_c = wire_rc["signal"]

    # Libraries, corners and wire RC as every stage sets them
    tech = Tech()
    design = Design(tech)
    tcl(design, f"set input_db {args.database}")
    tcl(design, f"source {os.environ['FLOW_DIR']}/setup.tcl")
    block = design.getBlock()
    if block is None:
        fail(f"{args.database} holds no design")
    estimate_spef = os.path.join(args.out_dir, "wire_rc_estimate.spef")
    tcl(design, f"estimate_parasitics -placement -spef_file {estimate_spef}")
    timing = Timing(design)
    corner = timing.cmdCorner()

    # Routed length per layer, vias per cut layer, pin loads
    dbu = block.getDbUnitsPerMicron()
    cut_of = {}
    pin_caps = {}
    port_caps = {}
    routed = {}
    unrouted = 0
    for net in block.getNets():
        if net.getSigType() != "SIGNAL":
            continue
        lengths, vias = wire_lengths(net, cut_of)
        if not lengths:
            unrouted += 1
            continue
        loads = 0
        for iterm in net.getITerms():
            if iterm.isInputSignal():
                loads += 1
                master = iterm.getInst().getMaster()
                key = (master.getName(), iterm.getMTerm().getName())
                if key not in port_caps:
                    port_caps[key] = timing.getPortCap(iterm, corner, Timing.Max) * 1e15
                pin_caps[plain(iterm.getInst().getName()) + ":" + key[1]] = port_caps[key]
        loads += sum(1 for bterm in net.getBTerms() if bterm.getIoType() == "OUTPUT")
        routed[plain(net.getName())] = ({layer: length / dbu for layer, length in lengths.items()}, vias, loads)
    decoded = time.time()

    extracted = read_spef(args.spef, pin_caps, lambda name: name in routed)
    estimated = read_spef(estimate_spef, pin_caps, lambda name: name in routed)
    parsed = time.time()

    names = sorted(name for name in routed if name in extracted and name in estimated
                   and extracted[name]["driven"] and estimated[name]["driven"]
                   and estimated[name]["far_r"] > 0 and any(wire > 0 for wire, _ in estimated[name]["split"]))
    missing = len(routed) - len(names)
    unreached = {name for name in names if extracted[name]["unreached"] or estimated[name]["unreached"]}
    names = [name for name in names if name not in unreached]
    if not names:
        fail("no routed signal net is in both parasitic files")
    layers = sorted({layer for name in names for layer in routed[name][0]},
                    key=lambda layer: block.getDataBase().getTech().findLayer(layer).getRoutingLevel())
    cuts = sorted({cut for name in names for cut in routed[name][1]})

    # Per-layer R and C of the extraction, fitted over every net
    length_matrix = numpy.array([[routed[name][0].get(layer, 0.0) for layer in layers] for name in names])
    via_matrix = numpy.array([[routed[name][1].get(cut, 0) for cut in cuts] for name in names], dtype=float)
    features = numpy.hstack([length_matrix, via_matrix])
    total_r = numpy.array([extracted[name]["total_r"] for name in names])
    total_c = numpy.array([extracted[name]["total_c"] for name in names])
    fit_r = numpy.linalg.lstsq(features, total_r, rcond=None)[0]
    fit_c = numpy.linalg.lstsq(features, total_c, rcond=None)[0]
    layer_r = fit_r[:len(layers)]
    via_r = fit_r[len(layers):]

    # Per-net figures
    routed_um = length_matrix.sum(axis=1)
    estimate_um = numpy.array([estimated[name]["total_c"] for name in names]) / signal_c
    loads = numpy.array([routed[name][2] for name in names])
    wire_part = length_matrix @ layer_r
    via_part = via_matrix @ via_r
    figures = {
        "detour": routed_um / estimate_um,
        "r_per_um": total_r / routed_um,
        "c_per_um": total_c / routed_um,
        "layer_mix": wire_part / (signal_r * routed_um),
        "via_share": via_part / total_r,
        "total_r": total_r / numpy.array([estimated[name]["total_r"] for name in names]),
        "total_c": total_c / numpy.array([estimated[name]["total_c"] for name in names]),
        "far_r": numpy.array([extracted[name]["far_r"] / estimated[name]["far_r"] for name in names]),
        "far_elmore": numpy.array([extracted[name]["far_elmore"] / estimated[name]["far_elmore"] for name in names]),
        "far_r_ohm": numpy.array([extracted[name]["far_r"] for name in names]),
        "far_elmore_ps": numpy.array([extracted[name]["far_elmore"] for name in names]),
        "wire_factor": numpy.array([wire_factor(extracted[name]["far_elmore"], estimated[name]["split"])
                                    for name in names]),
        "vias_per_load": via_matrix.sum(axis=1) / loads,
    }
    classes = {
        f"{args.fanout} or more loads": loads >= args.fanout,
        f"{args.fanout} or more loads, farthest load {args.slow_ps:g} ps or more (Elmore, extracted)":
            (loads >= args.fanout) & (figures["far_elmore_ps"] >= args.slow_ps),
        f"fewer loads, {args.long_um:g} um or longer": (loads < args.fanout) & (routed_um >= args.long_um),
        "short (the rest)": (loads < args.fanout) & (routed_um < args.long_um),
        "every signal net": numpy.ones(len(names), dtype=bool),
    }

    lines = []
    lines.append(f"database {args.database}")
    lines.append(f"extraction {args.spef}")
    lines.append(f"estimate {estimate_spef} (estimate_parasitics -placement, "
                 f"{signal_r:.2f} ohm/um, {signal_c:.4f} fF/um)")
    lines.append(f"signal nets compared {len(names)}; left out: {unrouted} without routed wires, "
                 f"{missing} not in both files or without "
                 f"one driver and a load or with a zero estimate, {len(unreached)} with a load unreached in a file")
    lines.append(f"extraction nets with resistor loops {sum(extracted[name]['loops'] for name in names)}")
    lines.append("")
    lines.append("per layer: routed length, extraction fit and platform values")
    lines.append(f"{'layer':6} {'length_um':>11} {'share':>6} {'fit_ohm_um':>10} {'fit_fF_um':>9} "
                 f"{'layer_rc_ohm_um':>15} {'layer_rc_fF_um':>14}")
    total_length = length_matrix.sum()
    for index, layer in enumerate(layers):
        platform = layer_rc.get(layer, (float("nan"), float("nan")))
        length = length_matrix[:, index].sum()
        lines.append(f"{layer:6} {length:11.0f} {length / total_length:6.3f} {layer_r[index]:10.2f} "
                     f"{fit_c[index]:9.4f} {platform[0]:15.2f} {platform[1]:14.4f}")
    lines.append(f"{'wire':6} {total_length:11.0f} {1.0:6.3f} {wire_part.sum() / total_length:10.2f} "
                 f"{(length_matrix @ fit_c[:len(layers)]).sum() / total_length:9.4f} {signal_r:15.2f} "
                 f"{signal_c:14.4f}  (set_wire_rc -signal)")
    lines.append(f"{'cut':6} {'vias':>11} {'per_um':>6} {'fit_ohm':>10} {'fit_fF':>9} {'via_rc_ohm':>15}")
    for index, cut in enumerate(cuts):
        count = via_matrix[:, index].sum()
        lines.append(f"{cut:6} {count:11.0f} {count / total_length:6.3f} {via_r[index]:10.2f} "
                     f"{fit_c[len(layers) + index]:9.4f} {via_rc.get(cut, float('nan')):15.2f}")
    fitted = features @ fit_r
    lines.append(f"fit of total R: extraction {total_r.sum() / 1e6:.2f} Mohm, fit {fitted.sum() / 1e6:.2f} Mohm, "
                 f"median net error {numpy.median(numpy.abs(fitted / total_r - 1)) * 100:.1f}%; "
                 f"vias {via_part.sum() / total_r.sum() * 100:.1f}% of the R")
    fitted_c = features @ fit_c
    lines.append(f"fit of total C: extraction {total_c.sum() / 1e3:.1f} pF, fit {fitted_c.sum() / 1e3:.1f} pF, "
                 f"median net error {numpy.median(numpy.abs(fitted_c / total_c - 1)) * 100:.1f}%")
    lines.append("")
    lines.append("distributions: median, 90th and 95th percentile, maximum, nets")
    descriptions = [
        ("detour", "routed length / estimate's Steiner length"),
        ("r_per_um", "extracted R per routed um (ohm)"),
        ("c_per_um", "extracted C per routed um (fF)"),
        ("layer_mix", "fitted layer R at the net's layer mix / set_wire_rc R"),
        ("via_share", "share of the extracted R in vias (fit)"),
        ("total_r", "total R, extracted / estimated"),
        ("total_c", "total C, extracted / estimated"),
        ("far_r", "driver-to-farthest-load R, extracted / estimated"),
        ("far_elmore", "driver-to-farthest-load Elmore delay, extracted / estimated"),
        ("far_r_ohm", "driver-to-farthest-load R, extracted (ohm)"),
        ("far_elmore_ps", "driver-to-farthest-load Elmore delay, extracted (ps)"),
        ("wire_factor", "estimate's wire R factor for the slowest load's Elmore delay"),
        ("vias_per_load", "vias per load"),
    ]
    estimated_r = numpy.array([estimated[name]["total_r"] for name in names])
    estimated_c = numpy.array([estimated[name]["total_c"] for name in names])
    for label, selection in classes.items():
        lines.append(f"class: {label}")
        lines.append(f"  sums: R extracted / estimated {total_r[selection].sum() / estimated_r[selection].sum():.3f}, "
                     f"C {total_c[selection].sum() / estimated_c[selection].sum():.3f}, routed / Steiner length "
                     f"{routed_um[selection].sum() / estimate_um[selection].sum():.3f}, C per routed um "
                     f"{total_c[selection].sum() / routed_um[selection].sum():.4f} fF, vias per routed um "
                     f"{via_matrix[selection].sum() / routed_um[selection].sum():.2f}")
        lines.append(f"  {'figure':60} {'median':>8} {'p90':>8} {'p95':>8} {'max':>8} {'nets':>6}")
        for key, text in descriptions:
            lines.append(f"  {text:60} {spread(figures[key][selection])}")
    lines.append("")

    lines.append(f"nets of {args.fanout} or more loads with the largest wire R factor, and nets asked for")
    lines.append(f"  {'net':28} {'loads':>5} {'routed':>7} {'steiner':>7} {'far_r_ext':>9} {'far_r_est':>9} "
                 f"{'r_ratio':>7} {'el_ext':>7} {'el_est':>7} {'el_ratio':>8} {'factor':>6} {'vias':>5}")
    index_of = {name: index for index, name in enumerate(names)}
    high = [index for index in numpy.argsort(-figures["wire_factor"]) if loads[index] >= args.fanout][:10]
    asked = [index_of[name] for name in args.nets if name in index_of]
    for name in args.nets:
        if name not in index_of:
            lines.append(f"  {name}: not among the nets compared")
    for index in high + [index for index in asked if index not in high]:
        name = names[index]
        lines.append(f"  {name[:28]:28} {loads[index]:5d} {routed_um[index]:7.1f} {estimate_um[index]:7.1f} "
                     f"{extracted[name]['far_r']:9.0f} {estimated[name]['far_r']:9.0f} {figures['far_r'][index]:7.2f} "
                     f"{extracted[name]['far_elmore']:7.1f} {estimated[name]['far_elmore']:7.1f} "
                     f"{figures['far_elmore'][index]:8.2f} {figures['wire_factor'][index]:6.2f} "
                     f"{via_matrix[index].sum():5.0f}")
    if asked:
        worst = max(asked, key=lambda index: figures["wire_factor"][index])
        factor = figures["wire_factor"][worst]
        lines.append(f"largest wire R factor over the nets asked for: {factor:.2f} ({names[worst]}), "
                     f"rounded up {numpy.ceil(factor * 10) / 10:.1f}")
    lines.append("")
    lines.append(f"run time: {decoded - started:.0f} s to load, estimate and decode, "
                 f"{parsed - decoded:.0f} s to read both SPEF files, {time.time() - started:.0f} s in all")

    with open(os.path.join(args.out_dir, "wire_rc_nets.csv"), "w") as out:
        out.write("net,loads,routed_um,steiner_um,vias,total_r_ext,total_r_est,total_c_ext,total_c_est,"
                  "far_r_ext,far_r_est,far_elmore_ext,far_elmore_est,via_share,wire_factor\n")
        for index, name in enumerate(names):
            out.write(f"{name},{loads[index]},{routed_um[index]:.2f},{estimate_um[index]:.2f},"
                      f"{via_matrix[index].sum():.0f},{total_r[index]:.1f},{estimated[name]['total_r']:.1f},"
                      f"{total_c[index]:.3f},{estimated[name]['total_c']:.3f},{extracted[name]['far_r']:.1f},"
                      f"{estimated[name]['far_r']:.1f},{extracted[name]['far_elmore']:.3f},"
                      f"{estimated[name]['far_elmore']:.3f},{figures['via_share'][index]:.3f},"
                      f"{figures['wire_factor'][index]:.3f}\n")

    report = "\n".join(lines) + "\n"
    with open(os.path.join(args.out_dir, "wire_rc_correlation.rpt"), "w") as out:
        out.write(report)
    sys.stdout.write(report)


if __name__ == "__main__":
    main()
