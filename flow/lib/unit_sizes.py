import argparse
import gzip
import json
import re
import sys

# UNITS
# Each module of the kept hierarchy is named after its instance path, which
# must match exactly one unit
UNITS = [
    ("buffer", "slices (8), write stages and port select", r"^slb_top\.u_buffer\.u_slice\d$"),
    ("buffer", "crossbar and write buffers", r"^slb_top\.u_buffer\.u_xbar(\.g_slice\[\d\]\.u_write_arbiter)?$"),
    ("buffer", "list manager",
     r"^slb_top\.u_buffer\.u_list_mgr(\.u_send_arbiter|\.g_slice\[\d\]\.u_rewrite_arbiter)?$"),
    ("buffer", "free pools (8)", r"^slb_top\.u_buffer\.u_list_mgr\.g_slice\[\d\]\.u_pool$"),
    ("buffer", "bank read registers", r"^slb_top\.u_buffer$"),
    ("drain", "walk", r"^slb_top\.u_drain\.u_walk$"),
    ("drain", "queue", r"^slb_top\.u_drain\.u_queue$"),
    ("drain", "build", r"^slb_top\.u_drain\.u_build$"),
    ("drain", "send", r"^slb_top\.u_drain\.u_send$"),
    ("drain", "egress skid", r"^slb_top\.u_drain\.u_skid$"),
    ("drain", "frame bank ports and frame count", r"^slb_top\.u_drain$"),
    ("regs", "registers, decode and quota sets", r"^slb_top\.u_regs(\.u_read_decode|\.u_write_decode|\.u_quota)?$"),
    ("top", "reset synchronisers, clock gates, glue", r"^slb_top(\.u_rst_\w+_sync|\.u_gate_\w+)?$"),
    ("macros", "SRAMs (18)", r"^slb_top\.(u_buffer\.u_slice\d\.u_(cell|link)|u_drain\.u_frame\d)$"),
]

BUFFER_PREFIXES = ("BUF", "HB", "TIE")


class StatError(Exception):
    pass


