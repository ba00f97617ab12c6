#!/usr/bin/env python3
# ============================================================================
# gds_layers.py : layer XOR and digests of chip GDS
# ============================================================================

import argparse
import hashlib
import multiprocessing
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

# The kit's stream map only names the routing layers. Its layer properties
# name every layer and datatype the kit uses.
LAYER_PROPERTIES = "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp"

# Wiring layers, bottom up. Cont lies under Metal1 and so is a base layer.
WIRING = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4",
          "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]

# The kit's density deck builds a metal from drawing and filler less slit.
# These datatypes make no mask; any other one, named or not, is taken to.
NO_MASK = {"label", "pin", "net", "boundary", "nofill", "text", "noqrc", "res",
           "iprobe", "diffprb", "lvs"}

# Text marker half size, dbu
TEXT_MARK = 1
TEXT_KEY = "text"


class LayerError(Exception):
    pass


# Name of each layer/datatype
def read_layer_names(path):
    if not os.path.isfile(path):
        raise LayerError(f"{path}: layer properties missing")
    try:
        root = ElementTree.parse(path).getroot()
    except ElementTree.ParseError as error:
        raise LayerError(f"{path}: {error}")
    names = {}
    for entry in root.iter("properties"):
        name = entry.findtext("name", "").strip()
        source = entry.findtext("source", "").strip()
        match = re.fullmatch(r"(\d+)/(\d+)(@\d+)?", source)
        if not name or not match:
            raise LayerError(f"{path}: layer entry not read: name '{name}', source '{source}'")
        names[int(match.group(1)), int(match.group(2))] = name
    if not names:
        raise LayerError(f"{path}: no layers found")
    return names


# Wiring layer numbers
def wiring_numbers(names):
    numbers = {}
    for (layer, datatype), name in names.items():
        stem = name.split(".")[0]
        if stem in WIRING:
            numbers.setdefault(stem, set()).add(layer)
    missing = [stem for stem in WIRING if stem not in numbers]
    if missing:
        raise LayerError(f"layer properties lack {', '.join(missing)}")
    for stem, layers in numbers.items():
        if len(layers) != 1:
            raise LayerError(f"{stem} has more than one GDS layer: {sorted(layers)}")
    return {layers.pop(): stem for stem, layers in numbers.items()}


def read_layout(path, top_name):
    if not os.path.isfile(path):
        raise LayerError(f"{path} is missing")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise LayerError(f"{path}: {error}")
    # One top cell
    tops = sorted(cell.name for cell in layout.top_cells())
    if tops != [top_name]:
        raise LayerError(f"{path}: top cells {tops}, expected only {top_name}")
    return layout, layout.cell(top_name)


def layer_keys(layout):
    keys = set()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        keys.add((info.layer, info.datatype))
    return keys


# Flat placements per cell
def placements(layout, top):
    counts = {top.cell_index(): 1}
    for cell_index in layout.each_cell_top_down():
        count = counts.get(cell_index, 0)
        if count:
            for instance in layout.cell(cell_index).each_inst():
                counts[instance.cell_index] = counts.get(instance.cell_index, 0) + count * instance.size()
    return counts


# Counted from the file's own shapes: the deep store splits large polygons
def flat_shape_count(layout, counts, key):
    index = layout.layer(key[0], key[1])
    return sum(count * layout.cell(cell_index).shapes(index).size() for cell_index, count in counts.items())


# Flat polygons and texts
def layer_shapes(layout, top, key, store=None):
    index = layout.layer(key[0], key[1])
    if store is None:
        return db.Region(top.begin_shapes_rec(index)), db.Texts(top.begin_shapes_rec(index))
    return db.Region(top.begin_shapes_rec(index), store), db.Texts(top.begin_shapes_rec(index), store)


# Texts differ by string or position. Orientation and size are not compared.
def text_difference(texts, other):
    if texts.count() == 0 and other.count() == 0:
        return 0
    marks = texts.polygons(TEXT_MARK, TEXT_KEY)
    other_marks = other.polygons(TEXT_MARK, TEXT_KEY)
    same = db.Region.SamePropertiesConstraintDrop
    return marks.not_(other_marks, same).count() + other_marks.not_(marks, same).count()


