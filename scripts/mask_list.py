#!/usr/bin/env python3
"""Mask list: per GDS layer, the flattened top cell's shapes with no identical shape in the other GDS.

    mask_list.py A.gds OTHER.gds OUT.txt --names LAYER_FILE... [--top CELL]

LAYER_FILE is the platform's KLayout layer properties (.lyp) or technology
(.lyt) file, which name the layers; the first file that names a layer wins.
"""

import argparse
import collections
import re
import sys
import time
import xml.etree.ElementTree as ElementTree
from pathlib import Path

import klayout.db as db


def read_names(paths):
    names = {}
    for path in paths:
        try:
            root = ElementTree.parse(path).getroot()
        except ElementTree.ParseError as error:
            raise ValueError(f"{path}: {error}") from None
        found = {}
        for properties in root.iter("properties"):
            source = re.match(r"\s*(\d+)/(\d+)", properties.findtext("source", ""))
            name = properties.findtext("name", "").strip()
            if source and name:
                # the kit's names repeat the number, as in "19 / 0     M1 drawing"
                name = re.sub(r"^\d+\s*/\s*\d+\s+", "", name)
                found[(int(source.group(1)), int(source.group(2)))] = name
        for layer_map in root.iter("layer-map"):
            for name, layer, datatype in re.findall(r"'\s*([\w.]+)\s*:\s*(\d+)/(\d+)\s*'", layer_map.text or ""):
                found.setdefault((int(layer), int(datatype)), name)
        if not found:
            raise ValueError(f"{path}: names no layer")
        for key, name in found.items():
            names.setdefault(key, name)
    return names


def read_layout(path, top_name):
    layout = db.Layout()
    layout.read(str(path))
    if top_name:
        top = layout.cell(top_name)
        if top is None:
            raise ValueError(f"{path}: no cell {top_name}")
        return layout, top
    tops = layout.top_cells()
    if len(tops) != 1:
        raise ValueError(f"{path}: {len(tops)} top cells, name one with --top")
    return layout, tops[0]


def instance_key(instance, names):
    transformation = instance.cplx_trans if instance.is_complex() else instance.trans
    array = None
    if instance.is_regular_array():
        array = (instance.a, instance.b, instance.na, instance.nb)
    return names[instance.cell_index], transformation, array


def cell_names(layout):
    return {index: layout.cell(index).name for index in range(layout.cells()) if layout.cell(index)}


def instances(layout, cell, names):
    return collections.Counter(instance_key(instance, names) for instance in cell.each_inst())


def layers(layout):
    return {(layout.get_info(index).layer, layout.get_info(index).datatype): index for index in layout.layer_indexes()}


def drawn_layers(layout):
    """Layers with a polygon, box or path in some cell, as against texts alone."""
    kinds = db.Shapes.SPolygons | db.Shapes.SBoxes | db.Shapes.SPaths
    found = set()
    for key, index in layers(layout).items():
        for cell in layout.each_cell():
            if next(iter(cell.shapes(index).each(kinds)), None) is not None:
                found.add(key)
                break
    return found


def polygons(source):
    region = db.Region(source)
    region.merged_semantics = False
    region.remove_properties()
    return region


def texts(source):
    return collections.Counter((text.string, text.x, text.y) for text in db.Texts(source).each())


def lacking(own, other, layout, top, index):
    """Texts of OWN with no identical text in OTHER or anywhere on the other file's flattened layer."""
    missing = {key: number for key, number in own.items() if key not in other}
    if missing and index is not None:
        window = db.Region([db.Box(x - 1, y - 1, x + 1, y + 1) for _, x, y in missing])
        found = texts(db.RecursiveShapeIterator(layout, top, index, window, False))
        missing = {key: number for key, number in missing.items() if key not in found}
    return sum(missing.values())


def local_difference(first, second):
    """True when one cell's own shapes or instances differ between the two layouts."""
    (layout_a, cell_a, names_a), (layout_b, cell_b, names_b) = first, second
    layers_a, layers_b = layers(layout_a), layers(layout_b)
    for key in set(layers_a) | set(layers_b):
        shapes_a = cell_a.shapes(layers_a[key]) if key in layers_a else db.Shapes()
        shapes_b = cell_b.shapes(layers_b[key]) if key in layers_b else db.Shapes()
        if shapes_a.size() != shapes_b.size():
            return True
        region_a, region_b = polygons(shapes_a), polygons(shapes_b)
        if not region_a.not_in(region_b).is_empty() or not region_b.not_in(region_a).is_empty():
            return True
        if texts(shapes_a) != texts(shapes_b):
            return True
    return instances(layout_a, cell_a, names_a) != instances(layout_b, cell_b, names_b)


