#!/usr/bin/env python3
"""Power of one level by group, from its sign-off run, with the workload's clock gate and SRAM activity.

Usage: scripts/power_breakdown.py SIGNOFF_FOLDER

Reads SIGNOFF_FOLDER/power/instances.tsv (each instance's internal, switching and leakage power at the power
corner), SIGNOFF_FOLDER/power/clocks.log (sign-off's clock and sequential groups: an instance whose output
carries a clock is in the clock network), SIGNOFF_FOLDER/activity/activity.tcl (each pin's toggle density and
duty on the workload run) and SIGNOFF_FOLDER/report.json (the total). Prints the groups in mW, the share of
registers behind a clock gate, each gate's enabled share of its clock's edges and each SRAM port's enabled share
of cycles. Fails when a file is missing, a line cannot be read, or the groups do not add up to sign-off's total.
"""

import collections
import json
import re
import sys

# Clock network instances by the name that the flow gives them, first match wins
CLOCK_CLASSES = (
    ("trunk, taps and legs", r"^clock_(trunk|tap|leg)_"),
    ("delay buffers, routed ECO", r"^clock_eco_"),
    ("delay buffers, tree stage", r"^(delaybuf_|clock_leaf_delay_|clock_branch_delay_|clock_delay_|clock_fabric_delay_|sram_clock_delay_|clock_root_delay_)"),
    ("dummy loads of the tree builder", r"^clkload\d+$"),
    ("tree buffers", r""),
)
GATE_CELLS = ("sg13g2_slgcp_1", "sg13g2_lgcp_1")


def fail(message):
    print(f"power: FAILED, {message}")
    sys.exit(1)


def read_lines(path):
    try:
        return open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")


def plain(name):
    return name.replace("\\", "")


