"""Cells, flops and area of dongting_egress by unit, from the flow's synthesis with the hierarchy kept."""

import argparse
import collections
import json
import os
import re
import subprocess
import sys

TOP = "dongting_egress"

# Units and their instance paths, in table order
UNITS = [
    ("ingress channel 0", "ingress[0].u_ingress"),
    ("ingress channel 1", "ingress[1].u_ingress"),
    ("ingress channel 2", "ingress[2].u_ingress"),
    ("ingress channel 3", "ingress[3].u_ingress"),
    ("buffer manager", "u_buffer_manager"),
    ("TLP tracker", "u_tlp_tracker"),
    ("start scheduler", "u_start_scheduler"),
    ("read engine", "u_read_engine"),
    ("dword aligner", "u_dword_aligner"),
    ("tx FIFO", "u_tx_fifo"),
    ("lane launch", "u_lane_launch"),
    ("credit sync", "u_credit_sync"),
    ("ring node", "u_ring_node"),
]
MACROS = "register-file macros"
MACRO_TYPE = "sram_2p_128x64"
MACRO_CELL = "fakeregfile_128x64"
CLOCK_RESET = "clocks and resets"
CLOCK_RESET_TYPES = ("clock_mux", "reset_sync")
UNNAMED = "no register name"
ROWS = [label for label, _ in UNITS] + [MACROS, CLOCK_RESET]

# Edits that turn the flow's synthesis script into the hierarchical run. Each
# must match exactly once, so that a change to the flow's script stops this
# report instead of quietly measuring something else.
READ_FLAT = "read_slang -D SYNTHESIS "
READ_HIERARCHY = "read_slang --keep-hierarchy -D SYNTHESIS "
SYNTH_FLAT = "synth -flatten -top $top -noabc -run :fine"
SYNTH_HIERARCHY = "synth -top $top -noabc -run :fine"
AFTER_MAPPING = "tee -o $build/1_synth_check.rpt"

LIBERTY_NOTE = re.compile(r"^Found gzip magic in file .*, decompressing using zlib\.$")
SUMMARY_LINE = re.compile(r"^(\w+)\s+(-?[0-9.]+)$")

NETLIST_LINES = [
    ("comment", re.compile(r"^/\*.*\*/$")),
    ("blank", re.compile(r"^\s*$")),
    ("module", re.compile(r"^module (\S+)\((.*)$")),
    ("declaration", re.compile(r"^\s*(input|output|inout|wire) (\[\d+:\d+\] )?\\?\S+ ?;$")),
    ("instance", re.compile(r"^\s*(\S+) (\\\S+ |[A-Za-z_]\w*) ?\($")),
    ("pin", re.compile(r"^\s*\.\w+\(.*\),?$")),
    ("end", re.compile(r"^\s*\);$")),
    ("assign", re.compile(r"^\s*assign .+ = .+;$")),
    ("endmodule", re.compile(r"^endmodule$")),
]
# Line kinds allowed outside a module, in its body and inside a cell instance
NETLIST_STATES = {
    "outside": {"comment", "blank", "module"},
    "body": {"blank", "declaration", "instance", "assign", "endmodule"},
    "instance": {"pin", "end"},
}
NETLIST_NEXT = {"module": "body", "instance": "instance", "end": "body", "endmodule": "outside"}
GENERATED_NAME = re.compile(r"^_\d+_$")


def fail(message):
    raise SystemExit(f"size by unit: {message}")


def read_text(path):
    try:
        with open(path) as source:
            return source.read()
    except OSError as error:
        fail(str(error))


def replace_once(text, old, new, path):
    if text.count(old) != 1:
        fail(f"{path} holds '{old}' {text.count(old)} times, expected once")
    return text.replace(old, new)


def hierarchical_script(synth_script, stat_path):
    text = read_text(synth_script)
    text = replace_once(text, READ_FLAT, READ_HIERARCHY, synth_script)
    text = replace_once(text, SYNTH_FLAT, SYNTH_HIERARCHY, synth_script)
    if text.count(AFTER_MAPPING) != 1:
        fail(f"{synth_script} holds '{AFTER_MAPPING}' {text.count(AFTER_MAPPING)} times, expected once")
    text = text[: text.index(AFTER_MAPPING)]
    return text + f"\ntee -q -o {stat_path} stat -json {{*}}$liberty\n"