def changed_cells(layout_a, layout_b, names_a, names_b, top_a, top_b):
    """Names of the cells below the top whose content differs, their parents included."""
    index_a = {name: index for index, name in names_a.items()}
    index_b = {name: index for index, name in names_b.items()}
    common = (set(index_a) & set(index_b)) - {top_a.name, top_b.name}
    changed = {name for name in common
               if local_difference((layout_a, layout_a.cell(index_a[name]), names_a),
                                   (layout_b, layout_b.cell(index_b[name]), names_b))}
    grown = True
    while grown:
        grown = False
        for name in common - changed:
            children = {names_a[index] for index in layout_a.cell(index_a[name]).each_child_cell()}
            if children & changed:
                changed.add(name)
                grown = True
    return changed


def placed_only(layout, target, changed, own, other):
    """Instance in TARGET each top-level instance of OWN that OTHER lacks."""
    indices = {name: index for index, name in cell_names(layout).items()}
    count = 0
    for key, number in own.items():
        name, transformation, array = key
        if name not in changed:
            number -= other.get(key, 0)
        for _ in range(max(number, 0)):
            if array:
                target.insert(db.CellInstArray(indices[name], transformation, *array))
            else:
                target.insert(db.CellInstArray(indices[name], transformation))
            count += 1
    return count


def nearby(layout, top, index, window):
    """Every shape of the flattened layer that touches WINDOW."""
    if index is None:
        return db.Region()
    return polygons(db.RecursiveShapeIterator(layout, top, index, window, False))


def xor_area(near_a, near_b, window):
    merged_a, merged_b = near_a.dup(), near_b.dup()
    merged_a.merged_semantics = True
    merged_b.merged_semantics = True
    return ((merged_a & window) ^ (merged_b & window)).area()


def compare(path_a, path_b, names, top_name):
    layout_a, top_a = read_layout(path_a, top_name)
    layout_b, top_b = read_layout(path_b, top_name)
    if abs(layout_a.dbu - layout_b.dbu) > 1e-12:
        raise ValueError(f"database units differ, {layout_a.dbu} against {layout_b.dbu}")

    # top-level instances, cells of one name with different content never cancel
    names_a, names_b = cell_names(layout_a), cell_names(layout_b)
    changed = changed_cells(layout_a, layout_b, names_a, names_b, top_a, top_b)
    instances_a = instances(layout_a, top_a, names_a)
    instances_b = instances(layout_b, top_b, names_b)
    only_a = layout_a.create_cell("MASK_LIST_ONLY_A")
    only_b = layout_b.create_cell("MASK_LIST_ONLY_B")
    placed_a = placed_only(layout_a, only_a, changed, instances_a, instances_b)
    placed_b = placed_only(layout_b, only_b, changed, instances_b, instances_a)

    # Each side is the top cell's own shapes plus the flattened instances
    # that the other side lacks, so the common instances, which are nearly
    # all of them, are never flattened.
    layers_a, layers_b = layers(layout_a), layers(layout_b)
    drawn = drawn_layers(layout_a) | drawn_layers(layout_b)
    rows = []
    for key in sorted(set(layers_a) | set(layers_b)):
        index_a, index_b = layers_a.get(key), layers_b.get(key)
        region_a, region_b = db.Region(), db.Region()
        texts_a, texts_b = collections.Counter(), collections.Counter()
        if index_a is not None:
            region_a = polygons(top_a.shapes(index_a)) + polygons(layout_a.begin_shapes(only_a, index_a))
            texts_a = texts(top_a.shapes(index_a)) + texts(layout_a.begin_shapes(only_a, index_a))
        if index_b is not None:
            region_b = polygons(top_b.shapes(index_b)) + polygons(layout_b.begin_shapes(only_b, index_b))
            texts_b = texts(top_b.shapes(index_b)) + texts(layout_b.begin_shapes(only_b, index_b))
        # shapes as drawn, since merging would join abutting cells' shapes
        region_a.merged_semantics = False
        region_b.merged_semantics = False
        extra_a = region_a.not_in(region_b)
        extra_b = region_b.not_in(region_a)
        extra_a.merged_semantics = False
        extra_b.merged_semantics = False
        area = None
        if not extra_a.is_empty() or not extra_b.is_empty():
            # A common instance can draw a shape identical to one of a
            # differing instance, as abutting cells do on their shared
            # rails, so each file's whole layer is searched once more around
            # the differing shapes. The XOR cannot reach beyond them.
            window = (extra_a + extra_b).merged()
            near_a = nearby(layout_a, top_a, index_a, window)
            near_b = nearby(layout_b, top_b, index_b, window)
            extra_a = extra_a.not_in(near_b)
            extra_b = extra_b.not_in(near_a)
            area = xor_area(near_a, near_b, window) * layout_a.dbu ** 2
        elif key in drawn:
            area = 0.0
        shapes_a = extra_a.count() + lacking(texts_a, texts_b, layout_b, top_b, index_b)
        shapes_b = extra_b.count() + lacking(texts_b, texts_a, layout_a, top_a, index_a)
        rows.append((key, names.get(key, "-"), shapes_a, shapes_b, area))
    facts = {"top_a": top_a.name, "top_b": top_b.name, "placed_a": placed_a, "placed_b": placed_b,
             "instances_a": sum(instances_a.values()), "instances_b": sum(instances_b.values()),
             "changed_cells": sorted(changed)}
    return rows, facts


