# Grid current density

import argparse
import collections
import csv
import math
import os
import sys

import odb

BIN = 20.0
TOLERANCE = 0.005


def say(text):
    print(f"grid: {text}", flush=True)


def fail(text):
    say(text)
    say("FAIL")
    sys.exit(1)


# Read the DC limits of every layer from the technology LEF
def read_limits(path):
    if not os.path.isfile(path):
        fail(f"no technology LEF {path}")
    limits = {}
    kinds = {}
    layer = None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if len(words) >= 2 and words[0] == "LAYER":
                layer = words[1]
            elif layer and len(words) >= 2 and words[0] == "TYPE":
                kinds[layer] = words[1].rstrip(";")
            elif layer and words[:2] == ["DCCURRENTDENSITY", "AVERAGE"]:
                limits[layer] = float(words[2])
            elif layer and words[:2] == ["END", layer]:
                layer = None
    if not limits:
        fail(f"no DCCURRENTDENSITY AVERAGE in {path}")
    return limits, kinds


# Index a rectangle under every bin that it touches
def add(index, layer, box):
    x0, y0, x1, y1 = box[:4]
    for column in range(math.floor(x0 / BIN), math.floor(x1 / BIN) + 1):
        for row in range(math.floor(y0 / BIN), math.floor(y1 / BIN) + 1):
            index[layer][(column, row)].append(box)


def near(index, layer, x, y):
    return index[layer].get((math.floor(x / BIN), math.floor(y / BIN)), [])


def inside(box, x, y):
    return box[0] - TOLERANCE <= x <= box[2] + TOLERANCE and box[1] - TOLERANCE <= y <= box[3] + TOLERANCE


# Collect the wires, pins and via arrays of one supply net
def net_shapes(block, name):
    net = block.findNet(name)
    if net is None:
        fail(f"no net {name} in the layout")
    scale = block.getDbUnitsPerMicron()
    wires = collections.defaultdict(lambda: collections.defaultdict(list))
    vias = collections.defaultdict(lambda: collections.defaultdict(list))

    def microns(box):
        return (box.xMin() / scale, box.yMin() / scale, box.xMax() / scale, box.yMax() / scale)

    for swire in net.getSWires():
        for box in swire.getWires():
            if not box.isVia():
                add(wires, box.getTechLayer().getName(), microns(box))
                continue
            via = box.getBlockVia() or box.getTechVia()
            if box.getBlockVia() and via.hasParams():
                params = via.getViaParams()
                cut_layer = params.getCutLayer().getName()
                cuts = params.getNumCutRows() * params.getNumCutCols()
            else:
                cut_boxes = [shape for shape in via.getBoxes() if shape.getTechLayer().getType() == "CUT"]
                cut_layer = cut_boxes[0].getTechLayer().getName()
                cuts = len(cut_boxes)
            add(vias, cut_layer, microns(box) + (cuts,))
    for bterm in net.getBTerms():
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                add(wires, box.getTechLayer().getName(), microns(box))
    for iterm in net.getITerms():
        inst = iterm.getInst()
        transform = inst.getTransform()
        for pin in iterm.getMTerm().getMPins():
            for geometry in pin.getGeometry():
                if geometry.getTechLayer() is None:
                    continue
                corners = [odb.Point(geometry.xMin(), geometry.yMin()), odb.Point(geometry.xMax(), geometry.yMax())]
                for point in corners:
                    transform.apply(point)
                xs = sorted(point.x() for point in corners)
                ys = sorted(point.y() for point in corners)
                add(wires, geometry.getTechLayer().getName(), (xs[0] / scale, ys[0] / scale, xs[1] / scale, ys[1] / scale))
    return wires, vias


# Find the width across a wire segment, preferring a shape that runs along it. The solver also joins nodes
# inside cell pins by slanted segments that can cross from one shape to another. Such a segment takes the
# narrowest side of any shape under either end.
def segment_width(wires, layer, x0, y0, x1, y1):
    horizontal = abs(y1 - y0) <= TOLERANCE
    vertical = abs(x1 - x0) <= TOLERANCE
    along = []
    across = []
    for box in near(wires, layer, (x0 + x1) / 2, (y0 + y1) / 2):
        if not (inside(box, x0, y0) and inside(box, x1, y1)):
            continue
        if horizontal and not vertical:
            width, length = box[3] - box[1], box[2] - box[0]
        elif vertical and not horizontal:
            width, length = box[2] - box[0], box[3] - box[1]
        else:
            width = length = min(box[2] - box[0], box[3] - box[1])
        (along if length >= width else across).append(width)
    found = along or across
    if found:
        return max(found)
    ends = [min(box[2] - box[0], box[3] - box[1]) for x, y in ((x0, y0), (x1, y1))
            for box in near(wires, layer, x, y) if inside(box, x, y)]
    return min(ends) if ends else None


