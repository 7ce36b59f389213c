#!/usr/bin/env python3
"""Mask layer differences between two GDS files"""

import argparse
import collections
import csv
import os
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

INPUT_ERROR = 2
NOT_ALLOWED = 1


def fail(message):
    print(f"gds_diff: ERROR: {message}", file=sys.stderr)
    sys.exit(INPUT_ERROR)


def read_kit_layers():
    pdk_root = os.environ.get("PDK_ROOT")
    if not pdk_root:
        fail("PDK_ROOT is not set")
    path = os.path.join(pdk_root, "ihp-sg13g2", "libs.tech", "klayout", "tech", "sg13g2.lyp")
    if not os.path.isfile(path):
        fail(f"layer properties not found: {path}")

    try:
        root = ElementTree.parse(path).getroot()
    except ElementTree.ParseError as error:
        fail(f"cannot parse {path}: {error}")

    names = {}
    for entry in root.iter("properties"):
        name = entry.findtext("name")
        source = entry.findtext("source")
        if source is None:
            continue
        try:
            layer, datatype = (int(field) for field in source.split("/"))
        except ValueError:
            fail(f"{path}: cannot parse layer source '{source}' of {name}")
        if not name or "." not in name:
            fail(f"{path}: layer {source} has no name of the form Layer.purpose")
        names[(layer, datatype)] = name
    if not names:
        fail(f"{path}: no layers found")
    print(f"gds_diff: {len(names)} layer names from {path}", flush=True)
    return names


def read_layout(path, top_name):
    start = time.time()
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"cannot read {path}: {error}")
    top = layout.cell(top_name)
    if top is None:
        found = ", ".join(cell.name for cell in layout.top_cells())
        fail(f"{path}: top cell {top_name} not found (top cells: {found})")
    print(f"gds_diff: read {path} in {time.time() - start:.1f} s", flush=True)
    return layout, top


def parse_allow(text, kit_names):
    if text is None:
        return None
    layer_names = {name.split(".")[0] for name in kit_names.values()}
    allowed = set()
    for item in text.split(","):
        item = item.strip()
        if not item:
            continue
        if item not in layer_names and item not in kit_names.values():
            fail(f"--allow: {item} is not a layer name of the PDK")
        allowed.add(item)
    return allowed


def used_layers(layout, top):
    found = set()
    for index in layout.layer_indexes():
        if not top.bbox_per_layer(index).empty() or has_texts(layout, top, index):
            info = layout.get_info(index)
            found.add((info.layer, info.datatype))
    return found


def has_texts(layout, top, index):
    shapes = top.begin_shapes_rec(index)
    shapes.shape_flags = db.Shapes.STexts
    return not shapes.at_end()


def compare_polygons(base, revision, key, tile_size, threads):
    base_layout, base_top = base
    revision_layout, revision_top = revision
    base_index = base_layout.layer(db.LayerInfo(*key))
    revision_index = revision_layout.layer(db.LayerInfo(*key))

    base_only = db.Region()
    revision_only = db.Region()
    tiles = db.TilingProcessor()
    tiles.dbu = base_layout.dbu
    tiles.threads = threads
    tiles.tile_size(tile_size, tile_size)
    tiles.input("base", base_layout, base_top.cell_index(), base_index)
    tiles.input("revision", revision_layout, revision_top.cell_index(), revision_index)
    tiles.output("base_only", base_only)
    tiles.output("revision_only", revision_only)
    # Take each side's share from the XOR because two full subtractions take half as long again.
    tiles.queue("var changed = base ^ revision; "
                "_output(base_only, changed & base); _output(revision_only, changed & revision)")
    tiles.execute(f"XOR {key[0]}/{key[1]}")
    return base_only, revision_only


def flat_texts(layout, top, key):
    labels = collections.Counter()
    shapes = top.begin_shapes_rec(layout.layer(db.LayerInfo(*key)))
    shapes.shape_flags = db.Shapes.STexts
    while not shapes.at_end():
        text = shapes.shape().text.transformed(shapes.trans())
        labels[(text.string, text.x, text.y)] += 1
        shapes.next()
    return labels


def compare_texts(base, revision, key):
    base_labels = flat_texts(*base, key)
    revision_labels = flat_texts(*revision, key)
    changed = (base_labels - revision_labels) + (revision_labels - base_labels)
    box = db.Box()
    for (_, x, y) in changed:
        box += db.Point(x, y)
    return sum(changed.values()), box


def format_box(box, dbu):
    if box.empty():
        return "-"
    box = box.to_dtype(dbu)
    return f"{box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f}"


