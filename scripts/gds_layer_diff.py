#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# gds_layer_diff.py
# Which GDS layers differ between two layouts of the block
# ----------------------------------------------------------------------------
#
# Usage: $PYTHON_EXE scripts/gds_layer_diff.py BASE.gds ECO.gds [REPORT]
#
# A report, not a pass/fail check: the sign-off configuration's frozen
# check judges the revision. This script says which mask layers a revision
# changes, for the Integration Notes. It compares three things:
#   1. every cell definition other than the top, layer by layer;
#   2. the top cell's instances (cell name and transformation), with each
#      via cell's instances counted on the layers that the via cell draws;
#   3. the top cell's own shapes, layer by layer, as the XOR of the two.
# A layer is changed when any of the three differs on it. For each changed
# layer it then flattens both layouts on that layer and XORs the merged
# drawings: the mask differs where that XOR is not empty (a via's pad that
# lies inside a cell's pin changes the shape list but not the mask). The
# script ends
# with an error when a file cannot be read or the two tops differ in name.

import collections
import os
import sys

import klayout.db as db

# ASAP7 GDS layer numbers (drawing datatype 0 unless named otherwise)
NAMES = {
    (1, 0): "NW", (2, 0): "FIN", (7, 0): "GATE", (10, 0): "GCUT",
    (11, 0): "ACTIVE", (12, 0): "NSELECT", (13, 0): "PSELECT",
    (16, 0): "LIG", (17, 0): "LISD", (18, 0): "V0", (19, 0): "M1",
    (20, 0): "M2", (21, 0): "V1", (25, 0): "V2", (30, 0): "M3",
    (35, 0): "V3", (40, 0): "M4", (45, 0): "V4", (50, 0): "M5",
    (55, 0): "V5", (60, 0): "M6", (65, 0): "V6", (70, 0): "M7",
    (75, 0): "V7", (80, 0): "M8", (85, 0): "V8", (90, 0): "M9",
    (95, 0): "V9", (88, 0): "SDT", (97, 0): "SLVT", (98, 0): "LVT",
    (99, 0): "SRAMDRC", (100, 0): "BOUNDARY", (101, 0): "TEXT",
    (110, 0): "SRAMVT", (235, 0): "DIEAREA",
}
KINDS = {2: "label", 251: "pin", 3: "net", 4: "blockage", 5: "area"}


def layer_name(layer, datatype):
    if (layer, datatype) in NAMES:
        return NAMES[(layer, datatype)]
    base = NAMES.get((layer, 0))
    if base and datatype in KINDS:
        return f"{base}.{KINDS[datatype]}"
    return f"{layer}/{datatype}"


def read(path):
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"gds_layer_diff: {path} has {len(tops)} top cells")
    return layout, tops[0]


def cell_signature(layout, cell):
    """Shapes of one cell definition, per layer, as sorted strings."""
    result = {}
    for index in layout.layer_indexes():
        shapes = cell.shapes(index)
        if shapes.size() == 0:
            continue
        info = layout.get_info(index)
        texts = sorted(str(s) for s in shapes.each())
        result[(info.layer, info.datatype)] = texts
    children = sorted(f"{i.cell.name} {i.cplx_trans}" for i in cell.each_inst())
    return result, children