# Find the via array that a via segment passes through. The solver can place both nodes of a via just
# outside its array, so an array that only overlaps the segment's bounding box is taken too.
def segment_via(vias, cut_layer, x0, y0, x1, y1):
    low_x, high_x = sorted((x0, x1))
    low_y, high_y = sorted((y0, y1))
    best = None
    for box in near(vias, cut_layer, x0, y0) + near(vias, cut_layer, x1, y1):
        hits = inside(box, x0, y0) + inside(box, x1, y1)
        overlaps = (box[0] - TOLERANCE <= high_x and low_x <= box[2] + TOLERANCE
                    and box[1] - TOLERANCE <= high_y and low_y <= box[3] + TOLERANCE)
        if not (hits or overlaps):
            continue
        distance = math.hypot((box[0] + box[2]) / 2 - (x0 + x1) / 2, (box[1] + box[3]) / 2 - (y0 + y1) / 2)
        key = (-hits, distance)
        if best is None or key < best[0]:
            best = (key, box)
    return best[1] if best else None


# Judge every segment of one current file
def judge(block, limits, kinds, net, path):
    say(f"{net}: reading {path}")
    tech = block.getDataBase().getTech()
    wires, vias = net_shapes(block, net)
    results = []
    via_current = collections.defaultdict(float)
    via_cut_layer = {}
    unmatched = []
    worst_wire = None
    rows = 0
    with open(path, newline="") as stream:
        reader = csv.reader(stream)
        header = next(reader, None)
        expected = ["Node0 Layer", "Node0 X location", "Node0 Y location", "Node1 Layer", "Node1 X location",
                    "Node1 Y location", "Current"]
        if header != expected:
            fail(f"{path} has the columns {header}, not {expected}")
        for number, row in enumerate(reader, start=2):
            if len(row) != 7:
                fail(f"{path} line {number} has {len(row)} fields")
            try:
                layer0, layer1 = row[0], row[3]
                x0, y0, x1, y1, current = (float(row[index]) for index in (1, 2, 4, 5, 6))
            except ValueError:
                fail(f"{path} line {number} cannot be read: {','.join(row)}")
            rows += 1
            milliamps = abs(current) * 1e3
            where = f"({x0:.3f}, {y0:.3f})"
            if layer0 == layer1:
                if layer0 not in limits:
                    fail(f"{path} line {number}: no DC limit for {layer0}")
                width = segment_width(wires, layer0, x0, y0, x1, y1)
                if width is None or width <= 0:
                    unmatched.append(f"line {number} on {layer0} at {where}")
                    continue
                density = milliamps / width
                if worst_wire is None or density / limits[layer0] > worst_wire[0]:
                    worst_wire = (density / limits[layer0], layer0, x0, y0, x1, y1, milliamps, width)
                results.append((density / limits[layer0], layer0, f"{density:.3f} mA/um on {width:.2f} um",
                                limits[layer0], "mA/um", f"{where} to ({x1:.3f}, {y1:.3f})"))
                continue
            lower, upper = sorted((tech.findLayer(layer0), tech.findLayer(layer1)), key=lambda layer: layer.getRoutingLevel())
            cut_layer = lower.getUpperLayer()
            if cut_layer is None or cut_layer.getUpperLayer() is None or cut_layer.getUpperLayer().getName() != upper.getName():
                fail(f"{path} line {number}: {layer0} and {layer1} are not neighbours")
            box = segment_via(vias, cut_layer.getName(), x0, y0, x1, y1)
            if box is None:
                unmatched.append(f"line {number} from {layer0} to {layer1} at {where}")
                continue
            via_current[box] += milliamps
            via_cut_layer[box] = cut_layer.getName()

    # Share each via array's current among its cuts
    for box, milliamps in via_current.items():
        cut_layer = via_cut_layer[box]
        if cut_layer not in limits or kinds.get(cut_layer) != "CUT":
            fail(f"no DC limit for the cut layer {cut_layer}")
        per_cut = milliamps / box[4]
        results.append((per_cut / limits[cut_layer], cut_layer, f"{per_cut:.4f} mA per cut of {box[4]}",
                        limits[cut_layer], "mA per cut", f"({box[0]:.3f}, {box[1]:.3f})"))

    say(f"{net}: {rows} segments, {len(via_current)} via arrays")
    if rows == 0:
        fail(f"{path} holds no segment")
    if unmatched:
        for text in unmatched[:10]:
            say(f"{net}: no layout shape under {text}")
        fail(f"{net}: {len(unmatched)} segments lie on no shape of the layout, so their width is unknown")
    return results, worst_wire