def layer_label(names, key):
    return names.get(key, "unnamed")


def compare(args, names, wiring):
    # Both files
    started = time.time()
    base, base_top = read_layout(args.base, args.top)
    changed, changed_top = read_layout(args.changed, args.top)
    if base.dbu != changed.dbu:
        raise LayerError(f"database units differ: {base.dbu} and {changed.dbu}")
    print(f"read both files in {time.time() - started:.1f} s", flush=True)

    keys = sorted(layer_keys(base) | layer_keys(changed))
    if not keys:
        raise LayerError("no layers in either file")
    base_counts = placements(base, base_top)
    changed_counts = placements(changed, changed_top)

    # Hierarchical store. Most shapes sit in the top cell, which one thread
    # takes, so more threads gain little.
    store = db.DeepShapeStore()
    store.threads = args.threads

    # A boolean between two files maps one hierarchy onto the other, some
    # 15 s, and maps again whenever a layer brings cells the store had not
    # seen. Regions of all layers, held to the end, bring every cell at once.
    hierarchies = [db.Region(db.RecursiveShapeIterator(layout, top, layout.layer_indexes()), store)
                   for layout, top in ((base, base_top), (changed, changed_top))]

    # XOR per layer
    rows = []
    for key in keys:
        layer_started = time.time()
        base_polygons, base_texts = layer_shapes(base, base_top, key, store)
        changed_polygons, changed_texts = layer_shapes(changed, changed_top, key, store)
        polygon_xor = (base_polygons ^ changed_polygons).count()
        text_xor = text_difference(base_texts, changed_texts)
        rows.append({
            "key": key,
            "layer": f"{key[0]}/{key[1]}",
            "name": layer_label(names, key),
            "base": flat_shape_count(base, base_counts, key),
            "changed": flat_shape_count(changed, changed_counts, key),
            "polygon_xor": polygon_xor,
            "xor": polygon_xor + text_xor,
            "is_base": key[0] not in wiring,
        })
        print(f"  {rows[-1]['name']:<20} {rows[-1]['layer']:<9} xor {rows[-1]['xor']:>8}"
              f"  {time.time() - layer_started:6.1f} s", flush=True)
    del hierarchies

    # Differences
    differing = [row for row in rows if row["xor"]]
    base_differing = [row for row in differing if row["is_base"]]

    # Touched masks, bottom up
    touched = {wiring[row["key"][0]] for row in differing
               if not row["is_base"] and row["polygon_xor"]
               and row["name"].split(".")[-1] not in NO_MASK}
    masks = [stem for stem in WIRING if stem in touched]

    # Report table
    lines = [
        f"base     {args.base}",
        f"changed  {args.changed}",
        f"top      {args.top}: {base_top.child_instances()} instances in base, "
        f"{changed_top.child_instances()} in changed",
        f"layers   {LAYER_PROPERTIES} under PDK_ROOT",
        "texts count as shapes; a text differs by string or position",
        "",
        f"{'name':<20} {'layer':<9} {'base':>10} {'changed':>10} {'xor':>9}  base layer",
    ]
    for row in rows:
        lines.append(f"{row['name']:<20} {row['layer']:<9} {row['base']:>10} {row['changed']:>10} {row['xor']:>9}  "
                     f"{'yes' if row['is_base'] else 'no'}")

    lines += ["", f"Differing layers: {len(differing)}"]
    for row in differing:
        lines.append(f"  {row['name']:<20} {row['layer']:<9} xor {row['xor']}")
    mask_line = f"Masks: {', '.join(masks) if masks else 'none'}"
    if base_differing:
        mask_line += f", and base layers {', '.join(row['name'] for row in base_differing)}"
    lines += ["", mask_line, ""]

    # Verdict
    if base_differing:
        for row in base_differing:
            lines.append(f"FAIL  base layer {row['name']} {row['layer']} differs: "
                         f"xor {row['xor']}")
        lines.append(f"FAIL  gds_layers compare: not a metal-only change, base layers differing: "
                     f"{len(base_differing)}")
        code = 1
    else:
        lines.append(f"PASS  gds_layers compare: no base layer differs, wiring layers differing: {len(differing)}")
        code = 0

    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines[-len(base_differing) - 1:]))
    print(f"compare took {time.time() - started:.1f} s, report in {args.report}")
    return code


