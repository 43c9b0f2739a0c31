#!/usr/bin/env python3
"""GDS of a level with hardened blocks"""

import argparse
import collections
import gc
import os
import re
import sys
import time

import klayout.db as db

failures = []
started = time.monotonic()


def log(message):
    print(f"merge_gds: {message}", flush=True)


def elapsed():
    return f"({time.monotonic() - started:.0f} s)"


def fail(message):
    failures.append(message)
    log(f"FAIL {message}")


def stop(message):
    fail(message)
    sys.exit(1)


def read_gds(path):
    layout = db.Layout()
    layout.read(path)
    return layout


def read_def(tech_file, def_file, design):
    tech = db.Technology()
    tech.load(tech_file)
    options = tech.load_layout_options

    # Resolve the technology's LEF files from its own folder. The DEF reader
    # takes them from the DEF's folder, and a macro whose LEF it misses
    # becomes an empty stand-in that puts flipped instances a height away.
    config = options.lefdef_config
    folder = os.path.dirname(os.path.realpath(tech_file))
    config.lef_files = [os.path.normpath(os.path.join(folder, path)) for path in config.lef_files]
    missing = [path for path in config.lef_files if not os.path.isfile(path)]
    if missing:
        stop(f"missing input {listed(missing)}, named in {tech_file}")
    options.lefdef_config = config

    layout = db.Layout()
    layout.read(def_file, options)
    if not layout.has_cell(design):
        stop(f"{def_file} has no cell {design}")

    # Empty every master, as the flow's def2stream does. The DEF's own vias
    # (VIA_*) and fill cells keep the geometry that the DEF gave them.
    top = layout.cell(design)
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not own_to_def(cell.name):
            cell.clear()
    return layout


def own_to_def(name):
    return name.startswith("VIA_") or name.endswith("_DEF_FILL")


def layer_key(layout, index):
    info = layout.get_info(index)
    return (info.layer, info.datatype) if info.layer >= 0 else info.name


def shape_key(shape):
    if shape.is_text():
        return "text " + str(shape.text)
    if shape.is_box() or shape.is_polygon() or shape.is_simple_polygon() or shape.is_path():
        return str(shape.polygon)
    return str(shape)


def signature(cell):
    """Each layer's shapes of a cell, without its children and properties."""
    layout = cell.layout()
    shapes = {}
    for index in layout.layer_indexes():
        if not cell.shapes(index).is_empty():
            counts = shapes.setdefault(layer_key(layout, index), collections.Counter())
            counts.update(shape_key(shape) for shape in cell.shapes(index).each())
    return shapes


def instances(cell):
    names = {each.cell_index(): each.name for each in cell.layout().each_cell()}
    counts = collections.Counter()
    for instance in cell.each_inst():
        key = (names[instance.cell_index], str(instance.cplx_trans))
        if instance.is_regular_array():
            key += (instance.na, instance.nb, str(instance.a), str(instance.b))
        counts[key] += 1
    return counts


def shape_count(cell):
    layout = cell.layout()
    return sum(cell.shapes(index).size() for index in layout.layer_indexes())


def same_leaf(cell, other):
    return cell.is_leaf() and other.is_leaf() and signature(cell) == signature(other)


def difference(cell, other):
    """Where two leaf cells differ, in words."""
    mine, theirs = signature(cell), signature(other)
    layers = sorted((str(key) for key in set(mine) | set(theirs) if mine.get(key) != theirs.get(key)))
    return f"{shape_count(cell)} shapes against {shape_count(other)}, on {', '.join(layers) or 'no layer'}"


def listed(names, limit=8):
    names = sorted(names)
    return ", ".join(names[:limit]) + (f" and {len(names) - limit} more" if len(names) > limit else "")


def layer_mapping(target, source):
    mapping = db.LayerMapping()
    for index in source.layer_indexes():
        mapping.map(index, target.layer(source.get_info(index)))
    return mapping


def copy_cell(target, source, mapping, cell_map):
    """Shapes and instances of source into target; children are already in cell_map."""
    target.copy_shapes(source, mapping)
    for instance in source.each_inst():
        array = instance.cell_inst.dup()
        array.cell_index = cell_map[array.cell_index]
        target.insert(array, instance.prop_id)


def read_library(files):
    """Cells of the kit's files by name. The layouts stay referenced through
    the returned list, since a cell is invalid once its layout is freed."""
    library, layouts, origin = {}, [], {}
    for path in files:
        layout = read_gds(path)
        layouts.append(layout)
        for cell in layout.each_cell():
            known = library.get(cell.name)
            if known is not None and not same_leaf(known, cell):
                stop(f"{cell.name} differs between {origin[cell.name]} and {path}")
            library.setdefault(cell.name, cell)
            origin.setdefault(cell.name, path)
        log(f"read {path}: {layout.cells()} cells {elapsed()}")
    return library, layouts


def unique_name(layout, name):
    candidate, number = name, 1
    while layout.has_cell(candidate):
        candidate, number = f"{name}_{number}", number + 1
    return candidate


