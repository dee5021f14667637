#!/usr/bin/env python3
"""GDS XOR on small layouts."""

import argparse
import os
import subprocess
import sys

import klayout.db as db

import gds_xor

SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "gds_xor.py")
SITE = 0.054
ROW = 0.27
CELLS = ["TAPCELL_ASAP7_75t_L", "INVx1_ASAP7_75t_L", "NAND2x1_ASAP7_75t_L", "SDFHx1_ASAP7_75t_L",
         "AOI21x1_ASAP7_75t_L", "BUFx2_ASAP7_75t_L", "ICGx3_ASAP7_75t_L", "TIELOx1_ASAP7_75t_L"]


def say(message):
    print(f"gds_xor_test: {message}", flush=True)


def build_reference(cells_path, path, top_name="qpd_top", with_cells=True):
    """Write four rows of kit cells under a strip of the top grid."""
    layout = db.Layout()
    layout.read(cells_path)
    top = layout.create_cell(top_name)
    unit = layout.dbu
    width = 0.0

    # Place the rows, every second one flipped as in the block
    if with_cells:
        for row in range(4):
            x = 0.0
            for name in CELLS[row % 2:] + CELLS[:row % 2]:
                cell = layout.cell(name)
                if cell is None:
                    raise RuntimeError(f"{cells_path} has no cell {name}")
                y = row * ROW
                if row % 2:
                    placement = db.Trans(db.Trans.M0, round(x / unit), round((y + ROW) / unit))
                else:
                    placement = db.Trans(round(x / unit), round(y / unit))
                top.insert(db.CellInstArray(cell.cell_index(), placement))
                x += round(cell.dbbox().width() / SITE) * SITE
            width = max(width, x)
    width = max(width, 2.0)

    # Draw grid shapes on V7 to M9 and an M2 wire
    for layer, box in (((80, 0), db.DBox(0, 0.3, width, 0.5)), ((90, 0), db.DBox(0.4, 0, 0.8, 4 * ROW)),
                       ((75, 0), db.DBox(0.5, 0.35, 0.6, 0.45)), ((85, 0), db.DBox(0.5, 0.35, 0.6, 0.45)),
                       ((20, 0), db.DBox(0, 0.9, width, 0.918))):
        top.shapes(layout.layer(*layer)).insert(box)
    top.shapes(layout.layer(90, 2)).insert(db.DText("VDD", 0.6, 0.2))

    # Drop the kit cells that were not placed
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            layout.prune_cell(cell.cell_index(), -1)
    layout.write(path)
    return path


def edit_copy(reference, path, edit):
    """Read the reference, apply one edit and write the copy."""
    layout = db.Layout()
    layout.read(reference)
    top = layout.top_cell()
    edit(layout, top)
    layout.write(path)
    return path


def move_one_cell(layout, top):
    instance = next(instance for instance in top.each_inst() if instance.cell.name.startswith("NAND2x1"))
    instance.transform(db.Trans(round(SITE / layout.dbu), 0))


def add_m1_shape(layout, top):
    top.shapes(layout.layer(19, 0)).insert(db.DBox(1.0, 0.1, 1.072, 0.2))


def add_m2_wire(layout, top):
    top.shapes(layout.layer(20, 0)).insert(db.DBox(0, 0.45, 1.5, 0.468))


def reorder_instances(layout, top):
    placements = [(instance.cell_index, instance.trans) for instance in top.each_inst()]
    top.clear_insts()
    for cell_index, placement in reversed(placements):
        top.insert(db.CellInstArray(cell_index, placement))


def run_check(work, name, reference, candidate, layers="base"):
    report = os.path.join(work, f"{name}.txt")
    source = ["--reference-digest" if reference.endswith(".digest") else "--reference", reference]
    command = [sys.executable, SCRIPT] + source + ["--candidate", candidate,
                                                   "--report", report, "--layers", layers, "--threads", "1"]
    result = subprocess.run(command, capture_output=True, text=True, timeout=60)
    with open(os.path.join(work, f"{name}.log"), "w") as log:
        log.write(result.stdout + result.stderr)
    text = open(report).read() if os.path.exists(report) else ""
    return result.returncode, result.stdout + result.stderr, text


def result_line(report):
    return next((line for line in report.splitlines() if line.startswith("result")), "")


def passes(report):
    return result_line(report).split()[1:2] == ["PASS:"]


def differs_on(layers, exactly=True):
    """Judge a report by the layers that its result line names."""
    def judge(report):
        line = result_line(report)
        if "layers differ (" not in line:
            return False
        named = set(line.split("layers differ (", 1)[1].rstrip(")").split(", "))
        return named == layers if exactly else layers <= named
    return judge


def says(text):
    return lambda report: text in result_line(report)


def check_drawn_layers(cells_path):
    """Compare the check's table of drawn layers with the kit's cell layouts."""
    layout = db.Layout()
    layout.read(cells_path)
    drawn = set()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if any(not cell.shapes(index).is_empty() for cell in layout.each_cell()):
            drawn.add((info.layer, info.datatype))
    base = {key for key in drawn if key[0] in gds_xor.BASE_NUMBERS}
    return base == gds_xor.DRAWN, sorted(base ^ gds_xor.DRAWN)


