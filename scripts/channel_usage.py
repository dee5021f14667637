#!/usr/bin/env python3
"""Routing use in the macro pin channels of a routed DEF."""

import argparse
import os
import re
import sys

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
TECH_LEF = os.path.join(PLATFORM, "asap7_tech_1x_201209.lef")
LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]
CHANNELS = [("u_row0", "u_row1"), ("u_row2", "u_row3"), ("u_band0", "u_band1"), ("u_band4", "u_band3")]


def read_tech(path):
    """Return the direction and pitch of each routing layer, in microns."""
    layers = {}
    name = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if words[:1] == ["LAYER"]:
                name = words[1]
            elif name in LAYERS and words[:1] == ["DIRECTION"]:
                layers.setdefault(name, {})["direction"] = words[1]
            elif name in LAYERS and words[:1] == ["PITCH"]:
                layers.setdefault(name, {})["pitch"] = float(words[1])
    for layer in LAYERS:
        if "direction" not in layers.get(layer, {}) or "pitch" not in layers[layer]:
            raise SystemExit(f"channels: {path} gives no direction or pitch for {layer}")
    return layers


def read_sizes():
    """Return the size of each fakeram macro from the kit's LEFs."""
    sizes = {}
    for name in os.listdir(PLATFORM):
        if not name.startswith("fake") or not name.endswith(".lef"):
            continue
        master = None
        with open(os.path.join(PLATFORM, name)) as lef:
            for line in lef:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    master = words[1]
                elif words[:1] == ["SIZE"] and master:
                    sizes[master] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path, sizes):
    """Return the macro boxes and the routed segments of the signal nets."""
    boxes = {}
    segments = []
    dbu = None
    section = None
    statement = ""
    point = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")
    with open(path) as text:
        for line in text:
            words = line.split()
            if words[:1] == ["UNITS"]:
                dbu = float(words[3])
            if words[:1] in (["COMPONENTS"], ["NETS"]):
                section = words[0]
                continue
            if words[:2] in (["END", "COMPONENTS"], ["END", "NETS"]):
                section = None
                continue
            if section is None:
                continue
            statement += " " + line.strip()
            if not statement.rstrip().endswith(";"):
                continue
            if section == "COMPONENTS":
                match = re.match(r"\s*-\s+(\S+)\s+(\S+).*\+\s+(?:PLACED|FIXED)\s+\(\s*(\S+)\s+(\S+)\s*\)\s+(\S+)", statement)
                if match and match.group(2) in sizes:
                    name, master, x, y, orient = match.groups()
                    width, height = sizes[master]
                    if orient in ("E", "W", "FE", "FW"):
                        width, height = height, width
                    x, y = float(x) / dbu, float(y) / dbu
                    role = re.search(r"(u_(?:row\d|band\d|pair))", name.replace("\\", ""))
                    if role:
                        boxes[role.group(1)] = (x, y, x + width, y + height)
            else:
                for part in re.split(r"\+ ROUTED|NEW", statement)[1:]:
                    words = part.split()
                    if not words or words[0] not in LAYERS:
                        continue
                    points = point.findall(part)
                    previous = None
                    for px, py in points:
                        x = previous[0] if px == "*" else float(px) / dbu
                        y = previous[1] if py == "*" else float(py) / dbu
                        if previous is not None:
                            segments.append((words[0], previous[0], previous[1], x, y))
                        previous = (x, y)
            statement = ""
    if dbu is None:
        raise SystemExit(f"channels: {path} has no UNITS line")
    return boxes, segments


def clipped(segment, box):
    """Return the length of a straight segment inside a box."""
    _, x0, y0, x1, y1 = segment
    bx0, by0, bx1, by1 = box
    if y0 == y1:
        if not by0 <= y0 <= by1:
            return 0.0
        return max(0.0, min(max(x0, x1), bx1) - max(min(x0, x1), bx0))
    if x0 == x1:
        if not bx0 <= x0 <= bx1:
            return 0.0
        return max(0.0, min(max(y0, y1), by1) - max(min(y0, y1), by0))
    return 0.0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("layout", help="routed DEF")
    arguments = parser.parse_args()

    layers = read_tech(TECH_LEF)
    print(f"channels: reading {arguments.layout}", flush=True)
    boxes, segments = read_def(arguments.layout, read_sizes())
    if not segments:
        raise SystemExit("channels: the DEF has no routed signal segments")
    print(f"channels: {len(segments)} routed segments, {len(boxes)} macros")

    # Report each channel between two facing macros
    for west, east in CHANNELS:
        if west not in boxes or east not in boxes:
            raise SystemExit(f"channels: {west} or {east} is not in the DEF")
        a, b = sorted([boxes[west], boxes[east]])
        box = (a[2], max(a[1], b[1]), b[0], min(a[3], b[3]))
        width, height = box[2] - box[0], box[3] - box[1]
        if width <= 0 or height <= 0:
            raise SystemExit(f"channels: {west} and {east} leave no channel")
        uses = []
        for layer in LAYERS:
            length = sum(clipped(segment, box) for segment in segments if segment[0] == layer)
            capacity = width * height / layers[layer]["pitch"]
            uses.append(f"{layer} {100.0 * length / capacity:4.1f}%")
        print(f"channels: {west}-{east}, {width:.1f} x {height:.1f} um: " + ", ".join(uses))


if __name__ == "__main__":
    main()
