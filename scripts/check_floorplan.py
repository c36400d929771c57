# Floorplan and scan check
import fnmatch
import re
import sys
import tomllib

import odb

odb_path, settings_path = sys.argv[1:3]
failures = []


def report(name, ok, detail):
    print(f"check: {name}: {'ok' if ok else 'FAILED'}, {detail}")
    if not ok:
        failures.append(name)


# Read the flow settings, one "set NAME VALUE" a line
settings = {}
with open(settings_path) as lines:
    for line in lines:
        found = re.match(r"\s*set\s+(\w+)\s+(.*?)\s*$", line)
        if found:
            value = found.group(2)
            settings[found.group(1)] = value[1:-1].split() if value.startswith("{") else value
design = settings["design"]
with open(f"signoff/{design}.limits.toml", "rb") as limits_file:
    limits = tomllib.load(limits_file)
print(f"check: {design} in {odb_path} against {settings_path}")

# Load the placed database
db = odb.read_db(odb.dbDatabase.create(), odb_path)
block = db.getChip().getBlock()
micron = block.getDbUnitsPerMicron()
die = block.getDieArea()
core = block.getCoreArea()
core_box = (core.xMin(), core.yMin(), core.xMax(), core.yMax())
insts = list(block.getInsts())
macros = [inst for inst in insts if inst.getMaster().isBlock()]
cells = [inst for inst in insts if not inst.getMaster().isBlock()]


def bbox(inst):
    box = inst.getBBox()
    return (box.xMin(), box.yMin(), box.xMax(), box.yMax())


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def area(box):
    return (box[2] - box[0]) * (box[3] - box[1]) / micron**2


# Check the utilization at floorplan, once flip-flops have their scan twins
if "utilization_tolerance" in settings:
    target = float(settings["utilization"])
    tolerance = float(settings["utilization_tolerance"])
    scan_odb = odb_path.rsplit("/", 1)[0] + "/2_scan.odb"
    scan_block = odb.read_db(odb.dbDatabase.create(), scan_odb).getChip().getBlock()
    used = sum(area(bbox(inst)) for inst in scan_block.getInsts()) / area(core_box)
    report("utilization", abs(used - target) <= tolerance, f"{used:.3f} in {scan_odb} against {target} +- {tolerance}")
else:
    print("check: utilization: no target at this level")

# Check that macros are fixed, inside the core and apart
for inst in macros:
    box = bbox(inst)
    inside = core_box[0] <= box[0] and core_box[1] <= box[1] and box[2] <= core_box[2] and box[3] <= core_box[3]
    fixed = inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER")
    report(f"macro {inst.getName()}", inside and fixed, f"{inst.getPlacementStatus()} {'inside' if inside else 'outside'} the core")
for index, first in enumerate(macros):
    for second in macros[index + 1:]:
        if overlaps(bbox(first), bbox(second)):
            report("macro overlap", False, f"{first.getName()} and {second.getName()}")

# Check the keep-outs around macros and partitions
blocks = settings.get("blocks", [])
for inst in macros:
    halo = float(settings["block_halo" if inst.getMaster().getName() in blocks else "macro_halo"])
    margin = int(round(halo * micron)) - 1
    box = bbox(inst)
    keep_out = (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)
    intruders = [cell.getName() for cell in cells if cell.isPlaced() and overlaps(keep_out, bbox(cell))]
    report(f"keep-out {inst.getName()}", not intruders, f"{len(intruders)} cells within {halo} um {intruders[:3]}")

# Check macro orientations by role, each role in name order within its master
for role, orient in zip(settings.get("macro_orient", [])[0::2], settings.get("macro_orient", [])[1::2]):
    kind, number = re.match(r"([a-z]+)(\d+)$", role).groups()
    same = sorted((inst for inst in macros if inst.getMaster().getName() == settings[f"{kind}_master"]), key=lambda inst: inst.getName())
    ok = int(number) < len(same) and same[int(number)].getOrient() == orient
    found = same[int(number)].getOrient() if int(number) < len(same) else "missing"
    report(f"orientation {role}", ok, f"{found}, wanted {orient}")