def cell_layers(layout, cell):
    """Layers that a cell draws, through its whole hierarchy."""
    layers = set()
    for index in layout.layer_indexes():
        if not cell.bbox_per_layer(index).empty():
            info = layout.get_info(index)
            layers.add((info.layer, info.datatype))
    return layers


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit(__doc__ or "usage: gds_layer_diff.py BASE.gds ECO.gds [REPORT]")
    base, base_top = read(sys.argv[1])
    eco, eco_top = read(sys.argv[2])
    if base_top.name != eco_top.name:
        sys.exit(f"gds_layer_diff: top cells differ ({base_top.name}, {eco_top.name})")
    names = [os.path.relpath(path) for path in sys.argv[1:3]]
    lines = [f"gds_layer_diff: {names[0]} against {names[1]}, top {base_top.name}"]
    changed = collections.defaultdict(list)

    # 1. Cell definitions
    base_cells = {c.name: c for c in base.each_cell() if c.cell_index() != base_top.cell_index()}
    eco_cells = {c.name: c for c in eco.each_cell() if c.cell_index() != eco_top.cell_index()}
    only_base = sorted(set(base_cells) - set(eco_cells))
    only_eco = sorted(set(eco_cells) - set(base_cells))
    differing = []
    for name in sorted(set(base_cells) & set(eco_cells)):
        a_shapes, a_children = cell_signature(base, base_cells[name])
        b_shapes, b_children = cell_signature(eco, eco_cells[name])
        if a_children != b_children:
            differing.append(name)
            changed["cell hierarchy"].append(name)
        for key in set(a_shapes) | set(b_shapes):
            if a_shapes.get(key) != b_shapes.get(key):
                differing.append(name)
                changed[layer_name(*key)].append(f"cell {name}")
    lines.append(f"cell definitions: {len(base_cells)} in base, {len(eco_cells)} in ECO, "
                 f"{len(only_base)} only in base, {len(only_eco)} only in ECO, "
                 f"{len(set(differing))} with different contents")
    for name in only_base + only_eco:
        cell = base_cells.get(name) or eco_cells.get(name)
        layout = base if name in base_cells else eco
        for key in cell_layers(layout, cell):
            changed[layer_name(*key)].append(f"cell {name} only in one file")

    # 2. Top-cell instances
    def instances(top):
        count = collections.Counter()
        for inst in top.each_inst():
            for position in range(inst.size()) if inst.is_regular_array() else [0]:
                count[(inst.cell.name, str(inst.cplx_trans), position)] += 1
        return count

    a_insts, b_insts = instances(base_top), instances(eco_top)
    removed = a_insts - b_insts
    added = b_insts - a_insts
    lines.append(f"top instances: {sum(a_insts.values())} in base, {sum(b_insts.values())} in ECO, "
                 f"{sum(removed.values())} removed, {sum(added.values())} added")
    per_cell = collections.Counter()
    for (name, _, _), n in list(removed.items()) + list(added.items()):
        per_cell[name] += n
    for name, n in sorted(per_cell.items()):
        cell = base_cells.get(name) or eco_cells.get(name)
        layout = base if name in base_cells else eco
        layers = sorted(layer_name(*k) for k in cell_layers(layout, cell))
        lines.append(f"  instances of {name} removed or added: {n} (layers {' '.join(layers)})")
        for layer in layers:
            changed[layer].append(f"{n} instances of {name}")

    # 3. Top-cell shapes, layer by layer
    keys = set()
    for layout in (base, eco):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            keys.add((info.layer, info.datatype))
    lines.append("top shapes per layer (base, ECO, polygons in the XOR):")
    for key in sorted(keys):
        regions = []
        counts = []
        for layout, top in ((base, base_top), (eco, eco_top)):
            index = layout.find_layer(*key)
            if index is None:
                regions.append(db.Region())
                counts.append(0)
                continue
            shapes = top.shapes(index)
            counts.append(shapes.size())
            regions.append(db.Region(shapes))
        xor = regions[0] ^ regions[1]
        # Texts are not in a Region: compare them as strings
        texts = []
        for layout, top in ((base, base_top), (eco, eco_top)):
            index = layout.find_layer(*key)
            texts.append(sorted(str(s) for s in top.shapes(index).each() if s.is_text())
                         if index is not None else [])
        if counts[0] == 0 and counts[1] == 0:
            continue
        note = ""
        if not xor.is_empty():
            changed[layer_name(*key)].append(f"{xor.count()} top polygons")
            note = f", area {xor.area() * base.dbu * base.dbu:.3f} um2"
        if texts[0] != texts[1]:
            changed[layer_name(*key)].append("top texts")
            note += ", texts differ"
        lines.append(f"  {layer_name(*key):12s} {counts[0]:9d} {counts[1]:9d} {xor.count():7d}{note}")

    lines.append("changed layers: " + (" ".join(sorted(changed)) if changed else "none"))

    for layer in sorted(changed):
        reasons = collections.Counter(changed[layer])
        lines.append(f"  {layer}: " + "; ".join(
            f"{reason}" + (f" x{n}" if n > 1 else "") for reason, n in sorted(reasons.items())[:6]))
    # Masks: the flattened, merged drawing of each changed layer
    number = {name: key for key, name in
              [((l, d), layer_name(l, d)) for l, d in keys]}
    masks = []
    for name in sorted(changed):
        if name not in number:
            continue
        key = number[name]
        flat = []
        for layout, top in ((base, base_top), (eco, eco_top)):
            index = layout.find_layer(*key)
            region = db.Region(top.begin_shapes_rec(index)) if index is not None else db.Region()
            region.merge()
            flat.append(region)
        xor = flat[0] ^ flat[1]
        if xor.is_empty():
            lines.append(f"  mask {name}: unchanged after merging ({flat[0].count()} polygons)")
        else:
            masks.append(name)
            lines.append(f"  mask {name}: {xor.count()} polygons differ, "
                         f"{xor.area() * base.dbu * base.dbu:.3f} um2")
    lines.append("changed masks: " + (" ".join(masks) if masks else "none"))
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if len(sys.argv) == 4:
        with open(sys.argv[3], "w") as report:
            report.write(text)


if __name__ == "__main__":
    main()