def main():
    if len(sys.argv) != 2:
        fail("usage: scripts/power_breakdown.py SIGNOFF_FOLDER")
    folder = sys.argv[1]
    report = json.load(open(f"{folder}/report.json"))
    level = report.get("top")
    entry = report["figures"]["power_mw"]
    total_mw = entry["value"] if isinstance(entry, dict) else entry

    clock, sequential = set(), set()
    for line in read_lines(f"{folder}/power/clocks.log"):
        match = re.match(r"^GROUP (clock|sequential) (.+)$", line)
        if match:
            (clock if match.group(1) == "clock" else sequential).add(plain(match.group(2)))
    if not clock or not sequential:
        fail(f"{folder}/power/clocks.log names no clock or no sequential instance")

    groups = collections.defaultdict(lambda: [0, 0.0])
    leakage = 0.0
    macros = []
    rows = read_lines(f"{folder}/power/instances.tsv")
    if rows[0].split("\t") != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        fail(f"{folder}/power/instances.tsv has an unknown header")
    instance_cells = {}
    for line in rows[1:]:
        fields = line.split("\t")
        if len(fields) != 6:
            fail(f"cannot read the line '{line}' of instances.tsv")
        name, cell = plain(fields[0]), fields[1]
        power = float(fields[5])
        leakage += float(fields[4])
        instance_cells[name] = cell
        if cell.startswith("RM_IHPSG13") or cell == "psr_part":
            macros.append((name, cell, power))
            group = "partitions, each at its own run's power" if cell == "psr_part" else "SRAMs"
        elif name in clock:
            if cell in GATE_CELLS:
                group = "clock: clock gates"
            else:
                short = name.split("/")[-1]
                group = next(f"clock: {label}" for label, pattern in CLOCK_CLASSES if re.search(pattern, short))
        elif name in sequential:
            group = "registers (clock pin and data together)"
        elif cell.startswith("sg13g2_dlygate"):
            group = "hold delay cells"
        else:
            group = "other combinational logic"
        groups[group][0] += 1
        groups[group][1] += power

    # Sign-off counts each hardened partition at its own run's power, which instances.tsv leaves out
    notes = " ".join(report["checks"].get("power", {}).get("notes", []))
    counted = re.search(r"each psr_part counts with the ([\d.]+) mW of its own run", notes)
    partitions = "partitions, each at its own run's power"
    if partitions in groups:
        if not counted:
            fail("the power check has partitions but no note of the power it counts for them")
        groups[partitions][1] = groups[partitions][0] * float(counted.group(1)) * 1e-3
        macros = [(name, cell, float(counted.group(1)) * 1e-3 if cell == "psr_part" else power)
                  for name, cell, power in macros]
    summed = sum(power for count, power in groups.values()) * 1e3
    if abs(summed - total_mw) > 0.01 * total_mw:
        fail(f"the groups add up to {summed:.3f} mW, sign-off gives {total_mw:.3f} mW")
    print(f"power: {level} {total_mw:.3f} mW at the power corner on the workload run (sign-off figure power_mw)")
    print(f"power: {'group':52s} {'cells':>7s} {'mW':>8s} {'share':>6s}")
    for group, (count, power) in sorted(groups.items(), key=lambda item: -item[1][1]):
        print(f"power: {group:52s} {count:7d} {power * 1e3:8.3f} {100 * power * 1e3 / total_mw:5.1f}%")
    print(f"power: {'leakage, inside the groups above':52s} {'':7s} {leakage * 1e3:8.3f} {100 * leakage * 1e3 / total_mw:5.1f}%")
    for name, cell, power in sorted(macros):
        print(f"power: macro {name} {cell} {power * 1e3:.3f} mW")

    # Activity of the workload run: toggles per second and the share of time high, per pin
    activity = {}
    for line in read_lines(f"{folder}/activity/activity.tcl"):
        if not line.startswith('set "::so::activity('):
            continue
        match = re.match(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$', line)
        if not match:
            fail(f"cannot read the activity line '{line}'")
        activity[plain(match.group(1))] = (float(match.group(2)), float(match.group(3)))
    if not activity:
        fail(f"{folder}/activity/activity.tcl sets no activity")
    clocks = {port: activity[port][0] for port in ("clk_router", "clk_fabric") if port in activity}
    if "clk_router" not in clocks:
        fail("the activity has no clk_router port")
    for port, density in clocks.items():
        print(f"power: clock {port} toggles {density:.4g} per s, {density / 2:.4g} cycles per s")

    def clock_of(density):
        return min(clocks, key=lambda port: abs(clocks[port] - density) / clocks[port])

    # Registers: free-running where the clock pin toggles with a root clock, else behind a gate
    gated = free = 0
    missing = []
    for name in sorted(sequential):
        cell = instance_cells.get(name, "")
        if cell.startswith("RM_IHPSG13") or cell == "psr_part" or cell in GATE_CELLS:
            continue
        pin = f"{name.replace('/', '.')}.CLK"
        if pin not in activity:
            missing.append(pin)
            continue
        density = activity[pin][0]
        port = clock_of(density)
        if abs(density - clocks[port]) <= 0.01 * clocks[port]:
            free += 1
        else:
            gated += 1
    if missing:
        fail(f"{len(missing)} register clock pins have no activity, first {missing[0]}")
    print(f"power: registers behind a clock gate {gated} of {gated + free} ({100 * gated / (gated + free):.1f}%)")

    # Clock gates: the share of the clock's edges that each passes
    shares = []
    for name, cell in sorted(instance_cells.items()):
        if cell not in GATE_CELLS:
            continue
        base = name.replace("/", ".")
        if f"{base}.GCLK" not in activity or f"{base}.CLK" not in activity:
            fail(f"the clock gate {name} has no activity")
        clk = activity[f"{base}.CLK"][0]
        shares.append((activity[f"{base}.GCLK"][0] / clk if clk else 0.0, name))
    if shares:
        values = sorted(share for share, name in shares)
        print(f"power: clock gates {len(values)}, enabled share of edges min {values[0]:.3f}, median"
              f" {values[len(values) // 2]:.3f}, max {values[-1]:.3f}")
        buckets = collections.Counter(min(int(share * 10), 9) for share in values)
        print("power: clock gates by enabled share " + ", ".join(
            f"{bucket / 10:.1f}-{(bucket + 1) / 10:.1f}: {buckets[bucket]}" for bucket in range(10) if buckets[bucket]))
        for share, name in sorted(shares, reverse=True)[:8]:
            print(f"power: clock gate {name} enabled {share:.3f}")

    # SRAMs: the share of cycles in which each port is enabled
    for name, cell, power in sorted(macros):
        if not cell.startswith("RM_IHPSG13"):
            continue
        base = name.replace("/", ".")
        for port in ("A", "B"):
            men = f"{base}.{port}_MEN"
            if men not in activity:
                continue
            clk = activity.get(f"{base}.{port}_CLK", (0.0, 0.0))[0]
            write = activity.get(f"{base}.{port}_WEN", (0.0, 0.0))[1]
            print(f"power: SRAM {name} port {port} enabled in {activity[men][1]:.4f} of the time, write enable high"
                  f" in {write:.4f}, clock {clk:.4g} toggles per s, {power * 1e3:.3f} mW for the macro")
    print("power: done")


if __name__ == "__main__":
    main()