def run_synthesis(synth_script, out_dir):
    stat_path = os.path.join(out_dir, "hierarchy_stat.json")
    script_path = os.path.join(out_dir, "hierarchy_synth.tcl")
    with open(script_path, "w") as script:
        script.write(hierarchical_script(synth_script, stat_path))
    if os.path.exists(stat_path):
        os.remove(stat_path)

    # The flow's script writes its ABC constraints into BUILD_DIR
    environment = dict(os.environ, BUILD_DIR=out_dir)
    log_path = os.path.join(out_dir, "hierarchy_synth.log")
    result = subprocess.run(["yosys", "-q", "-l", log_path, "-c", script_path], env=environment)
    if result.returncode != 0:
        fail(f"yosys stopped with status {result.returncode}, see {log_path}")
    return read_stat(stat_path)


def read_stat(path):
    lines = read_text(path).splitlines()
    start = 0
    while start < len(lines) and LIBERTY_NOTE.match(lines[start]):
        start += 1
    if start == len(lines) or not lines[start].startswith("{"):
        fail(f"{path} line {start + 1} is neither a Liberty note nor the start of the statistics")
    try:
        return json.loads("\n".join(lines[start:]))
    except json.JSONDecodeError as error:
        fail(f"{path}: {error}")


def instance_path(module):
    # Modules of the hierarchical run are named type$top.path, one per instance
    if module == TOP:
        return TOP, ""
    match = re.match(rf"^(\w+)\${TOP}\.(\S+)$", module)
    if match is None:
        fail(f"module {module} is not named after an instance")
    return match.group(1), match.group(2)


def unit_of_module(module):
    module_type, path = instance_path(module)
    if module_type == MACRO_TYPE:
        return MACROS
    for label, prefix in UNITS:
        if path == prefix or path.startswith(prefix + "."):
            return label
    if module_type == TOP or (module_type in CLOCK_RESET_TYPES and "." not in path):
        return CLOCK_RESET
    fail(f"module {module} belongs to no unit")


def is_flop(cell_type):
    return cell_type.startswith("DFF")


def is_library_cell(cell_type):
    return "_ASAP7_75t_" in cell_type or cell_type == MACRO_CELL


def size_by_unit(stat):
    modules = {name.lstrip("\\"): figures for name, figures in stat["modules"].items()}
    design = stat["design"]
    rows = {label: collections.Counter() for label in ROWS}

    # Yosys gives each module's cells alone but its area with the submodules
    # inside, so a module's own area is found by taking theirs away.
    for module, figures in modules.items():
        own_area = figures["area"]
        own_cells = 0
        own_flops = 0
        for cell_type, count in figures["num_cells_by_type"].items():
            if cell_type in modules:
                own_area -= count * modules[cell_type]["area"]
            elif is_library_cell(cell_type):
                own_cells += count
                own_flops += count if is_flop(cell_type) else 0
            else:
                fail(f"module {module} holds {count} cells of type {cell_type}, which is unmapped")
        if own_cells != figures["num_cells"]:
            fail(f"module {module}: {own_cells} library cells by type against {figures['num_cells']} in all")
        row = rows[unit_of_module(module)]
        row["cells"] += own_cells
        row["flops"] += own_flops
        row["area"] += own_area

    cells = sum(row["cells"] for row in rows.values())
    area = sum(row["area"] for row in rows.values())
    if cells != design["num_cells"] or abs(area - design["area"]) > 0.01:
        fail(f"units add up to {cells} cells and {area:.3f} um2, the design to "
             f"{design['num_cells']} and {design['area']:.3f}")
    return rows


def read_summary(path):
    summary = {}
    for number, line in enumerate(read_text(path).splitlines(), 1):
        match = SUMMARY_LINE.match(line)
        if match is None:
            fail(f"{path} line {number} is not parsed: {line}")
        summary[match.group(1)] = float(match.group(2))
    for key in ("cells", "flops", "area_um2"):
        if key not in summary:
            fail(f"{path} has no {key}")
    return summary