# Read each instance's power from the sign-off power step
def read_powers(path):
    powers = {}
    if not os.path.isfile(path):
        return powers
    with open(path) as stream:
        rows = csv.DictReader(stream, delimiter="\t")
        for row in rows:
            powers[row["instance"]] = float(row["total_w"])
    return powers


# Trace the worst wire segment back to its rail, the rail's supply vias and the cells that draw through it
def trace(block, net, path, segment, limits, supply):
    share, layer, x0, y0, x1, y1, milliamps, width = segment
    say(f"{net}: tracing the worst {layer} segment, {milliamps:.4f} mA on {width:.2f} um at ({x0:.3f}, {y0:.3f})")
    scale = block.getDbUnitsPerMicron()

    # Rail under the segment
    rail = None
    for swire in block.findNet(net).getSWires():
        for box in swire.getWires():
            if box.isVia() or box.getTechLayer().getName() != layer:
                continue
            shape = (box.xMin() / scale, box.yMin() / scale, box.xMax() / scale, box.yMax() / scale)
            if shape[2] - shape[0] <= shape[3] - shape[1]:
                continue
            if (inside(shape, x0, y0) or inside(shape, x1, y1)) and (rail is None or shape[2] - shape[0] > rail[2] - rail[0]):
                rail = shape
    if rail is None:
        say(f"{net}: the segment lies on no horizontal {layer} wire of the grid")
        return
    rail_y = (rail[1] + rail[3]) / 2
    rail_width = rail[3] - rail[1]
    x = (x0 + x1) / 2
    say(f"{net}: rail at y {rail_y:.2f} from x {rail[0]:.2f} to {rail[2]:.2f}, {rail_width:.2f} um wide")
    say(f"{net}: the same current on the rail's width is {100 * milliamps / rail_width / limits[layer]:.1f}% of the limit")

    # Supply vias from the rail, with their currents
    vias = collections.defaultdict(float)
    with open(path, newline="") as stream:
        reader = csv.reader(stream)
        next(reader)
        for row in reader:
            if (row[0] == layer) == (row[3] == layer):
                continue
            index = 1 if row[0] == layer else 4
            if inside(rail, float(row[index]), float(row[index + 1])):
                vias[float(row[5 - index])] += abs(float(row[6])) * 1e3
    places = sorted(vias)
    say(f"{net}: {len(places)} supply vias on the rail: " + ", ".join(f"{place:.2f} ({vias[place]:.4f} mA)" for place in places))
    west = max((place for place in places if place <= x), default=None)
    east = min((place for place in places if place > x), default=None)
    low = rail[0] if west is None else west
    high = rail[2] if east is None else east
    say(f"{net}: nearest via west {'none' if west is None else f'{west:.2f}, {x - west:.1f} um away'}, "
        f"east {'none' if east is None else f'{east:.2f}, {east - x:.1f} um away'}")
    say(f"{net}: {high - low:.1f} um of the rail from {low:.2f} to {high:.2f} has no via")
    gaps = [right - left for left, right in zip(places, places[1:])]
    if gaps:
        say(f"{net}: via spacing along the rail from {min(gaps):.1f} to {max(gaps):.1f} um")

    # Cells on the rail between the two vias
    powers = read_powers(os.path.join(os.path.dirname(os.path.dirname(path)), "power", "instances.tsv"))
    if not powers:
        say(f"{net}: no power/instances.tsv beside the current file, so the cells are not summed")
        return
    sides = {"west": [], "east": []}
    for iterm in block.findNet(net).getITerms():
        inst = iterm.getInst()
        box = inst.getBBox()
        if inst.getMaster().isBlock() or not (box.yMin() / scale - TOLERANCE <= rail_y <= box.yMax() / scale + TOLERANCE):
            continue
        if abs(box.yMin() / scale - rail_y) > rail_width and abs(box.yMax() / scale - rail_y) > rail_width:
            continue
        middle = (box.xMin() + box.xMax()) / 2 / scale
        if not low <= middle <= high:
            continue
        name = inst.getName().replace("\\", "")
        amps = powers.get(name, 0.0) / supply
        if amps <= 0:
            continue
        sides["west" if middle < x else "east"].append((amps, name, inst.getMaster().getName(), middle))
    for side, cells in sides.items():
        total = sum(cell[0] for cell in cells)
        say(f"{net}: {len(cells)} drawing cells on the rail {side} of the segment take {total * 1e3:.4f} mA")
        for amps, name, master, middle in sorted(cells, reverse=True)[:5]:
            say(f"{net}:   {name} ({master}) at x {middle:.1f}: {amps * 1e3:.4f} mA")