# LIBERTY
# Area of every cell, and which cells hold a flip-flop
def read_liberty(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    cells = {}
    starts = [match for match in re.finditer(r"\bcell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", text)]
    for number, match in enumerate(starts):
        end = starts[number + 1].start() if number + 1 < len(starts) else len(text)
        body = text[match.end():end]
        area = re.search(r"\barea\s*:\s*([0-9.eE+-]+)", body)
        if area is None:
            raise StatError(f"no area for cell {match.group(1)} in {path}")
        cells[match.group(1)] = (float(area.group(1)), re.search(r"\bff\s*\(", body) is not None)
    if not cells:
        raise StatError(f"no cells in {path}")
    return cells


def liberty_paths(invocation):
    paths = re.findall(r"-liberty\s+(\S+)", invocation)
    if not paths:
        raise StatError("the statistics name no liberty file")
    return paths


# HIERARCHICAL STATISTICS
# Yosys writes its liberty messages ahead of the JSON, into the same file
def read_hierarchy(path):
    with open(path) as handle:
        text = handle.read()
    start = text.find("\n{")
    if not text.startswith("{") and start < 0:
        raise StatError(f"no JSON in {path}")
    try:
        stat = json.loads(text if text.startswith("{") else text[start + 1:])
    except json.JSONDecodeError as error:
        raise StatError(f"{path}: {error}")
    for key in ("invocation", "modules", "design"):
        if key not in stat:
            raise StatError(f"{path}: no '{key}' section")
    return stat


def own_cells(name, module, module_names):
    for key in ("num_cells", "num_submodules", "num_cells_by_type"):
        if key not in module:
            raise StatError(f"module {name}: no '{key}'")
    counts = module["num_cells_by_type"]
    if not all(isinstance(count, int) and count >= 0 for count in counts.values()):
        raise StatError(f"module {name}: a cell count is not a whole number")
    leaves = {cell: count for cell, count in counts.items() if cell not in module_names}
    submodules = sum(count for cell, count in counts.items() if cell in module_names)
    if sum(leaves.values()) != module["num_cells"] or submodules != module["num_submodules"]:
        raise StatError(f"module {name}: {module['num_cells']} cells and {module['num_submodules']} "
                        f"submodules, but its cell types add up to {sum(leaves.values())} and {submodules}")
    return leaves


def unit_of(path):
    units = [(block, unit) for block, unit, pattern in UNITS if re.search(pattern, path)]
    if len(units) != 1:
        raise StatError(f"module {path} belongs to {len(units)} units")
    return units[0]


def tally(cells, library, blackboxes):
    figures = {"cells": 0, "buffers": 0, "flops": 0, "area": 0.0}
    for cell, count in cells.items():
        figures["cells"] += count
        if cell in blackboxes:
            continue
        if cell not in library:
            raise StatError(f"cell {cell} is in no liberty file")
        area, flop = library[cell]
        figures["area"] += count * area
        figures["flops"] += count if flop else 0
        figures["buffers"] += count if cell.startswith(BUFFER_PREFIXES) else 0
    return figures


# FLAT STATISTICS
# The flow's own report of one module, one line a cell type from the cells line
# to the next blank line
def read_flat(path):
    with open(path) as handle:
        lines = handle.read().splitlines()
    counts = [number for number, line in enumerate(lines) if re.match(r"^\s+\d+\s+\S+\s+cells$", line)]
    areas = [re.match(r"^\s+Chip area for module '\\?\S+': ([0-9.]+)$", line) for line in lines]
    areas = [match for match in areas if match]
    if len(counts) != 1 or len(areas) != 1:
        raise StatError(f"{path}: {len(counts)} cell counts and {len(areas)} chip areas, one of each expected")
    cells = int(lines[counts[0]].split()[0])
    types = {}
    for line in lines[counts[0] + 1:]:
        if not line.strip():
            break
        entry = re.match(r"^\s+(\d+)\s+\S+\s+([\w$]+)$", line)
        if entry is None:
            raise StatError(f"{path}: unparsed line '{line.strip()}'")
        types[entry.group(2)] = int(entry.group(1))
    if sum(types.values()) != cells:
        raise StatError(f"{path}: cell types add up to {sum(types.values())}, not {cells}")
    return types, float(areas[0].group(1))


# TABLE
def row(block, unit, figures):
    area = f"{figures['area']:,.0f}" if "area" in figures else "not in the views"
    return [block, unit, f"{figures['cells']:,}", f"{figures['buffers']:,}", f"{figures['flops']:,}", area]


def list_table(rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for cells in [["block", "unit", "cells", "buffers and ties", "flops", "area (um2)"]] + rows:
        lines.append(f"   * - {cells[0]}")
        lines.extend(f"     - {cell}" for cell in cells[1:])
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("hierarchy", help="stat -json -top of the hierarchical synthesis")
    parser.add_argument("flat", help="stat report of the flow's flat synthesis")
    parser.add_argument("-o", "--output", required=True)
    parser.add_argument("--blackbox", action="append", default=["slb_port"])
    arguments = parser.parse_args()

    stat = read_hierarchy(arguments.hierarchy)
    library = {}
    for path in liberty_paths(stat["invocation"]):
        library.update(read_liberty(path))
    blackboxes = set(arguments.blackbox)

    # PER UNIT
    module_names = {name.lstrip("\\") for name in stat["modules"]}
    units = {(block, unit): {"cells": 0, "buffers": 0, "flops": 0, "area": 0.0} for block, unit, _ in UNITS}
    partitions = 0
    for name, module in stat["modules"].items():
        name = name.lstrip("\\")
        path = name.split("$", 1)[1] if "$" in name else name
        leaves = own_cells(name, module, module_names)
        partitions += sum(count for cell, count in leaves.items() if cell in blackboxes)
        leaves = {cell: count for cell, count in leaves.items() if cell not in blackboxes}
        figures = tally(leaves, library, blackboxes)
        for key in figures:
            units[unit_of(path)][key] += figures[key]

    # SUM AGAINST THE TOP TOTAL
    design = stat["design"]
    design_cells = {cell: count for cell, count in design["num_cells_by_type"].items() if cell not in module_names}
    total = tally(design_cells, library, blackboxes)
    unit_sum = {key: sum(figures[key] for figures in units.values()) for key in total}
    unit_sum["cells"] += partitions
    for key in ("cells", "buffers", "flops"):
        if unit_sum[key] != total[key]:
            raise StatError(f"the units add up to {unit_sum[key]} {key}, the top to {total[key]}")
    if total["cells"] != design["num_cells"]:
        raise StatError(f"the top's cell types add up to {total['cells']}, its count is {design['num_cells']}")
    for figure in (unit_sum["area"], design["area"]):
        if abs(figure - total["area"]) > 0.01:
            raise StatError(f"area: units {unit_sum['area']:.3f}, top {design['area']:.3f}, "
                            f"cell types {total['area']:.3f} um2")

    # FLAT SYNTHESIS
    flat_types, flat_area = read_flat(arguments.flat)
    flat = tally(flat_types, library, blackboxes)
    if abs(flat["area"] - flat_area) > 0.01:
        raise StatError(f"flat area: cell types {flat['area']:.3f}, report {flat_area:.3f} um2")

    rows = [row(block, unit, figures) for (block, unit), figures in units.items()]
    rows.append(row("partitions", "``slb_port`` (4, black boxes)", {"cells": partitions, "buffers": 0, "flops": 0}))
    rows.append(row("total", "units summed, hierarchy kept", total))
    rows.append(row("total", "flow synthesis, flattened", flat))
    with open(arguments.output, "w") as handle:
        handle.write(list_table(rows))


if __name__ == "__main__":
    try:
        main()
    except (StatError, OSError) as error:
        print(f"unit-sizes: {error}", file=sys.stderr)
        sys.exit(1)
    except KeyError as error:
        print(f"unit-sizes: no {error} in the statistics", file=sys.stderr)
        sys.exit(1)