def merge(arguments):
    layout = read_def(arguments.tech, arguments.def_file, arguments.design)
    top = layout.cell(arguments.design)
    log(f"read {arguments.def_file}: {layout.cells()} cells, {shape_count(top)} shapes in {arguments.design} {elapsed()}")

    # Fill the kit's cells
    library, layouts = read_library(arguments.cells)
    filled = 0
    for cell in layout.each_cell():
        source = library.get(cell.name)
        if source is None or cell.cell_index() == top.cell_index():
            continue
        if not cell.is_empty():
            stop(f"{cell.name} is both a cell of the DEF and a cell of the kit")
        if not source.is_leaf():
            stop(f"kit cell {cell.name} has child cells")
        cell.copy_shapes(source, layer_mapping(layout, source.layout()))
        filled += 1
    log(f"filled {filled} cells from the kit")

    # Macros are the DEF's masters still empty after the kit
    macros = {layout.cell(index).name for index in top.each_child_cell()
              if layout.cell(index).is_empty() and not own_to_def(layout.cell(index).name)}

    for path in arguments.block:
        block = read_gds(path)
        if block.dbu != layout.dbu:
            stop(f"{path} has a unit of {block.dbu:g} um, the DEF {layout.dbu:g} um")
        tops = block.top_cells()
        if len(tops) != 1:
            stop(f"{path} has {len(tops)} top cells ({listed(cell.name for cell in tops)}), where one macro is expected")
        name = tops[0].name
        if name not in macros:
            stop(f"the top cell of {path}, {name}, is not a macro of {arguments.def_file} ({listed(macros)})")
        if not layout.cell(name).is_empty():
            stop(f"{name} already holds shapes before {path} is read")
        macros.discard(name)

        # Share a block's cell only where it is exactly the top's or the
        # kit's, and copy every other one under a name of its own, so that
        # no cell gets shapes from two files
        mapping = layer_mapping(layout, block)
        cell_map = {tops[0].cell_index(): layout.cell(name).cell_index()}
        shared, renamed, own = [], [], []
        for index in block.each_cell_bottom_up():
            cell = block.cell(index)
            if index == tops[0].cell_index():
                continue
            reference = layout.cell(cell.name) if layout.has_cell(cell.name) else None
            if reference is None or reference.is_empty():
                reference = library.get(cell.name, reference)
            if reference is not None and same_leaf(cell, reference):
                if not layout.has_cell(cell.name):
                    layout.create_cell(cell.name).copy_shapes(reference, layer_mapping(layout, reference.layout()))
                cell_map[index] = layout.cell(cell.name).cell_index()
                shared.append(cell.name)
                continue
            target = layout.create_cell(unique_name(layout, cell.name if reference is None else f"{name}_{cell.name}"))
            copy_cell(target, cell, mapping, cell_map)
            cell_map[index] = target.cell_index()
            if reference is None:
                own.append(cell.name)
            else:
                renamed.append(cell.name)
                log(f"{path}: {cell.name} is not the top's or the kit's ({difference(cell, reference)}), so it is kept as {target.name}")
        copy_cell(layout.cell(name), tops[0], mapping, cell_map)
        log(f"{path}: {name} placed with {len(shared)} shared cells, {len(renamed)} renamed and {len(own)} of its own ({listed(own)}) {elapsed()}")
        del block
        gc.collect()

    layout.write(arguments.out)
    log(f"wrote {arguments.out}: {layout.cells()} cells {elapsed()}")


def check_def(layout, arguments):
    reference = read_def(arguments.tech, arguments.def_file, arguments.design)
    top, expected = layout.cell(arguments.design), reference.cell(arguments.design)
    mine, theirs = signature(top), signature(expected)
    if mine != theirs:
        extra = sum(sum((mine.get(key, collections.Counter()) - theirs.get(key, collections.Counter())).values()) for key in set(mine) | set(theirs))
        missing = sum(sum((theirs.get(key, collections.Counter()) - mine.get(key, collections.Counter())).values()) for key in set(mine) | set(theirs))
        fail(f"{arguments.design} has {extra} shapes that its DEF lacks and lacks {missing} of its shapes")
    placed, expected_placed = instances(top), instances(expected)
    if placed != expected_placed:
        more, fewer = placed - expected_placed, expected_placed - placed
        fail(f"{arguments.design} places {sum(more.values())} instances that its DEF lacks and lacks {sum(fewer.values())}, "
             f"of {listed({key[0] for key in more + fewer})}")

    changed = []
    for cell in reference.each_cell():
        if own_to_def(cell.name):
            if not layout.has_cell(cell.name):
                changed.append(cell.name)
                log(f"{cell.name} of the DEF is missing")
            elif not same_leaf(layout.cell(cell.name), cell):
                changed.append(cell.name)
                log(f"{cell.name} differs from the DEF's: {difference(layout.cell(cell.name), cell)}")
    if changed:
        fail(f"{len(changed)} of the DEF's vias changed: {listed(changed)}")
    log(f"checked {arguments.design} and its {sum(own_to_def(cell.name) for cell in reference.each_cell())} vias against {arguments.def_file} {elapsed()}")