def main():
    parser = argparse.ArgumentParser(description="Grid current density against the technology LEF's DC limits")
    parser.add_argument("--level", action="append", help="psr_part or psr_top; both by default")
    parser.add_argument("--csv", action="append", help="NET=FILE, a current file to judge instead of sign-off's")
    parser.add_argument("--odb", help="the layout of the current files")
    parser.add_argument("--def", dest="def_file", help="a DEF layout, read with the technology LEF")
    parser.add_argument("--trace", action="store_true", help="trace each net's worst wire segment to its rail, vias and cells")
    parser.add_argument("--supply", type=float, default=1.2, help="the supply that turns cell power into current, in volts")
    parser.add_argument("--lef", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/ihp-sg13g2/lef/sg13g2_tech.lef"))
    arguments = parser.parse_args()

    limits, kinds = read_limits(arguments.lef)
    say("limits " + ", ".join(f"{layer} {value:g}" for layer, value in limits.items()) + " (mA per um of width, or per cut)")

    # Pair each layout with its current files
    jobs = []
    if arguments.csv:
        files = {}
        for item in arguments.csv:
            if "=" not in item:
                fail(f"--csv takes NET=FILE, not {item}")
            net, path = item.split("=", 1)
            files[net] = path
        jobs.append((arguments.odb or arguments.def_file, files))
    else:
        for level in arguments.level or ["psr_part", "psr_top"]:
            folder = f"build/signoff/{level}/ir"
            files = {net: f"{folder}/{net}.current.csv" for net in ("VDD", "VSS")}
            jobs.append((f"build/{level}/6_final.odb", files))

    everything = []
    for layout, files in jobs:
        for net, path in files.items():
            if not os.path.isfile(path):
                fail(f"no current report {path}; run the sign-off with its ir check first")
        if not layout or not os.path.isfile(layout):
            fail(f"no layout {layout} for {', '.join(files.values())}")
        say(f"reading {layout}")
        db = odb.dbDatabase.create()
        if layout.endswith(".def"):
            odb.read_lef(db, arguments.lef)
            odb.read_def(db.getTech(), layout)
        else:
            odb.read_db(db, layout)
        block = db.getChip().getBlock()
        for net, path in files.items():
            results, worst_wire = judge(block, limits, kinds, net, path)
            worst = max(results)
            say(f"{net}: worst {worst[1]} at {100 * worst[0]:.1f}% of its limit")
            everything += [(result[0], block.getName(), net) + result[1:] for result in results]
            if arguments.trace and worst_wire:
                trace(block, net, path, worst_wire, limits, arguments.supply)

    # Print the worst ten and judge
    everything.sort(reverse=True)
    say("worst segments:")
    for share, design, net, layer, figure, limit, unit, where in everything[:10]:
        say(f"  {100 * share:6.1f}%  {design} {net} {layer} {figure} against {limit:g} {unit} at {where}")
    over = [entry for entry in everything if entry[0] > 1.0]
    if over:
        fail(f"{len(over)} of {len(everything)} segments and via arrays over their DC limit")
    say(f"all {len(everything)} segments and via arrays within their DC limits")
    say("PASS")


main()
