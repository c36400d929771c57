#!/usr/bin/env python3
"""Pin and supply strap tables of the integration notes, generated from the hand-off LEF of both levels.

Usage: scripts/lef_tables.py HANDOFF_FOLDER RUN_NAME [DOCUMENT]

Reads HANDOFF_FOLDER/psr_top/psr_top.lef and HANDOFF_FOLDER/psr_part/psr_part.lef. Without DOCUMENT it prints
the tables. With DOCUMENT it replaces the text between the lines '.. generated pins begin' and
'.. generated pins end' (and the same for 'straps') and fails if a marker is missing.
"""

import collections
import re
import sys

LEVELS = ("psr_top", "psr_part")
EDGES = ("West", "East", "North", "South")


def fail(message):
    print(f"lef_tables: FAILED, {message}")
    sys.exit(1)


def read_lef(path):
    """Return the macro's size and its pins, each with direction, use and (layer, rect) shapes."""
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    if not size:
        fail(f"{path} has no SIZE")
    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        name, body = match.group(1), match.group(2)
        use = re.search(r"USE\s+(\w+)", body)
        direction = re.search(r"DIRECTION\s+(\w+)", body)
        shapes = []
        layer = None
        for line in body.splitlines():
            layer_match = re.match(r"\s*LAYER\s+(\S+)", line)
            if layer_match:
                layer = layer_match.group(1)
            rect = re.match(r"\s*RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", line)
            if rect:
                if layer is None:
                    fail(f"{path}: pin {name} has a RECT before any LAYER")
                shapes.append((layer, tuple(float(value) for value in rect.groups())))
        if not shapes:
            fail(f"{path}: pin {name} has no shapes")
        pins[name] = {
            "use": use.group(1) if use else "SIGNAL",
            "direction": direction.group(1) if direction else "?",
            "shapes": shapes,
        }
    if not pins:
        fail(f"{path} has no pins")
    ports = len(re.findall(r"^\s*PIN\s+\S+", text, re.M))
    if ports != len(pins):
        fail(f"{path}: {ports} PIN lines but {len(pins)} pins parsed")
    return float(size.group(1)), float(size.group(2)), pins


def edge_of(rect, width, height):
    x0, y0, x1, y1 = rect
    distances = {"West": x0, "East": width - x1, "South": y0, "North": height - y1}
    edge, distance = min(distances.items(), key=lambda item: item[1])
    if distance > 1.0:
        return None
    return edge


def group_name(names):
    """Name a set of ports by their shared first word, or list them where a word stands alone."""
    by_prefix = collections.defaultdict(set)
    for name in names:
        base = re.sub(r"\[\d+\]$", "", name)
        by_prefix[base.split("_")[0]].add(base)
    groups = []
    for prefix, bases in sorted(by_prefix.items()):
        if len(bases) == 1:
            base = next(iter(bases))
            groups.append(f"``{base}``")
        else:
            groups.append(f"``{prefix}_*``")
    return ", ".join(groups)


def pin_table(level, width, height, pins):
    rows = collections.defaultdict(list)
    layers = collections.defaultdict(set)
    for name, pin in pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        edges = {edge_of(rect, width, height) for layer, rect in pin["shapes"]}
        if len(edges) != 1 or None in edges:
            fail(f"{level}: pin {name} is not on one edge ({sorted(str(edge) for edge in edges)})")
        edge = edges.pop()
        rows[edge].append(name)
        layers[edge].update(layer for layer, rect in pin["shapes"])
    lines = [
        ".. list-table::",
        "   :header-rows: 1",
        "   :widths: 12 58 14 16",
        "",
        "   * - Edge",
        "     - Ports",
        "     - Layer",
        "     - Pins",
    ]
    for edge in EDGES:
        if not rows[edge]:
            continue
        lines += [
            f"   * - {edge}",
            f"     - {group_name(rows[edge])}",
            f"     - {', '.join(sorted(layers[edge]))}",
            f"     - {len(rows[edge])}",
        ]
    clocks = []
    for name in sorted(pins):
        if name.startswith("clk_"):
            layer, (x0, y0, x1, y1) = pins[name]["shapes"][0]
            clocks.append(f"``{name}`` at x = {(x0 + x1) / 2:,.2f} um, y = {(y0 + y1) / 2:,.2f} um on {layer}")
    return lines, clocks