# Polygon text, holes sorted
def canonical_polygon(polygon):
    contours = str(polygon)[1:-1].split("/")
    return "(" + "/".join([contours[0]] + sorted(contours[1:])) + ")"


# Worker's open files
worker_files = {}


# One layer's digest
def layer_digest(job):
    path, top_name, key = job
    if path not in worker_files:
        layout, top = read_layout(path, top_name)
        worker_files[path] = layout, top, placements(layout, top)
    layout, top, counts = worker_files[path]
    started = time.time()

    # Flat merge: slower than deep mode, but the merged polygons depend on
    # the geometry alone, never on the hierarchy.
    polygons, texts = layer_shapes(layout, top, key)
    merged = polygons.merged()
    del polygons

    # Sorted canonical lines
    canonical = [f"P {canonical_polygon(polygon)}" for polygon in merged.each()]
    canonical += [f"T {text}" for text in texts.each()]
    canonical.sort()

    # Layer digest
    hasher = hashlib.sha256()
    for line in canonical:
        hasher.update(line.encode() + b"\n")
    return (key, flat_shape_count(layout, counts, key), merged.count(), texts.count(), hasher.hexdigest(),
            time.time() - started)


def digest(args, names):
    started = time.time()
    layout, top = read_layout(args.gds, args.top)
    counts = placements(layout, top)

    # Largest layers first
    keys = sorted(layer_keys(layout), key=lambda key: -flat_shape_count(layout, counts, key))
    if not keys:
        raise LayerError(f"{args.gds}: no layers")
    del layout, top

    # Worker processes, one layer each
    results = {}
    with multiprocessing.Pool(args.threads) as pool:
        jobs = [(args.gds, args.top, key) for key in keys]
        for key, shapes, merged, texts, sha, seconds in pool.imap_unordered(layer_digest, jobs):
            results[key] = shapes, merged, texts, sha
            layer = f"{key[0]}/{key[1]}"
            print(f"  {layer_label(names, key):<20} {layer:<9} {seconds:6.1f} s", flush=True)

    # Manifest
    lines = [f"# {'name':<18} {'layer':<9} {'shapes':>10} {'merged':>10} {'texts':>10}  sha256"]
    for key in sorted(results):
        shapes, merged, texts, sha = results[key]
        layer = f"{key[0]}/{key[1]}"
        lines.append(f"{layer_label(names, key):<20} {layer:<9} {shapes:>10} {merged:>10} {texts:>10}  {sha}")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"digest took {time.time() - started:.1f} s, {len(lines) - 1} layers in {args.out}")
    return 0


def main():
    # Subcommands
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    compare_parser = commands.add_parser("compare")
    compare_parser.add_argument("--base", required=True)
    compare_parser.add_argument("--changed", required=True)
    compare_parser.add_argument("--top", required=True)
    compare_parser.add_argument("--report", required=True)
    compare_parser.add_argument("--threads", type=int, default=4)

    digest_parser = commands.add_parser("digest")
    digest_parser.add_argument("--gds", required=True)
    digest_parser.add_argument("--top", required=True)
    digest_parser.add_argument("--out", required=True)
    digest_parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    # No stale output
    output = args.report if args.command == "compare" else args.out
    if os.path.exists(output):
        os.remove(output)

    try:
        if args.threads < 1:
            raise LayerError(f"--threads {args.threads}: at least 1")

        # Layer map
        if "PDK_ROOT" not in os.environ:
            raise LayerError("PDK_ROOT is not set")
        names = read_layer_names(os.path.join(os.environ["PDK_ROOT"], LAYER_PROPERTIES))
        wiring = wiring_numbers(names)
        if args.command == "compare":
            return compare(args, names, wiring)
        return digest(args, names)
    except (LayerError, OSError, RuntimeError) as error:
        print(f"FAIL  gds_layers {args.command}: {error}", file=sys.stderr)
        if os.path.exists(output):
            os.remove(output)
        return 1


if __name__ == "__main__":
    sys.exit(main())
