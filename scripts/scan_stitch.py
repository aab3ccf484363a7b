"""Stitch the scan chains by location after global placement."""

import math
import re
import sys
from pathlib import Path

import odb
from openroad import Design, Tech

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_floorplan import clock_domain  # noqa: E402

CHAINS = 16
SCAN_FLOP = re.compile(r"^SDFH")
TIE = re.compile(r"^TIE(LO|HI)")
CLOCK_GATE = re.compile(r"^ICG")
RTL = Path(__file__).resolve().parent.parent / "rtl"
SYNCHRONIZER = "sync_bit"
RESET_SYNCHRONIZER = "reset_sync"
TWO_OPT_WINDOW = 40
TWO_OPT_PASSES = 6


def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def split(items, parts):
    size, extra = divmod(len(items), parts)
    groups = []
    start = 0
    for index in range(parts):
        end = start + size + (1 if index < extra else 0)
        groups.append(items[start:end])
        start = end
    return groups


def first_stage_pattern():
    """Match the first register of every synchronizer instance in the RTL."""
    source = (RTL / f"{SYNCHRONIZER}.sv").read_text()
    stages = re.findall(r"^\s*DFF\w+\s+(\w+)\s*\(", source, re.MULTILINE)
    if not stages:
        raise SystemExit(f"no register found in {SYNCHRONIZER}.sv")
    instances = set()
    for path in sorted(RTL.glob("*.sv")):
        instances.update(re.findall(rf"^\s*{SYNCHRONIZER}\s+(\w+)\s*\(", path.read_text(), re.MULTILINE))
    if not instances:
        raise SystemExit(f"no {SYNCHRONIZER} instance found in {RTL}")
    names = "|".join(sorted(instances))
    return re.compile(rf"(^|\.)({names})(\\\[\d+\\\])?\.{stages[0]}$")


def reset_registers():
    """Match the registered outputs of every reset_sync instance in the RTL."""
    source = (RTL / f"{RESET_SYNCHRONIZER}.sv").read_text()
    outputs = re.findall(r"^\s*output\s+logic\s+(\w+)", source, re.MULTILINE)
    instances = set()
    for path in sorted(RTL.glob("*.sv")):
        instances.update(re.findall(rf"^\s*{RESET_SYNCHRONIZER}\s+(\w+)\s*\(", path.read_text(), re.MULTILINE))
    if not outputs or not instances:
        raise SystemExit(f"no {RESET_SYNCHRONIZER} outputs or instances found in {RTL}")
    return re.compile(rf"^({'|'.join(sorted(instances))})\.({'|'.join(outputs)})_reg$")


def all_of(values):
    return 0 if 0 in values else 1 if all(value == 1 for value in values) else None


def any_of(values):
    return 1 if 1 in values else 0 if all(value == 0 for value in values) else None


def forced_output(inst, known):
    """Output of an inverting, buffering or AND-OR gate from its known inputs, else None."""
    name = inst.getMaster().getName()
    inputs = {iterm.getMTerm().getName(): known.get(iterm.getNet().getId()) if iterm.getNet() else None
              for iterm in inst.getITerms() if iterm.isInputSignal()}
    if re.match(r"^(BUF|HB)", name):
        return inputs.get("A")
    if re.match(r"^(INV|CKINV)", name):
        return None if inputs.get("A") is None else 1 - inputs["A"]
    gate = re.match(r"^(N?AND|N?OR|AOI?|OAI?)\d", name)
    if gate is None:
        return None
    kind = gate.group(1)

    # Pins A1, A2, B, C... form groups by letter; AO ORs the AND of each group
    groups = {}
    for pin, value in inputs.items():
        groups.setdefault(pin[0], []).append(value)
    if kind in ("AND", "NAND"):
        value = all_of(list(inputs.values()))
    elif kind in ("OR", "NOR"):
        value = any_of(list(inputs.values()))
    elif kind.startswith("AO"):
        value = any_of([all_of(group) for group in groups.values()])
    else:
        value = all_of([any_of(group) for group in groups.values()])
    if value is None or kind in ("AND", "OR", "AO", "OA"):
        return value
    return 1 - value