for name, orient in zip(settings.get("block_orient", [])[0::2], settings.get("block_orient", [])[1::2]):
    inst = block.findInst(name)
    found = inst.getOrient() if inst else "missing"
    report(f"orientation {name}", found == orient, f"{found}, wanted {orient}")


# Gap between facing edges of two boxes, the way the channel runs, and the box between them
def facing(first, second):
    if first[1] < second[3] and second[1] < first[3]:
        left, right = sorted((first, second))
        between = (left[2], max(first[1], second[1]), right[0], min(first[3], second[3]))
        return right[0] - left[2], "vertical", between
    if first[0] < second[2] and second[0] < first[2]:
        low, high = sorted((first, second), key=lambda box: box[1])
        between = (max(first[0], second[0]), low[3], min(first[2], second[2]), high[1])
        return high[1] - low[3], "horizontal", between
    return None


# Check the channels between neighbouring partitions
if blocks:
    max_channel = float(settings["max_channel"])
    min_spine = float(settings["min_spine_width"])
    parts = sorted((inst for inst in macros if inst.getMaster().getName() in blocks and inst.isPlaced()),
                   key=lambda inst: inst.getName())
    report("partitions", len(parts) >= 4, f"{len(parts)} placed {' '.join(blocks)} instances, wanted 4")
    measured = 0
    for index, first in enumerate(parts):
        for second in parts[index + 1:]:
            found = facing(bbox(first), bbox(second))
            if found is None or found[0] < 0:
                continue
            gap, run, between = found
            others = [bbox(inst) for inst in parts if inst.getName() not in (first.getName(), second.getName())]
            if any(overlaps(between, box) for box in others):
                continue
            name = f"{first.getName()}-{second.getName()}"

            # The wide upright gap between the two columns is the spine, which holds the top's logic
            if run == "vertical" and gap >= int(round(min_spine * micron)):
                print(f"check: spine {name}: {run} {gap / micron:.2f} um, at least {min_spine} um, not a channel")
                continue
            measured += 1
            report(f"channel {name}", gap <= int(round(max_channel * micron)),
                   f"{run} {gap / micron:.2f} um, limit {max_channel} um")
    report("channels", measured > 0, f"{measured} measured between {len(parts)} partitions")
else:
    print("check: channels: no partitions at this level")

# Check pin sides by interface group
edges = {"west": lambda box: box.xMin() <= die.xMin(), "east": lambda box: box.xMax() >= die.xMax(),
         "south": lambda box: box.yMin() <= die.yMin(), "north": lambda box: box.yMax() >= die.yMax()}
for edge, on_edge in edges.items():
    patterns = settings.get(f"pins_{edge}", [])
    names = [bterm.getName() for bterm in block.getBTerms() if any(fnmatch.fnmatchcase(bterm.getName(), pattern) for pattern in patterns)]
    wrong = [name for name in names if not all(on_edge(box) for pin in block.findBTerm(name).getBPins() for box in pin.getBoxes())]
    if patterns:
        report(f"pins {edge}", names and not wrong, f"{len(names)} pins of {' '.join(patterns)}, {len(wrong)} elsewhere {wrong[:3]}")

# Check routing and supply layers against the specification's limits
tech = db.getTech()
level = {layer.getName(): layer.getRoutingLevel() for layer in tech.getLayers()}
top_layer = limits["routing"]["top_layer"]
supply_layer = limits["routing"]["top_supply_layer"]
report("routing layer", settings["max_layer"] == top_layer, f"{settings['max_layer']}, limit {top_layer}")
high_pins = [bterm.getName() for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")
             and any(level[box.getTechLayer().getName()] > level[top_layer] for pin in bterm.getBPins() for box in pin.getBoxes())]
report("signal pin layers", not high_pins, f"{len(high_pins)} above {top_layer} {high_pins[:3]}")
supply_pins = [box.getTechLayer().getName() for bterm in block.getBTerms() if bterm.getSigType() in ("POWER", "GROUND")
               for pin in bterm.getBPins() for box in pin.getBoxes()]
