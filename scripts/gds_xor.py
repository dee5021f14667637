#!/usr/bin/env python3
"""GDS XOR against a release layout."""

import argparse
import collections
import hashlib
import itertools
import os
import re
import sys
import time

import klayout.db as db

# ASAP7 layer names
# Numbers and names follow the kit's KLayout layer properties. Poly (9/0) comes
# from the connectivity of the kit's KLayout technology and V0 label (29/0) from
# its LEF/DEF layer map, because neither is in the layer properties.
LAYER_NAMES = {
    1: "well", 2: "fin", 3: "P_SUB", 7: "Gate", 8: "Dummy", 9: "poly", 10: "GCut", 11: "Active",
    12: "Nselect", 13: "Pselect", 16: "LIG", 17: "LISD", 18: "V0", 19: "M1", 29: "V0 label",
    20: "M2", 21: "V1", 25: "V2", 30: "M3", 35: "V3", 40: "M4", 45: "V4", 50: "M5", 55: "V5",
    60: "M6", 65: "V6", 70: "M7", 75: "V7", 80: "M8", 85: "V8", 90: "M9", 95: "V9",
    88: "SDT", 97: "SLVT", 98: "LVT", 99: "SRAMDRC", 100: "BOUNDARY", 101: "TEXT", 110: "SRAMVT",
    235: "Die Area",
}
PURPOSES = {0: "", 2: " label", 3: " net", 4: " blockage", 251: " pin"}

# Base layer numbers: the front end up to M1 with its marker layers, then V7 to M9
FRONT_END = {1, 2, 3, 7, 8, 9, 10, 11, 12, 13, 16, 17, 18, 19, 29, 88, 97, 98, 99, 100, 110}
TOP_GRID = {75, 80, 85, 90}
BASE_NUMBERS = FRONT_END | TOP_GRID

# Layers that the kit's LVT cell layouts draw
DRAWN = {(1, 0), (1, 251), (2, 0), (3, 251), (7, 0), (10, 0), (11, 0), (12, 0), (13, 0),
         (16, 0), (17, 0), (18, 0), (19, 0), (19, 251), (88, 0), (98, 0), (100, 0)}

# The block's power grid draws V7 to M9, so a base comparison without them
# would judge no grid at all.
GRID = {(75, 0), (80, 0), (85, 0), (90, 0)}


class CheckError(Exception):
    pass


class Parser(argparse.ArgumentParser):
    def error(self, message):
        self.print_usage(sys.stderr)
        print(f"gds_xor: FAIL {message}", flush=True)
        sys.exit(1)


def say(message):
    print(f"gds_xor: {message}", flush=True)


def layer_name(key):
    number, datatype = key
    if number in LAYER_NAMES and datatype in PURPOSES:
        return LAYER_NAMES[number] + PURPOSES[datatype]
    return f"{LAYER_NAMES.get(number, 'layer')} {number}/{datatype}"