def main():
    parser = argparse.ArgumentParser(description="GDS XOR on small layouts made from the kit's cells")
    parser.add_argument("--work", required=True, help="folder for the layouts and reports")
    parser.add_argument("--cells", required=True, help="the kit's LVT cell layouts")
    arguments = parser.parse_args()
    os.makedirs(arguments.work, exist_ok=True)
    work = arguments.work

    # Write the layouts
    say(f"writing layouts in {work}")
    reference = build_reference(arguments.cells, os.path.join(work, "reference.gds"))
    layouts = {
        "reordered": edit_copy(reference, os.path.join(work, "reordered.gds"), reorder_instances),
        "moved_cell": edit_copy(reference, os.path.join(work, "moved_cell.gds"), move_one_cell),
        "m1_shape": edit_copy(reference, os.path.join(work, "m1_shape.gds"), add_m1_shape),
        "m2_wire": edit_copy(reference, os.path.join(work, "m2_wire.gds"), add_m2_wire),
        "other_top": build_reference(arguments.cells, os.path.join(work, "other_top.gds"), top_name="qpd_other"),
        "no_cells": build_reference(arguments.cells, os.path.join(work, "no_cells.gds"), with_cells=False),
    }
    garbage = os.path.join(work, "garbage.gds")
    with open(garbage, "wb") as handle:
        handle.write(b"not a layout\n" * 64)

    # Case, candidate, layers, expected exit, and what the report must say
    cases = [
        ("same", reference, "base", 0, passes),
        ("reordered", layouts["reordered"], "all", 0, passes),
        ("moved_cell", layouts["moved_cell"], "base", 1, differs_on({"Gate", "Active", "M1"}, exactly=False)),
        ("m1_shape", layouts["m1_shape"], "base", 1, differs_on({"M1"})),
        ("m2_wire_base", layouts["m2_wire"], "base", 0, passes),
        ("m2_wire_all", layouts["m2_wire"], "all", 1, differs_on({"M2"})),
        ("missing", os.path.join(work, "absent.gds"), "base", 1, says("does not exist")),
        ("garbage", garbage, "base", 1, says("cannot be read")),
        ("other_top", layouts["other_top"], "base", 1, says("top cells differ")),
    ]
    passed = 0
    failed = 0
    for name, candidate, layers, expected, judge in cases:
        status, output, report = run_check(work, name, reference, candidate, layers)
        verdict = result_line(report) or output.strip().splitlines()[-1]
        if status == expected and judge(report):
            passed += 1
            say(f"{name}: exit {status} as expected, {verdict}")
        else:
            failed += 1
            say(f"{name}: FAIL exit {status}, expected {expected}, {verdict}")
            print(output, flush=True)

    # A layout without the cells' layers on either side
    status, output, report = run_check(work, "no_cells", layouts["no_cells"], layouts["no_cells"])
    if status == 1 and "neither file has" in report:
        passed += 1
        say("no_cells: exit 1 as expected, the cells' layers are missing from both files")
    else:
        failed += 1
        say(f"no_cells: FAIL exit {status}, expected 1 for layers missing from both files")

    # Compare with a digest of the reference on every layer, as a change's start does
    digest = os.path.join(work, "reference.digest")
    if os.path.exists(digest):
        os.remove(digest)
    result = subprocess.run([sys.executable, SCRIPT, "--write-digest", digest, "--candidate", reference,
                             "--layers", "all"], capture_output=True, text=True, timeout=60)
    if result.returncode != 0 or not os.path.exists(digest):
        failed += 1
        say(f"digest: FAIL no digest written (exit {result.returncode})")
        print(result.stdout + result.stderr, flush=True)
    else:
        corrupt = os.path.join(work, "corrupt.digest")
        with open(digest) as source, open(corrupt, "w") as copy:
            copy.write(source.read().replace("\nlayer ", "\nlayer x", 1))
        digest_cases = [
            ("digest_same", digest, reference, 0, passes),
            ("digest_reordered", digest, layouts["reordered"], 0, passes),
            ("digest_moved_cell", digest, layouts["moved_cell"], 1, differs_on({"Gate", "Active", "M1"}, exactly=False)),
            ("digest_m2_wire", digest, layouts["m2_wire"], 1, differs_on({"M2"})),
            ("digest_missing", os.path.join(work, "absent.digest"), reference, 1, says("does not exist")),
            ("digest_corrupt", corrupt, reference, 1, says("cannot be read")),
        ]
        for name, source, candidate, expected, judge in digest_cases:
            status, output, report = run_check(work, name, source, candidate, "all")
            verdict = result_line(report) or output.strip().splitlines()[-1]
            if status == expected and judge(report):
                passed += 1
                say(f"{name}: exit {status} as expected, {verdict}")
            else:
                failed += 1
                say(f"{name}: FAIL exit {status}, expected {expected}, {verdict}")
                print(output, flush=True)

    # The table of drawn layers against the kit
    same, mismatched = check_drawn_layers(arguments.cells)
    if same:
        passed += 1
        say("drawn layers: the table matches the kit's cell layouts")
    else:
        failed += 1
        say(f"drawn layers: FAIL the table and the kit's cell layouts differ on {mismatched}")

    print(f"{passed} passed, {failed} failed", flush=True)
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
