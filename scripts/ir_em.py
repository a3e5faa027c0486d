import argparse
import csv
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

import odb

BUCKET = 20000


def miss(message):
    print(f"MISS {message}")
    sys.exit(1)


def current_limits(lef):
    """DCCURRENTDENSITY AVERAGE of each layer, mA per um of width or per cut."""
    limits = {}
    layer = None
    for line in Path(lef).read_text().splitlines():
        words = line.split("#")[0].split()
        if words[:1] == ["LAYER"] and len(words) == 2:
            layer = words[1]
        elif words[:1] == ["END"] and layer and words[1:2] == [layer]:
            layer = None
        elif words[:1] == ["DCCURRENTDENSITY"]:
            if not (layer and len(words) == 4 and words[1] == "AVERAGE" and words[3] == ";"):
                miss(f"ir-em: {lef}: cannot read '{line.strip()}'")
            limits[layer] = float(words[2])
    return limits


class Shapes:
    """Rectangles of one net by layer, bucketed on a coarse grid."""

    def __init__(self):
        self.buckets = defaultdict(list)

    def add(self, layer, box, data):
        for i in range(box[0] // BUCKET, box[2] // BUCKET + 1):
            for j in range(box[1] // BUCKET, box[3] // BUCKET + 1):
                self.buckets[layer, i, j].append((box, data))

    def holding(self, layer, *points):
        x, y = points[0]
        for box, data in self.buckets.get((layer, x // BUCKET, y // BUCKET), []):
            if all(box[0] <= px <= box[2] and box[1] <= py <= box[3] for px, py in points):
                yield box, data

    def touching(self, layer, area):
        for i in range(area[0] // BUCKET, area[2] // BUCKET + 1):
            for j in range(area[1] // BUCKET, area[3] // BUCKET + 1):
                for box, data in self.buckets.get((layer, i, j), []):
                    if box[0] <= area[2] and area[0] <= box[2] and box[1] <= area[3] and area[1] <= box[3]:
                        yield box, data


def covering(wires, layer, a, b, along_x):
    """Shapes that together cover the segment from a to b, or nothing if a gap is left."""
    across = 1 if along_x else 0
    low, high = sorted((a[1 - across], b[1 - across]))
    span = (min(a[0], b[0]), min(a[1], b[1]), max(a[0], b[0]), max(a[1], b[1]))
    boxes = sorted({box for box, _ in wires.touching(layer, span)
                    if box[across] <= a[across] <= box[across + 2]}, key=lambda box: box[1 - across])
    reached = low
    chain = []
    for box in boxes:
        if box[1 - across] > reached:
            break
        if box[3 - across] > reached or not chain:
            chain.append(box)
            reached = max(reached, box[3 - across])
        if reached >= high:
            return chain
    return []


def net_shapes(block, name):
    """Wires and vias of the supply net, and the supply pins of its cells and macros, which the solver puts nodes on."""
    net = block.findNet(name)
    if net is None:
        miss(f"ir-em: the database has no net {name}")
    wires, vias = Shapes(), Shapes()
    for swire in net.getSWires():
        for box in swire.getWires():
            rect = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
            if not box.isVia():
                wires.add(box.getTechLayer().getName(), rect, "wire")
                continue
            via = box.getTechVia() or box.getBlockVia()
            cuts = [shape.getTechLayer().getName() for shape in via.getBoxes() if shape.getTechLayer().getType() == "CUT"]
            pair = (via.getBottomLayer().getName(), via.getTopLayer().getName())
            for layer in pair:
                vias.add(layer, rect, (pair, cuts[0] if cuts else None, len(cuts)))
    for term in net.getITerms():
        for layer, rect in term.getGeometries():
            wires.add(layer.getName(), (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax()), "pin")
    return wires, vias


def drop_figures(report_file):
    """Drop of each rail as signoff's ir check gives it, in % of the supply."""
    if not report_file.is_file():
        miss(f"ir-em: no signoff report {report_file}")
    check = json.loads(report_file.read_text()).get("checks", {}).get("ir")
    if check is None:
        miss(f"ir-em: {report_file} holds no ir check")
    drops = {}
    for item in check["items"]:
        if not item["name"].startswith("drop/"):
            continue
        found = re.match(r"([-+0-9.eE]+) % ", item["text"])
        if not found:
            miss(f"ir-em: {report_file}: cannot read {item['name']}: {item['text']}")
        drops[item["name"][5:]] = float(found.group(1))
    return drops


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--ir-dir", required=True)
    parser.add_argument("--odb", help="default: the layout that signoff exported beside the ir folder")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--drop-pct", type=float, required=True)
    parser.add_argument("--lower", action="append", default=[], help="signoff report of a block inside this level")
    parser.add_argument("--total-pct", type=float)
    parser.add_argument("--report", required=True)
    options = parser.parse_args()

    folder = Path(options.ir_dir)
    current_files = sorted(folder.glob("*.current.csv"))
    if not current_files:
        miss(f"ir-em: no NET.current.csv in {folder}")
    limits = current_limits(options.lef)
    odb_file = Path(options.odb) if options.odb else folder.parent / "layout" / "final.odb"
    if not odb_file.is_file():
        miss(f"ir-em: no database {odb_file}")
    database = odb.dbDatabase.create()
    try:
        odb.read_db(database, str(odb_file))
        block = database.getChip().getBlock()
    except Exception as error:
        miss(f"ir-em: cannot read {odb_file}: {error}")
    units = block.getDbUnitsPerMicron()
    lines = [f"ir folder {folder}", f"database {odb_file}"]
    failures = []

    # static drop per rail, and across the levels below
    drops = drop_figures(folder.parent / "report.json")
    lower = [max(drop_figures(Path(report)).values(), default=None) for report in options.lower]
    for file in current_files:
        net = file.name[: -len(".current.csv")]
        if net not in drops:
            miss(f"ir-em: signoff gives no drop for {net}")
        lines.append(f"drop {net} {drops[net]:.3f} % limit {options.drop_pct:g} %")
        if drops[net] > options.drop_pct:
            failures.append(f"{net} drops {drops[net]:.3f}% over {options.drop_pct:g}%")
    if options.total_pct is not None:
        if None in lower or not lower:
            miss("ir-em: a lower level's report gives no drop")
        total = max(drops.values()) + sum(lower)
        lines.append(f"drop over the levels {total:.3f} % limit {options.total_pct:g} %")
        if total > options.total_pct:
            failures.append(f"the levels drop {total:.3f}% together, over {options.total_pct:g}%")

    # current density of every segment: wires by their width across the flow, vias by their cuts
    for file in current_files:
        net = file.name[: -len(".current.csv")]
        wires, vias = net_shapes(block, net)
        worst = {}
        joins = 0
        with open(file) as stream:
            rows = csv.reader(stream)
            if next(rows, None) != ["Node0 Layer", "Node0 X location", "Node0 Y location",
                                    "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]:
                miss(f"ir-em: {file} does not start with the solver's header")
            for number, row in enumerate(rows, 2):
                try:
                    first, x0, y0, second, x1, y1, amperes = row
                    a = (round(float(x0) * units), round(float(y0) * units))
                    b = (round(float(x1) * units), round(float(y1) * units))
                    milliamps = abs(float(amperes)) * 1e3
                except ValueError:
                    miss(f"ir-em: {file}:{number}: cannot read {row}")
                if first != second:
                    # the solver ties a via to the nearest node of each layer, which can lie just off the via
                    span = (min(a[0], b[0]), min(a[1], b[1]), max(a[0], b[0]), max(a[1], b[1]))
                    found = [data for _, data in vias.touching(first, span) if set(data[0]) == {first, second} and data[1]]
                    if not found:
                        miss(f"ir-em: {file}:{number}: no via from {first} to {second} at {x1} {y1}")
                    _, layer, cuts = min(found, key=lambda data: data[2])
                    density, width, unit = milliamps / cuts, f"{cuts} cuts", "mA/cut"
                elif a[0] != b[0] and a[1] != b[1]:
                    # the solver joins each cell's supply pin to the rail by a slanted resistor, which is no drawn metal
                    joins += 1
                    continue
                else:
                    along_x = a[1] == b[1]
                    found = list(wires.holding(first, a, b))
                    if found:
                        size = max(box[3] - box[1] if along_x else box[2] - box[0] for box, _ in found) / units
                    else:
                        # where the pins of two abutting cells overlap, the solver runs one segment through both,
                        # and the narrowest shape of the chain carries its current
                        chain = covering(wires, first, a, b, along_x)
                        if not chain:
                            miss(f"ir-em: {file}:{number}: no {net} shape on {first} holds {x0} {y0} to {x1} {y1}")
                        size = min(box[3] - box[1] if along_x else box[2] - box[0] for box in chain) / units
                    layer = first
                    density, width, unit = milliamps / size, f"{size:g} um wide", "mA/um"
                if layer not in limits:
                    miss(f"ir-em: the technology LEF gives {layer} no DC current density")
                if density / limits[layer] > worst.get(layer, (-1.0,))[0]:
                    worst[layer] = (density / limits[layer], density, unit, width, row)
                if density > limits[layer]:
                    failures.append(f"{net} {layer} {density:.4g} {unit} over {limits[layer]:g} at {x0} {y0}")
        if not worst:
            miss(f"ir-em: {file} holds no segment")
        for layer, (share, density, unit, width, row) in sorted(worst.items()):
            lines.append(f"em {net} {layer} worst {density:.4g} {unit} of {limits[layer]:g} ({100 * share:.1f} %), "
                         f"{float(row[6]) * 1e3:.4g} mA in {width} at {row[4]} {row[5]}")
        lines.append(f"em {net} cell pin joins not judged {joins}")

    lines += [f"miss {failure}" for failure in failures]
    Path(options.report).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    if failures:
        miss(f"ir-em: {len(failures)} over the limits, the first: {failures[0]}")


main()