def read_layout(role, path):
    """Read one layout and return it with its single top cell."""
    if not os.path.isfile(path):
        raise CheckError(f"{role} {path} does not exist")
    if not os.access(path, os.R_OK) or os.path.getsize(path) == 0:
        raise CheckError(f"{role} {path} is empty or unreadable")
    start = time.time()
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise CheckError(f"{role} {path} cannot be read: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        names = ", ".join(cell.name for cell in tops) or "none"
        raise CheckError(f"{role} {path} has {len(tops)} top cells ({names}), expected one")
    say(f"read {role} {path}: top cell {tops[0].name}, {layout.cells()} cells, "
        f"dbu {layout.dbu:g} um, {time.time() - start:.1f} s")
    return layout, tops[0]


def layer_indexes(layout):
    """Return {(layer, datatype): index} of the layers that hold shapes."""
    found = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if any(not cell.shapes(index).is_empty() for cell in layout.each_cell()):
            found[(info.layer, info.datatype)] = index
    return found


def multiplicity(layout, top):
    """Return how often each cell is placed in the flat layout of the top cell."""
    placed = collections.Counter({top.cell_index(): 1})
    for cell_index in layout.each_cell_top_down():
        count = placed[cell_index]
        if count == 0:
            continue
        for instance in layout.cell(cell_index).each_inst():
            placed[instance.cell_index] += count * instance.size()
    return placed


def flat_count(layout, placed, index):
    if index is None:
        return 0
    return sum(count * layout.cell(cell_index).shapes(index).size()
               for cell_index, count in placed.items() if count)


def flat_texts(top, index):
    """Return the multiset of texts on a layer as (string, x, y) in the top cell."""
    texts = collections.Counter()
    if index is None:
        return texts
    shapes = top.begin_shapes_rec(index)
    shapes.shape_flags = db.Shapes.STexts
    while not shapes.at_end():
        text = shapes.shape().text.transformed(shapes.trans())
        texts[(text.string, text.x, text.y)] += 1
        shapes.next()
    return texts


def has_texts(layout, index):
    if index is None:
        return False
    for cell in layout.each_cell():
        for _ in cell.shapes(index).each(db.Shapes.STexts):
            return True
    return False


def xor_layer(reference, reference_top, reference_index, candidate, candidate_top, candidate_index,
              dbu, tile, threads):
    """Return the XOR of one layer's polygons as a flat region in the given dbu."""
    processor = db.TilingProcessor()
    processor.dbu = dbu
    processor.threads = threads
    processor.tile_size(tile, tile)
    processor.input("reference", reference, reference_top.cell_index(), reference_index)
    processor.input("candidate", candidate, candidate_top.cell_index(), candidate_index)
    difference = db.Region()
    processor.output("difference", difference)
    processor.queue("_output(difference, reference ^ candidate)")
    processor.execute("GDS XOR")
    return difference.merged()


def layer_digest(layout, top, index):
    """Return the merged polygon count, the text count and a SHA-256 of one layer's flat shapes."""
    # Merged polygons are sorted as text, so the digest depends on the drawn
    # area alone and not on how the shapes are split or ordered.
    digest = hashlib.sha256()
    region = db.Region(top.begin_shapes_rec(index)).merged()
    for line in sorted(str(polygon) for polygon in region.each()):
        digest.update(f"P {line}\n".encode())
    texts = flat_texts(top, index)
    for (string, x, y), count in sorted(texts.items()):
        digest.update(f"T {string} {x} {y} {count}\n".encode())
    return region.count(), sum(texts.values()), digest.hexdigest()


def read_digest(path):
    """Return the top cell, the dbu and {(layer, datatype): (polygons, texts, sha256)} of a digest file."""
    if not os.path.isfile(path):
        raise CheckError(f"reference digest {path} does not exist")
    top = dbu = None
    layers = {}
    with open(path) as text:
        for number, line in enumerate(text, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "top" and len(words) == 2:
                top = words[1]
            elif words[0] == "dbu" and len(words) == 2:
                dbu = float(words[1])
            elif words[0] == "layer" and len(words) >= 5 and re.fullmatch(r"\d+/\d+", words[1]) \
                    and words[2].isdigit() and words[3].isdigit() and re.fullmatch(r"[0-9a-f]{64}", words[4]):
                number_text, datatype_text = words[1].split("/")
                layers[(int(number_text), int(datatype_text))] = (int(words[2]), int(words[3]), words[4])
            else:
                raise CheckError(f"reference digest {path}:{number} cannot be read: {line.strip()}")
    if top is None or dbu is None or not layers:
        raise CheckError(f"reference digest {path} lacks its top cell, dbu or layers")
    return top, dbu, layers


def write_digest(arguments):
    """Write the per-layer digest of the candidate."""
    start = time.time()
    layout, top = read_layout("layout", arguments.candidate)
    layers = layer_indexes(layout)
    keys = sorted(key for key in layers if arguments.layers == "all" or key[0] in BASE_NUMBERS)
    lines = [f"top {top.name}", f"dbu {layout.dbu:g}"]
    for key in keys:
        layer_start = time.time()
        polygons, texts, digest = layer_digest(layout, top, layers[key])
        lines.append(f"layer {key[0]}/{key[1]} {polygons} {texts} {digest} {layer_name(key)}")
        say(f"{layer_name(key):14s} {key[0]:>3d}/{key[1]:<3d} {polygons:>9d} polygons {texts:>6d} texts  "
            f"{digest[:16]}  {time.time() - layer_start:.1f} s")
    header = [f"# Per-layer digest of {arguments.candidate}, merged polygons and texts, written by",
              f"# python3 scripts/gds_xor.py --write-digest {arguments.write_digest} "
              f"--candidate {arguments.candidate} --layers {arguments.layers}"]
    with open(arguments.write_digest, "w") as output:
        output.write("\n".join(header + lines) + "\n")
    say(f"digest of {len(keys)} layers written to {arguments.write_digest} ({time.time() - start:.0f} s)")


def compare_digest(arguments, lines):
    """Compare the candidate's per-layer digest with a digest file of the release GDS."""
    start = time.time()
    top_name, dbu, reference_layers = read_digest(arguments.reference_digest)
    candidate, candidate_top = read_layout("candidate", arguments.candidate)
    lines.append(f"top cell   {top_name}")
    if candidate_top.name != top_name:
        raise CheckError(f"top cells differ: {top_name} in the reference digest, {candidate_top.name} in the candidate")
    if abs(candidate.dbu - dbu) > 1e-12:
        raise CheckError(f"dbu differs: {dbu:g} um in the reference digest, {candidate.dbu:g} um in the candidate")
    candidate_layers = layer_indexes(candidate)
    present = set(reference_layers) | set(candidate_layers)
    keys = sorted(key for key in present if arguments.layers == "all" or key[0] in BASE_NUMBERS)
    required = DRAWN | (GRID if arguments.layers == "base" else set())
    missing = sorted(key for key in required if key not in present)
    if missing:
        names = ", ".join(f"{layer_name(key)} ({key[0]}/{key[1]})" for key in missing)
        raise CheckError(f"neither the digest nor the candidate has {names}, which every build of the block draws")
    say(f"comparing {len(keys)} layers ({arguments.layers}) by digest")
    rows = []
    failed = []
    for key in keys:
        layer_start = time.time()
        expected = reference_layers.get(key, (0, 0, "absent"))
        found = layer_digest(candidate, candidate_top, candidate_layers[key]) if key in candidate_layers \
            else (0, 0, "absent")
        verdict = "same" if found == expected else "DIFFERENT"
        if verdict != "same":
            failed.append(layer_name(key))
        rows.append((layer_name(key), f"{key[0]}/{key[1]}", str(expected[0]), str(found[0]),
                     str(expected[1]), str(found[1]), expected[2][:16], found[2][:16], verdict))
        say(f"{layer_name(key):14s} {key[0]:>3d}/{key[1]:<3d} polygons {expected[0]:>9d} {found[0]:>9d}  "
            f"texts {expected[1]:>6d} {found[1]:>6d}  {verdict}  {time.time() - layer_start:.1f} s")
    header = ("Layer", "GDS", "Reference polygons", "Candidate polygons", "Reference texts", "Candidate texts",
              "Reference digest", "Candidate digest", "Result")
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    lines.append("")
    for row in [header] + rows:
        lines.append("  ".join(cell.ljust(width) if column in (0, 1, 6, 7, 8) else cell.rjust(width)
                               for column, (cell, width) in enumerate(zip(row, widths))).rstrip())
    lines.append("")
    elapsed = time.time() - start
    if failed:
        lines.append(f"result     FAIL: {len(failed)} of {len(rows)} layers differ ({', '.join(failed)})")
        say(f"FAIL {len(failed)} of {len(rows)} layers differ: {', '.join(failed)} ({elapsed:.0f} s)")
        return False
    lines.append(f"result     PASS: {len(rows)} layers match")
    say(f"PASS {len(rows)} layers match ({elapsed:.0f} s)")
    return True


def main():
    parser = Parser(description="XOR of a candidate GDS against a reference GDS, layer by layer")
    parser.add_argument("--reference", help="release GDS")
    parser.add_argument("--reference-digest", help="per-layer digest of the release GDS, in place of --reference")
    parser.add_argument("--write-digest", help="write the per-layer digest of the candidate to this file and stop")
    parser.add_argument("--candidate", required=True, help="GDS to judge")
    parser.add_argument("--report", help="per-layer table to write")
    parser.add_argument("--layers", choices=["base", "all"], default="base",
                        help="base: every layer up to and including M1, and V7 to M9; all: every layer in either file")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--tile", type=float, default=20.0, help="tile edge in um")
    parser.add_argument("--examples", type=int, default=3, help="differences listed per layer")
    arguments = parser.parse_args()

    # Write a digest of the release GDS
    if arguments.write_digest:
        try:
            write_digest(arguments)
        except (CheckError, OSError) as error:
            say(f"FAIL {error}")
            return 1
        return 0
    if bool(arguments.reference) == bool(arguments.reference_digest) or not arguments.report:
        parser.error("give --report and exactly one of --reference and --reference-digest")

    lines = [
        "GDS XOR" if arguments.reference else "GDS digest comparison",
        f"reference  {arguments.reference or arguments.reference_digest}",
        f"candidate  {arguments.candidate}",
        f"layers     {arguments.layers}",
    ]
    try:
        passed = compare(arguments, lines) if arguments.reference else compare_digest(arguments, lines)
    except CheckError as error:
        lines.append(f"result     FAIL: {error}")
        passed = None
        say(f"FAIL {error}")
    except Exception as error:
        lines.append(f"result     FAIL: {type(error).__name__}: {error}")
        passed = None
        say(f"FAIL {type(error).__name__}: {error}")

    # Write the report, even for a failed check
    try:
        directory = os.path.dirname(os.path.abspath(arguments.report))
        os.makedirs(directory, exist_ok=True)
        with open(arguments.report, "w") as report:
            report.write("\n".join(lines) + "\n")
        say(f"report {arguments.report}")
    except OSError as error:
        say(f"FAIL cannot write the report: {error}")
        return 1
    return 0 if passed else 1


def compare(arguments, lines):
    start = time.time()
    if arguments.threads < 1 or arguments.tile <= 0:
        raise CheckError("--threads and --tile must be positive")
    reference, reference_top = read_layout("reference", arguments.reference)
    candidate, candidate_top = read_layout("candidate", arguments.candidate)
    lines.append(f"top cell   {reference_top.name}")
    if reference_top.name != candidate_top.name:
        raise CheckError(f"top cells differ: {reference_top.name} in the reference, "
                         f"{candidate_top.name} in the candidate")

    # Choose the layers
    reference_layers = layer_indexes(reference)
    candidate_layers = layer_indexes(candidate)
    present = set(reference_layers) | set(candidate_layers)
    if arguments.layers == "base":
        keys = {key for key in present if key[0] in BASE_NUMBERS}
        required = DRAWN | GRID
    else:
        keys = set(present)
        required = DRAWN
    missing = sorted(key for key in required if key not in present)
    if missing:
        names = ", ".join(f"{layer_name(key)} ({key[0]}/{key[1]})" for key in missing)
        raise CheckError(f"neither file has {names}, which every build of the block draws")
    keys = sorted(keys | required)
    skipped = sorted(present - set(keys))
    say(f"comparing {len(keys)} layers ({arguments.layers}), {arguments.threads} threads, "
        f"{arguments.tile:g} um tiles")

    # Count the flat shapes from the cell placements
    reference_placed = multiplicity(reference, reference_top)
    candidate_placed = multiplicity(candidate, candidate_top)

    # XOR every layer in the finer of the two grids
    dbu = min(reference.dbu, candidate.dbu)
    rows = []
    examples = []
    failed = []
    for key in keys:
        layer_start = time.time()
        reference_index = reference_layers.get(key)
        candidate_index = candidate_layers.get(key)
        reference_shapes = flat_count(reference, reference_placed, reference_index)
        candidate_shapes = flat_count(candidate, candidate_placed, candidate_index)

        # Polygons by XOR
        if reference_index is None:
            reference_index = reference.layer(db.LayerInfo(*key))
        if candidate_index is None:
            candidate_index = candidate.layer(db.LayerInfo(*key))
        difference = xor_layer(reference, reference_top, reference_index,
                               candidate, candidate_top, candidate_index,
                               dbu, arguments.tile, arguments.threads)
        area = difference.area() * dbu * dbu
        polygons = difference.count()

        # Texts by string and place
        text_changes = 0
        if has_texts(reference, reference_index) or has_texts(candidate, candidate_index):
            reference_texts = flat_texts(reference_top, reference_index)
            candidate_texts = flat_texts(candidate_top, candidate_index)
            scale_reference = reference.dbu / dbu
            scale_candidate = candidate.dbu / dbu
            if scale_reference != 1 or scale_candidate != 1:
                reference_texts = collections.Counter({(s, round(x * scale_reference), round(y * scale_reference)): n
                                                       for (s, x, y), n in reference_texts.items()})
                candidate_texts = collections.Counter({(s, round(x * scale_candidate), round(y * scale_candidate)): n
                                                       for (s, x, y), n in candidate_texts.items()})
            changed = (reference_texts - candidate_texts) + (candidate_texts - reference_texts)
            text_changes = sum(changed.values())
            for string, x, y in itertools.islice(changed, arguments.examples):
                examples.append(f"{layer_name(key)} {key[0]}/{key[1]}: text {string} at "
                                f"({x * dbu:.3f}, {y * dbu:.3f}) in one file only")

        for polygon in itertools.islice(difference.each(), arguments.examples):
            box = polygon.bbox()
            examples.append(f"{layer_name(key)} {key[0]}/{key[1]}: {polygon.area() * dbu * dbu:.5f} um2 "
                            f"at ({box.left * dbu:.3f}, {box.bottom * dbu:.3f}; {box.right * dbu:.3f}, {box.top * dbu:.3f})")

        verdict = "same" if polygons == 0 and text_changes == 0 else "DIFFERENT"
        if verdict != "same":
            failed.append(layer_name(key))
        rows.append((layer_name(key), f"{key[0]}/{key[1]}", str(reference_shapes), str(candidate_shapes),
                     f"{area:.5f}", str(polygons), str(text_changes), verdict))
        say(f"{layer_name(key):14s} {key[0]:>3d}/{key[1]:<3d} shapes {reference_shapes:>9d} {candidate_shapes:>9d}  "
            f"xor {area:.5f} um2 in {polygons} polygons, {text_changes} texts  "
            f"{verdict}  {time.time() - layer_start:.1f} s")

    # Per-layer table
    header = ("Layer", "GDS", "Reference shapes", "Candidate shapes", f"XOR area (um2)",
              "XOR polygons", "Text changes", "Result")
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    lines.append("")
    for row in [header] + rows:
        lines.append("  ".join(cell.ljust(width) if column in (0, 1, 7) else cell.rjust(width)
                               for column, (cell, width) in enumerate(zip(row, widths))).rstrip())
    if skipped:
        lines.append("")
        lines.append("Not compared: " + ", ".join(f"{layer_name(key)} ({key[0]}/{key[1]})" for key in skipped))
    if examples:
        lines.append("")
        lines.append("First differences:")
        lines.extend(f"  {example}" for example in examples)
    lines.append("")
    elapsed = time.time() - start
    if failed:
        lines.append(f"result     FAIL: {len(failed)} of {len(rows)} layers differ ({', '.join(failed)})")
        say(f"FAIL {len(failed)} of {len(rows)} layers differ: {', '.join(failed)} ({elapsed:.0f} s)")
        return False
    lines.append(f"result     PASS: {len(rows)} layers match")
    say(f"PASS {len(rows)} layers match ({elapsed:.0f} s)")
    return True


if __name__ == "__main__":
    sys.exit(main())