def check_kit(layout, arguments):
    library, layouts = read_library(arguments.cells)
    changed, checked = [], 0
    for cell in layout.each_cell():
        source = library.get(cell.name)
        if source is not None:
            checked += 1
            if not same_leaf(cell, source):
                changed.append(cell.name)
                log(f"{cell.name} differs from the kit's: {difference(cell, source)}")
    if changed:
        fail(f"{len(changed)} of {checked} kit cells are not drawn as in the kit: {listed(changed)}")
    log(f"checked {checked} kit cells {elapsed()}")


def xor(first, second, dbu, threads):
    left = db.Region()
    tiles = db.TilingProcessor()
    tiles.dbu = dbu
    tiles.input("first", first)
    tiles.input("second", second)
    tiles.output("left", left)
    tiles.tile_size(50, 50)
    tiles.threads = threads
    tiles.queue("_output(left, first ^ second)")
    tiles.execute("XOR")
    return left


def labels(shapes):
    return collections.Counter(str(text) for text in db.Texts(shapes).each())


def check_block(layout, path, threads):
    block = read_gds(path)
    tops = block.top_cells()
    if len(tops) != 1 or not layout.has_cell(tops[0].name):
        fail(f"{path}: its top cell is not a cell of the merged GDS")
        return
    name = tops[0].name
    mine, theirs = layout.cell(name), tops[0]

    # Compare every layer that either file holds, flat
    keys = {layer_key(layout, index) for index in layout.layer_indexes()} | {layer_key(block, index) for index in block.layer_indexes()}
    differing = []
    for key in sorted(keys, key=str):
        info = db.LayerInfo(*key) if isinstance(key, tuple) else db.LayerInfo(key)
        here, there = mine.begin_shapes_rec(layout.layer(info)), theirs.begin_shapes_rec(block.layer(info))
        left = xor(here, there, layout.dbu, threads)
        if not left.is_empty():
            log(f"{name} on {key}: XOR with {path} leaves {left.count()} polygons, {left.area() * layout.dbu ** 2:.4f} um2")
        texts, block_texts = labels(here), labels(there)
        if texts != block_texts:
            log(f"{name} on {key}: {sum((texts - block_texts).values())} labels more and {sum((block_texts - texts).values())} fewer than {path}")
        if not left.is_empty() or texts != block_texts:
            differing.append(key)
    if differing:
        fail(f"{name} is not drawn as in {path}: shapes or labels differ on {listed((str(key) for key in differing), 12)}")
    log(f"checked {name} flat against {path}, layer by layer {elapsed()}")
    del block
    gc.collect()


def check(arguments):
    layout = read_gds(arguments.out)
    log(f"read {arguments.out}: {layout.cells()} cells {elapsed()}")
    tops = layout.top_cells()
    orphans = [cell.name for cell in tops if cell.name != arguments.design]
    if orphans:
        fail(f"{len(orphans)} orphan cells: {listed(orphans)}")
    if not layout.has_cell(arguments.design):
        stop(f"{arguments.out} has no cell {arguments.design}")

    allowed = re.compile(arguments.allow_empty) if arguments.allow_empty else None
    empty = [cell.name for cell in layout.each_cell() if cell.is_empty()]
    let = [name for name in empty if allowed and allowed.match(name)]
    if let:
        log(f"empty cells allowed by '{arguments.allow_empty}': {listed(let)}")
    if set(empty) - set(let):
        fail(f"empty cells: {listed(set(empty) - set(let))}")

    check_def(layout, arguments)
    gc.collect()
    check_kit(layout, arguments)
    for path in arguments.block:
        check_block(layout, path, arguments.threads)


def main():
    parser = argparse.ArgumentParser(description="Stream a level's final DEF with the kit's cells and each hardened block's own GDS")
    parser.add_argument("--design", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file")
    parser.add_argument("--cells", nargs="+", default=[], help="the kit's cell GDS files")
    parser.add_argument("--block", nargs="*", default=[], help="each hardened block's GDS, its top cell named as its macro")
    parser.add_argument("--out", required=True)
    parser.add_argument("--allow-empty", default=os.environ.get("GDS_ALLOW_EMPTY", ""), help="regular expression of cells that may be empty")
    parser.add_argument("--threads", type=int, default=2, help="threads of the flat XOR")
    parser.add_argument("--check-only", action="store_true", help="check an existing GDS and write nothing")
    arguments = parser.parse_args()

    inputs = [arguments.tech, arguments.def_file, *arguments.cells, *arguments.block] + ([arguments.out] if arguments.check_only else [])
    missing = [path for path in inputs if not os.path.isfile(path)]
    if missing:
        stop(f"missing input {listed(missing)}")

    if not arguments.check_only:
        merge(arguments)
        gc.collect()
    check(arguments)
    if failures:
        log(f"FAIL {arguments.out}: {len(failures)} checks failed")
        sys.exit(1)
    log(f"PASS {arguments.out}")


if __name__ == "__main__":
    main()