def write_list(path, path_a, path_b, rows, facts):
    width = max(len(row[1]) for row in rows)
    lines = [
        "# Mask list, generated by scripts/mask_list.py (do not edit)",
        f"# revision A  {path_a} (top cell {facts['top_a']}, {facts['instances_a']} instances)",
        f"# compared    {path_b} (top cell {facts['top_b']}, {facts['instances_b']} instances)",
        "# A shape is a polygon, box, path or text of the top cell with its hierarchy flattened.",
        "# It counts under 'only A' or 'only other' when the other file has no identical shape",
        "# on that layer (same points, properties ignored, texts by string and position).",
        "# The XOR area is where the merged layer differs, so 0 with shapes counted means the",
        "# same drawing cut into other shapes ('-' on a layer of texts alone).",
        f"# top-level instances only in A {facts['placed_a']}, only in the other {facts['placed_b']}",
        "# cells of one name whose content differs "
        + (" ".join(facts["changed_cells"]) if facts["changed_cells"] else "none"),
        "",
        f"{'layer':<8} {'name':<{width}} {'status':<9} {'only A':>10} {'only other':>10} {'XOR area um2':>16}",
    ]
    changed = []
    drawn = []
    for (layer, datatype), name, shapes_a, shapes_b, area in rows:
        status = "changed" if shapes_a or shapes_b else "unchanged"
        if status == "changed":
            changed.append(f"{layer}/{datatype} ({name})")
        if area:
            drawn.append(f"{layer}/{datatype}")
        shown_area = f"{area:16.6f}" if area is not None else f"{'-':>16}"
        lines.append(f"{f'{layer}/{datatype}':<8} {name:<{width}} {status:<9} {shapes_a:>10} {shapes_b:>10} {shown_area}")
    lines.append("")
    lines.append(f"changed layers, {len(changed)} of {len(rows)}: " + (", ".join(changed) if changed else "none")
                 + f". Drawn geometry differs on {' '.join(drawn) if drawn else 'no layer'}.")
    Path(path).write_text("\n".join(lines) + "\n")
    return changed


def main(argv):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("revision_a")
    parser.add_argument("other")
    parser.add_argument("out")
    parser.add_argument("--names", nargs="+", required=True)
    parser.add_argument("--top")
    arguments = parser.parse_args(argv[1:])
    start = time.monotonic()
    try:
        names = read_names(arguments.names)
        for path in (arguments.revision_a, arguments.other):
            if not Path(path).is_file():
                raise ValueError(f"{path}: no such file")
        rows, facts = compare(arguments.revision_a, arguments.other, names, arguments.top)
        changed = write_list(arguments.out, arguments.revision_a, arguments.other, rows, facts)
    except (OSError, ValueError, RuntimeError) as error:
        print(f"mask list: {error}", file=sys.stderr)
        return 1
    print(f"mask list: {len(changed)} of {len(rows)} layers changed, {arguments.out}, "
          f"{time.monotonic() - start:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