def compare(base, revision, kit_names, allowed, tile_size, threads):
    dbu = base[0].dbu
    keys = sorted(used_layers(*base) | used_layers(*revision))
    rows = []
    for number, key in enumerate(keys, 1):
        start = time.time()
        name = kit_names.get(key, "(not in PDK)")

        # Merge the XOR to join polygons cut at tile edges
        base_only, revision_only = compare_polygons(base, revision, key, tile_size, threads)
        xor = (base_only + revision_only).merged()

        # Compare labels by string and position, as they have no area
        label_changes, label_box = compare_texts(base, revision, key)

        # Judge against the allowed layers
        differs = not xor.is_empty() or label_changes > 0
        if not differs:
            status = "same"
        elif allowed is None or name in allowed or name.split(".")[0] in allowed:
            status = "differs"
        else:
            status = "NOT ALLOWED"

        row = {
            "Layer": name,
            "GDS": f"{key[0]}/{key[1]}",
            "Base only (um2)": f"{base_only.area() * dbu * dbu:.3f}",
            "Revision only (um2)": f"{revision_only.area() * dbu * dbu:.3f}",
            "XOR (um2)": f"{xor.area() * dbu * dbu:.3f}",
            "XOR polygons": str(xor.count()),
            "Labels changed": str(label_changes),
            "Change bbox x1 y1 x2 y2 (um)": format_box(xor.bbox() + label_box, dbu),
            "Status": status,
        }
        rows.append(row)
        print(f"gds_diff: [{number}/{len(keys)}] {name} {row['GDS']}: XOR {row['XOR (um2)']} um2, "
              f"{row['XOR polygons']} polygons, {label_changes} labels, {status} "
              f"({time.time() - start:.1f} s)", flush=True)
    return rows


def rst_table(rows):
    columns = list(rows[0].keys())
    widths = [max(len(column), *(len(row[column]) for row in rows)) for column in columns]
    rule = "  ".join("=" * width for width in widths)
    header = "  ".join(column.ljust(width) for column, width in zip(columns, widths)).rstrip()
    lines = [rule, header, rule]
    for row in rows:
        lines.append("  ".join(row[column].ljust(width) for column, width in zip(columns, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def write_report(path, rows, heading):
    with open(path, "w", newline="") as report:
        if path.endswith(".csv"):
            writer = csv.DictWriter(report, fieldnames=list(rows[0].keys()))
            writer.writeheader()
            writer.writerows(rows)
        else:
            report.write(heading + "\n\n" + rst_table(rows) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Mask layer differences between two GDS files")
    parser.add_argument("base", help="base GDS")
    parser.add_argument("revision", help="revision GDS")
    parser.add_argument("--top", default="anguilla_occ", help="top cell (default anguilla_occ)")
    parser.add_argument("--allow", help="comma-separated PDK layer names (Metal1), which allow every datatype "
                        "of the layer, or layer.purpose names (Metal1.pin) that may differ. Any other "
                        "difference fails. Without --allow the differences are only reported.")
    parser.add_argument("--out", help="report file, CSV if it ends in .csv, else a reStructuredText table")
    parser.add_argument("--threads", type=int, default=4, choices=range(1, 5), help="threads (default 4)")
    parser.add_argument("--tile", type=float, default=200.0, help="tile size in um (default 200)")
    args = parser.parse_args()

    # Check inputs
    for path in (args.base, args.revision):
        if not os.path.isfile(path):
            fail(f"GDS file not found: {path}")

    kit_names = read_kit_layers()
    allowed = parse_allow(args.allow, kit_names)
    base = read_layout(args.base, args.top)
    revision = read_layout(args.revision, args.top)

    # Refuse mixed grids because the tiling processor takes the base grid for both inputs.
    if abs(base[0].dbu - revision[0].dbu) > 1e-12:
        fail(f"database units differ: {base[0].dbu} um against {revision[0].dbu} um")

    # Compare each layer and datatype on its own
    start = time.time()
    rows = compare(base, revision, kit_names, allowed, args.tile, args.threads)
    if not rows:
        fail(f"no shapes under {args.top} in either file")

    # Report
    differing = [row["Layer"] + " " + row["GDS"] for row in rows if row["Status"] != "same"]
    refused = [row["Layer"] + " " + row["GDS"] for row in rows if row["Status"] == "NOT ALLOWED"]
    if refused:
        verdict = "FAIL, layers outside the allowed set differ: " + ", ".join(refused)
    elif allowed is None:
        verdict = f"DONE, {len(differing)} of {len(rows)} layers differ"
    else:
        verdict = f"PASS, {len(differing)} of {len(rows)} layers differ, all of them allowed"

    heading = "\n".join([
        f"Mask differences of {args.top}",
        "=" * len(f"Mask differences of {args.top}"),
        "",
        f"Base: {os.path.abspath(args.base)}",
        "",
        f"Revision: {os.path.abspath(args.revision)}",
        "",
        "Allowed: " + (", ".join(sorted(allowed)) if allowed is not None else "(no check)"),
        "",
        f"Result: {verdict}",
    ])
    print("\n" + rst_table(rows) + "\n", flush=True)
    if args.out:
        write_report(args.out, rows, heading)
        print(f"gds_diff: report written to {args.out}")
    print(f"gds_diff: compared {len(rows)} layers in {time.time() - start:.1f} s")
    print(f"gds_diff: {verdict}")
    sys.exit(NOT_ALLOWED if refused else 0)


if __name__ == "__main__":
    main()