def read_flat_netlist(path):
    """Cell types and flop names of the flat netlist, every line parsed."""
    cell_types = collections.Counter()
    flops = []
    state = "outside"
    for number, line in enumerate(read_text(path).splitlines(), 1):
        if state == "header":
            state = "body" if line.endswith(");") else "header"
            continue
        kind = None
        for kind_allowed, pattern in NETLIST_LINES:
            if kind_allowed in NETLIST_STATES[state]:
                match = pattern.match(line)
                if match:
                    kind = kind_allowed
                    break
        if kind is None:
            fail(f"{path} line {number} is not parsed: {line}")
        state = NETLIST_NEXT.get(kind, state)
        if kind == "module" and not line.endswith(");"):
            state = "header"
        elif kind == "instance":
            cell_type = match.group(1)
            cell_types[cell_type] += 1
            if is_flop(cell_type):
                flops.append(match.group(2).strip().lstrip("\\"))
    if state != "outside":
        fail(f"{path} ends inside a module")
    if not cell_types:
        fail(f"{path} holds no cells")
    return cell_types, flops


def unit_of_flop(name):
    if GENERATED_NAME.match(name):
        return UNNAMED
    for label, prefix in UNITS:
        if name.startswith(prefix + "."):
            return label
    # The rest are the top level's reset copies and its reset synchronizers
    return CLOCK_RESET


def register_name(name):
    # Bit and array indices fold into one register, generate indices into [*]
    name = re.sub(r"_reg$", "", name)
    name = re.sub(r"(\[\d+\])+$", "", name)
    return re.sub(r"\[\d+\]", "[*]", name)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--synth-script", required=True)
    parser.add_argument("--netlist", required=True, help="flat netlist of the flow")
    parser.add_argument("--summary", required=True, help="synthesis summary of the flow")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    for path in (args.synth_script, args.netlist, args.summary):
        if not os.path.isfile(path):
            fail(f"{path} does not exist")
    os.makedirs(args.out, exist_ok=True)

    # Flat netlist first, so that a bad input fails before the long run
    summary = read_summary(args.summary)
    flat_types, flat_flop_names = read_flat_netlist(args.netlist)
    stat = run_synthesis(args.synth_script, args.out)
    rows = size_by_unit(stat)

    flat_flops = collections.Counter()
    registers = collections.defaultdict(collections.Counter)
    for name in flat_flop_names:
        label = unit_of_flop(name)
        flat_flops[label] += 1
        prefix = dict(UNITS).get(label, "")
        local = name[len(prefix) + 1:] if prefix else name
        registers[label][register_name(local)] += 1

    flat_cells = sum(count for cell_type, count in flat_types.items() if is_library_cell(cell_type))
    flat_flop_count = sum(count for cell_type, count in flat_types.items() if is_flop(cell_type))
    macros = flat_types[MACRO_CELL]
    if flat_cells - macros != summary["cells"]:
        fail(f"{args.netlist} holds {flat_cells - macros} standard cells, {args.summary} says {summary['cells']:.0f}")

    lines = [f"{'unit':<22} {'cells':>8} {'flops':>7} {'area_um2':>10} {'flat_flops':>10}"]
    for label in ROWS + [UNNAMED]:
        row = rows.get(label, collections.Counter())
        lines.append(f"{label:<22} {row['cells']:>8} {row['flops']:>7} {row['area']:>10.1f} {flat_flops[label]:>10}")
    cells = sum(row["cells"] for row in rows.values())
    flops = sum(row["flops"] for row in rows.values())
    lines.append(f"{'total, hierarchical':<22} {cells:>8} {flops:>7} {stat['design']['area']:>10.1f}")
    lines.append(f"{'total, flat netlist':<22} {flat_cells:>8} {flat_flop_count:>7} {summary['area_um2']:>10.1f} "
                 f"{sum(flat_flops.values()):>10}")
    lines.append(f"Cells count the {macros} macros and flops count every DFF cell. The flow's summary gives "
                 f"{summary['cells']:.0f} cells and {summary['flops']:.0f} flops, without the macros and the "
                 f"{flat_flop_count - summary['flops']:.0f} DFF cells that are not DFFHQN.")
    table = "\n".join(lines) + "\n"
    with open(os.path.join(args.out, "size_by_unit.rpt"), "w") as report:
        report.write(table)

    # Registers of the flat netlist by unit, largest first
    with open(os.path.join(args.out, "size_registers.rpt"), "w") as report:
        for label in ROWS + [UNNAMED]:
            for register, bits in sorted(registers[label].items(), key=lambda item: (-item[1], item[0])):
                report.write(f"{label:<22} {bits:>6} {register}\n")
    sys.stdout.write(table)


if __name__ == "__main__":
    main()