def reset_flops(block, flops):
    """Scan flops whose D is forced to a constant while every reset is asserted.

    The walk starts at the tie cells and at the QN nets of the reset_sync output
    registers, which are 0 in reset, and follows buffers, inverters and AND-OR gates only, so
    it finds a subset of the reset registers.
    """
    sources = reset_registers()
    found = {inst for inst in flops if sources.match(inst.getName())}
    values = {}
    queue = []
    for inst in found:
        net = inst.findITerm("QN").getNet()
        if net is not None:
            values[net.getId()] = 0
            queue.append(net)
    for inst in block.getInsts():
        if TIE.match(inst.getMaster().getName()):
            for iterm in inst.getITerms():
                if iterm.isOutputSignal() and iterm.getNet() is not None:
                    values[iterm.getNet().getId()] = 0 if inst.getMaster().getName().startswith("TIELO") else 1
                    queue.append(iterm.getNet())
    while queue:
        net = queue.pop()
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            if SCAN_FLOP.match(inst.getMaster().getName()):
                if iterm.getMTerm().getName() == "D":
                    found.add(inst)
                continue
            output = forced_output(inst, values)
            if output is None:
                continue
            for out in inst.getITerms():
                out_net = out.getNet()
                if out.isOutputSignal() and out_net is not None and out_net.getId() not in values:
                    values[out_net.getId()] = output
                    queue.append(out_net)
    # A flop behind a clock gate takes its forced D only if the gate is
    # enabled in reset, which this walk does not know: the fourth run's chains
    # 2, 3 and 5 ended on such flops (ingress decoded_end_keep) and their
    # scan_out stayed unknown after reset in the four-state simulation. Only
    # flops on an ungated clock count.
    return {inst for inst in found if not behind_clock_gate(inst)}


def behind_clock_gate(inst):
    """True where the flop's clock pin is driven by a clock gate cell."""
    net = inst.findITerm("CLK").getNet()
    if net is None:
        return False
    return any(iterm.isOutputSignal() and CLOCK_GATE.match(iterm.getInst().getMaster().getName())
               for iterm in net.getITerms())


def centre(box):
    return ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)


def chain_counts(domains):
    """Share the chains among the domains by flop count, at least one each."""
    total = sum(len(flops) for flops in domains.values())
    counts = {domain: 1 for domain in domains}
    while sum(counts.values()) < CHAINS:
        # Give the next chain to the domain with the longest chains
        domain = max(domains, key=lambda name: len(domains[name]) / counts[name])
        counts[domain] += 1
    if sum(counts.values()) != CHAINS or total == 0:
        raise SystemExit(f"cannot share {CHAINS} chains among {len(domains)} domains")
    return counts


