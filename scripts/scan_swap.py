"""Swap every DFFHQN flop for its SDFH scan twin, with SE on scan_en and SI open."""

import re
import sys

import odb
from openroad import Design, Tech

FLOP = re.compile(r"^DFFHQNx(\d)_ASAP7_75t_(L|R|SL)$")
STATE = re.compile(r"^(DFF|SDF|DHL|DLL|ICG)")


def main(source, target):
    tech = Tech()
    design = Design(tech)
    design.readDb(source)
    block = design.getBlock()
    db = design.getDb()

    scan_en = block.findBTerm("scan_en")
    if scan_en is None or scan_en.getNet() is None:
        raise SystemExit("port scan_en is missing or drives nothing")
    enable_net = scan_en.getNet()

    swapped = 0
    kept = {}
    for inst in list(block.getInsts()):
        master = inst.getMaster()
        match = FLOP.match(master.getName())
        if not match:
            if STATE.match(master.getName()):
                kept[master.getName()] = kept.get(master.getName(), 0) + 1
            continue
        twin = db.findMaster(f"SDFHx{match.group(1)}_ASAP7_75t_{match.group(2)}")
        if twin is None:
            raise SystemExit(f"no scan twin for {master.getName()}")

        # Rebuild the flop on the scan master, keeping its name and nets
        name = inst.getName()
        nets = {term.getMTerm().getName(): term.getNet() for term in inst.getITerms()}
        location = inst.getLocation()
        status = inst.getPlacementStatus()
        odb.dbInst_destroy(inst)
        scan_flop = odb.dbInst_create(block, twin, name)
        for pin in ("CLK", "D", "QN"):
            if nets.get(pin) is not None:
                scan_flop.findITerm(pin).connect(nets[pin])
        scan_flop.findITerm("SE").connect(enable_net)
        if status != "NONE":
            scan_flop.setLocation(*location)
            scan_flop.setPlacementStatus(status)
        swapped += 1

    print(f"swapped {swapped} flops to SDFH with SE on {enable_net.getName()}")
    for name, count in sorted(kept.items()):
        print(f"kept {count} {name}")
    design.writeDb(target)


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