def strap_rows(level, width, height, pins):
    rows = []
    for name in ("VDD", "VSS"):
        if name not in pins:
            fail(f"{level} has no supply pin {name}")
        straps = collections.defaultdict(set)
        for layer, (x0, y0, x1, y1) in pins[name]["shapes"]:
            if x1 - x0 >= 0.5 * width:
                straps[(layer, "horizontal")].add((round(y1 - y0, 3), round((y0 + y1) / 2, 3)))
            elif y1 - y0 >= 0.5 * height:
                straps[(layer, "vertical")].add((round(x1 - x0, 3), round((x0 + x1) / 2, 3)))
        if not straps:
            fail(f"{level}: {name} has no strap across half the block")
        for (layer, direction), found in sorted(straps.items()):
            widths = sorted({strap_width for strap_width, centre in found})
            centres = sorted(centre for strap_width, centre in found)
            steps = collections.Counter(round(b - a, 3) for a, b in zip(centres, centres[1:]))
            pitch = steps.most_common(1)[0][0] if steps else 0.0
            across = "y" if direction == "horizontal" else "x"
            rows.append((name, layer, direction, len(centres), widths, pitch, across, centres[0], len(steps)))
    return rows


def strap_table(levels):
    lines = [
        ".. list-table::",
        "   :header-rows: 1",
        "   :widths: 14 8 14 12 8 10 10 24",
        "",
        "   * - Level",
        "     - Net",
        "     - Layer",
        "     - Direction",
        "     - Straps",
        "     - Width (um)",
        "     - Pitch (um)",
        "     - First strap centre",
    ]
    for level, rows in levels:
        for name, layer, direction, count, widths, pitch, across, first, step_kinds in rows:
            pitch_text = f"{pitch:g}" + ("" if step_kinds <= 1 else " (most common)")
            lines += [
                f"   * - ``{level}``",
                f"     - ``{name}``",
                f"     - {layer}",
                f"     - {direction}",
                f"     - {count}",
                f"     - {', '.join(f'{value:g}' for value in widths)}",
                f"     - {pitch_text}",
                f"     - {across} = {first:,.2f} um",
            ]
    return lines


def replace(document, marker, lines):
    begin = f".. generated {marker} begin"
    end = f".. generated {marker} end"
    if document.count(begin) != 1 or document.count(end) != 1:
        fail(f"the document needs exactly one '{begin}' and one '{end}' line")
    head, rest = document.split(begin, 1)
    body, tail = rest.split(end, 1)
    return head + begin + "\n\n" + "\n".join(lines) + "\n\n" + end + tail


def main():
    if len(sys.argv) not in (3, 4):
        fail("usage: scripts/lef_tables.py HANDOFF_FOLDER RUN_NAME [DOCUMENT]")
    folder, run = sys.argv[1], sys.argv[2]
    pins_lines = []
    straps = []
    for level in LEVELS:
        width, height, pins = read_lef(f"{folder}/{level}/{level}.lef")
        table, clocks = pin_table(level, width, height, pins)
        signal = sum(1 for pin in pins.values() if pin["use"] not in ("POWER", "GROUND"))
        pins_lines += [
            f"``{level}``, {width:,.2f} x {height:,.2f} um, {signal} signal pins. Table generated by"
            f" ``scripts/lef_tables.py`` from the hand-off LEF of run ``{run}``.",
            "",
        ] + table + [""]
        if clocks:
            pins_lines += ["Clock pins: " + "; ".join(clocks) + ".", ""]
        straps.append((level, strap_rows(level, width, height, pins)))
    strap_lines = [
        f"Supply straps of the hand-off LEF of run ``{run}``, generated by ``scripts/lef_tables.py``. A strap counts"
        " where it runs across at least half the block.",
        "",
    ] + strap_table(straps)
    if len(sys.argv) == 3:
        print("\n".join(pins_lines + [""] + strap_lines))
        return
    path = sys.argv[3]
    document = open(path).read()
    document = replace(document, "pins", pins_lines[:-1] if pins_lines[-1] == "" else pins_lines)
    document = replace(document, "straps", strap_lines)
    open(path, "w").write(document)
    print(f"lef_tables: wrote the pin and strap tables of run {run} into {path}")


if __name__ == "__main__":
    main()