def snake(flops, location):
    """Run down and up alternate columns, so a chain starts and ends in the north."""
    xs = [location[flop][0] for flop in flops]
    ys = [location[flop][1] for flop in flops]
    width = max(xs) - min(xs)
    height = max(ys) - min(ys)

    # A column pitch of sqrt(3 A / N) balances the zigzag against the climb
    pitch = math.sqrt(3.0 * max(width * height, 1.0) / len(flops))
    columns = max(2, 2 * round(width / (2.0 * pitch)))
    columns = min(columns, 2 * (len(flops) // 2)) or 1

    order = []
    by_x = sorted(flops, key=lambda flop: location[flop][0])
    for column, members in enumerate(split(by_x, columns)):
        members.sort(key=lambda flop: location[flop][1], reverse=(column % 2 == 0))
        order.extend(members)
    return order


def give_end_flop(members, stripes, location, can_end):
    """Trade a flop with another stripe if this one has none that may end a chain."""
    if any(can_end(inst) for inst in members):
        return
    north = max((location[inst] for inst in members), key=lambda point: point[1])
    # Only a stripe with a second flop that may end a chain gives one away.
    candidates = [(distance(location[inst], north), number, position)
                  for number, other in enumerate(stripes) if other is not members
                  and sum(1 for flop in other if can_end(flop)) > 1
                  for position, inst in enumerate(other) if can_end(inst)]
    if not candidates:
        return
    _, number, position = min(candidates)
    taken = stripes[number][position]
    given = min(range(len(members)), key=lambda index: distance(location[members[index]], location[taken]))
    stripes[number][position], members[given] = members[given], taken
    print(f"moved {taken.getName()} into a stripe with no reset flop to end on")


def two_opt(order, location, start, end):
    """Untangle the chain within a window; the scan pins stay fixed at both ends."""
    points = [start] + [location[flop] for flop in order] + [end]
    flops = [None] + list(order) + [None]
    last = len(points) - 1
    for _ in range(TWO_OPT_PASSES):
        improved = False
        for i in range(0, last - 2):
            for j in range(i + 2, min(i + TWO_OPT_WINDOW, last)):
                before = distance(points[i], points[i + 1]) + distance(points[j], points[j + 1])
                after = distance(points[i], points[j]) + distance(points[i + 1], points[j + 1])
                if after < before:
                    points[i + 1:j + 1] = points[i + 1:j + 1][::-1]
                    flops[i + 1:j + 1] = flops[i + 1:j + 1][::-1]
                    improved = True
        if not improved:
            break
    return flops[1:-1]


def chain_length(order, location, start, end):
    points = [start] + [location[flop] for flop in order] + [end]
    return sum(distance(a, b) for a, b in zip(points, points[1:]))


def main(source, target):
    tech = Tech()
    design = Design(tech)
    design.readDb(source)
    block = design.getBlock()

    # Scan flops by clock domain. Flops on one clock net share the trace.
    domains = {}
    net_domain = {}
    for inst in block.getInsts():
        if not SCAN_FLOP.match(inst.getMaster().getName()):
            continue
        if inst.findITerm("SI").getNet() is not None:
            raise SystemExit(f"{inst.getName()} already has SI connected; the block is stitched")
        clock_net = inst.findITerm("CLK").getNet()
        key = clock_net.getId() if clock_net is not None else None
        if key is None or key not in net_domain:
            net_domain[key] = clock_domain(inst)
        domain = net_domain[key]
        if domain is None:
            raise SystemExit(f"no clock root found for {inst.getName()}")
        domains.setdefault(domain, []).append(inst)
    if not domains:
        raise SystemExit("no scan flops")
    location = {inst: centre(inst.getBBox()) for flops in domains.values() for inst in flops}

    scan_in = [block.findBTerm(f"scan_in[{index}]") for index in range(CHAINS)]
    scan_out = [block.findBTerm(f"scan_out[{index}]") for index in range(CHAINS)]
    if None in scan_in or None in scan_out:
        raise SystemExit("scan_in or scan_out ports are missing")

    # No chain ends on a synchronizer's first stage. The last QN net takes the
    # scan_out port, so it must carry no other port, and its flop should be
    # reset, so that scan_out is known in functional mode.
    flops = [inst for members in domains.values() for inst in members]
    first_stage = first_stage_pattern()
    synchronizers = {inst for inst in flops if first_stage.search(inst.getName())}
    if not synchronizers:
        raise SystemExit("no synchronizer first stage found among the scan flops")
    barred_ends = synchronizers | {inst for inst in flops
                                   if inst.findITerm("QN").getNet() is not None
                                   and inst.findITerm("QN").getNet().getBTerms()}
    reset = reset_flops(block, flops)
    print(f"{len(reset)} of {len(flops)} scan flops are found to be reset")

    # Vertical stripes of equal count per domain
    counts = chain_counts(domains)
    chains = []
    for domain in sorted(domains):
        by_x = sorted(domains[domain], key=lambda inst: location[inst][0])
        stripes = split(by_x, counts[domain])
        for members in stripes:
            give_end_flop(members, stripes, location, lambda inst: inst in reset and inst not in barred_ends)
        for members in stripes:
            chains.append((domain, snake(members, location)))

    # West to east chains take the ports in index order
    chains.sort(key=lambda chain: sum(location[inst][0] for inst in chain[1]) / len(chain[1]))

    total_wire = 0.0
    lines = []
    print(f"{'chain':>5} {'domain':<9} {'flops':>6} {'wire um':>9}")
    for index, (domain, order) in enumerate(chains):
        start = centre(scan_in[index].getBBox())
        end = centre(scan_out[index].getBBox())
        order = two_opt(order, location, start, end)

        # Move the nearest allowed flop to the end of the chain
        allowed = [p for p, inst in enumerate(order) if inst not in barred_ends and inst in reset]
        if not allowed:
            print(f"WARNING chain {index} has no reset flop to end on")
            allowed = [p for p, inst in enumerate(order) if inst not in barred_ends]
        order.append(order.pop(max(allowed)))

        wire = chain_length(order, location, start, end) / block.getDbUnitsPerMicron()
        total_wire += wire
        print(f"{index:>5} {domain:<9} {len(order):>6} {wire:>9.0f}")
        lines.append(" ".join([str(index), domain] + [inst.getName() for inst in order]))
        chains[index] = (domain, order)

    # Release the scan_out ports from the RTL tie net
    ties = {}
    for port in scan_out:
        net = port.getNet()
        if net is not None:
            for iterm in net.getITerms():
                if iterm.isOutputSignal() and TIE.match(iterm.getInst().getMaster().getName()):
                    ties[iterm.getInst().getId()] = iterm.getInst()
            port.disconnect()
    for tie in ties.values():
        net = tie.findITerm("L" if tie.getMaster().getName().startswith("TIELO") else "H").getNet()
        loads = [iterm for iterm in net.getITerms() if iterm.getInst() != tie] if net else []
        if net is not None and not loads and not net.getBTerms():
            print(f"removed tie cell {tie.getName()} and net {net.getName()}")
            odb.dbInst_destroy(tie)
            odb.dbNet_destroy(net)
        else:
            print(f"kept tie cell {tie.getName()}, which still drives {len(loads)} pins")

    # Connect SI to the previous QN, from scan_in to scan_out
    for index, (domain, order) in enumerate(chains):
        net = scan_in[index].getNet()
        if net is None:
            net = odb.dbNet_create(block, scan_in[index].getName())
            scan_in[index].connect(net)
        for inst in order:
            inst.findITerm("SI").connect(net)
            net = inst.findITerm("QN").getNet()
            if net is None:
                net = odb.dbNet_create(block, f"{inst.getName()}_scan")
                inst.findITerm("QN").connect(net)

        # The last QN net takes the port's name, as every port net does
        name = scan_out[index].getName()
        if block.findNet(name) is not None:
            raise SystemExit(f"a net named {name} exists already")
        net.rename(name)
        scan_out[index].connect(net)

    for domain in sorted(counts):
        lengths = sorted({len(order) for name, order in chains if name == domain})
        chain_word = "chain" if counts[domain] == 1 else "chains"
        print(f"{domain}: {counts[domain]} {chain_word} of {' or '.join(str(n) for n in lengths)} flops")
    print(f"{len(synchronizers)} synchronizer first stages kept off the chain ends")
    print(f"scan wire estimate {total_wire:.0f} um over {len(chains)} chains")

    chain_file = Path(re.sub(r"\.odb$", "", target) + "_chains.txt")
    chain_file.write_text("\n".join(lines) + "\n")
    print(f"wrote {chain_file}")
    design.writeDb(target)


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