report("supply pins", settings["supply_pin_layer"] == supply_layer and supply_pins and set(supply_pins) == {supply_layer},
       f"{len(supply_pins)} shapes on {sorted(set(supply_pins))}, limit {supply_layer}")

# Check that every cell and macro has its supplies
unconnected = [inst.getName() for inst in insts for iterm in inst.getITerms()
               if iterm.getSigType() in ("POWER", "GROUND") and iterm.getNet() is None]
report("supply connections", not unconnected, f"{len(unconnected)} unconnected {unconnected[:3]}")


# Walk each scan chain from its scan input through buffers, and check its clock domain
def loads(net):
    found = []
    for iterm in net.getITerms() if net else []:
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        name = inst.getMaster().getName()
        if name.startswith("sg13g2_buf_") and iterm.getMTerm().getName() == "A":
            found += loads(inst.findITerm("X").getNet())
        else:
            found.append(iterm)
    return found


def buffered(net):
    nets = [net]
    for iterm in net.getITerms():
        inst = iterm.getInst()
        if iterm.isInputSignal() and inst.getMaster().getName().startswith("sg13g2_buf_") and inst.findITerm("X").getNet():
            nets += buffered(inst.findITerm("X").getNet())
    return nets


def clock_root(iterm):
    for _ in range(32):
        net = iterm.getNet()
        if net is None:
            return ""
        if net.getBTerms():
            return net.getBTerms()[0].getName()
        driver = net.getFirstOutput()
        if driver is None:
            return ""
        inst = driver.getInst()
        iterm = inst.findITerm("CLK") or inst.findITerm("A")
        if iterm is None:
            return ""
    return ""


chained = set()
chain_domains = []
for port in settings["scan_ports"]:
    start = block.findBTerm(f"scan_in[{port}]")
    end = block.findBTerm(f"scan_out[{port}]")
    flops = []
    net = start.getNet() if start else None
    while True:
        nexts = [iterm.getInst() for iterm in loads(net) if iterm.getMTerm().getName() == "SCD"]
        if len(nexts) != 1 or nexts[0].getName() in chained:
            break
        flop = nexts[0]
        flops.append(flop)
        chained.add(flop.getName())
        outputs = [flop.findITerm(pin) for pin in ("Q", "Q_N") if flop.findITerm(pin) and flop.findITerm(pin).getNet()]
        following = [output.getNet() for output in outputs if any(iterm.getMTerm().getName() == "SCD" for iterm in loads(output.getNet()))]
        net = following[0] if following else (outputs[0].getNet() if outputs else None)
    ends = [flops[-1].findITerm(pin).getNet() for pin in ("Q", "Q_N") if flops and flops[-1].findITerm(pin)]
    reaches_out = end is not None and any(end.getNet() in buffered(net) for net in ends if net)
    domains = {clock_root(flop.findITerm("CLK")) for flop in flops}
    last = flops[-1].getName() if flops else ""
    on_synchronizer = re.search(r"\.stage1\b", last) is not None
    ok = (bool(flops) and len(domains) == 1 and "" not in domains and domains <= set(settings["scan_domains"]) and reaches_out
          and not on_synchronizer)
    chain_domains.append(next(iter(domains)) if len(domains) == 1 else "mixed")
    report(f"scan chain {port}", ok, f"{len(flops)} flip-flops in {sorted(domains)}, ends on {last}, "
                                     f"{'reaches' if reaches_out else 'misses'} scan_out[{port}]")
scan_flops = [inst.getName() for inst in cells if inst.getMaster().getName().startswith("sg13g2_sdf")]
loose = [name for name in scan_flops if name not in chained]
report("scan coverage", not loose, f"{len(chained)} of {len(scan_flops)} scan flip-flops on {len(settings['scan_ports'])} chains {loose[:3]}")

if failures:
    print(f"check: {design} FAILED: {', '.join(failures)}")
    sys.exit(1)
print(f"check: {design} passed")
