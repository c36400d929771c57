# Pelister-SR

Pelister-SR is the spike router of an automotive neuromorphic sensor processor.
It moves 32-bit spike events between four neuron clusters and a chip link,
keeps a presynaptic eligibility trace for each axon group, and writes traces
back to the clusters when a post-synaptic neuron fires. It is built on IHP
SG13G2 for a 15-year, 125 C mission profile, and its target is 117.6 MHz
(8.5 ns) at the slow corner at end of life. The partition `psr_part` is hardened once and
placed four times in the top `psr_top`, with 18 SRAMs in all.

<img src="runs/psr_part.png" width="240" alt="Routed psr_part">

**Status: release 1.4 with two repairs, rebuilt in run `repair_1`. Both
levels give SIGNOFF PASS, `signoff run --release` passes on both with the
locked limits present, and the project's own checks pass on the same data.
The router draws 36.026 mW on the workload run, against the goal of
36.88 mW.** The figures below come from run `repair_1`: both levels rebuilt
from an empty build folder in the working checkout, the partition at commit
d68ce92 and the top's sign-off at commit 444d225, which differ only in the
two benches and the documents (run record `repair_1`). The hand-off (`make handoff`) was
built from that data at commit 084cfa9. Pelister-SR release 1.4 in
`doc/` gives the release notes of the release that this run repairs; its
figures are those of run `release_1_4`.

The two repairs change the RTL and the partition's flow. The AHB slave now
notes every data phase that the bus gives it, also in reset, and answers a
data phase still open when it leaves reset with ERROR, so no access ends OKAY
without effect around a fabric reset; `ahb_hready` must come from a bus
interconnect (Pelister-SR interface, AHB-Lite). The partition's grid has
Metal5 straps over its logic, 1.6 um wide with a VDD and a VSS strap every
75.6 um, joined to its TopMetal1 straps. Both are new runs of the flow, not
ECOs, so no ECO script, patch or metal change was written for them.

<img src="runs/psr_top.png" width="240" alt="Routed psr_top">

## Targets

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at `slow_1p08V_125C_eol`, partition / top | slack >= 0 at 8.5 ns | +0.174 / +0.168 ns | sign-off of `repair_1` |
| Hold, every corner and mode, partition / top | slack >= 0 | +0.099 / +0.095 ns | sign-off of `repair_1` |
| Flat timing across the levels, every corner and mode | slack >= 0 | +0.174 ns setup, +0.095 ns hold at the worst corners, in both modes | `flat-timing` on `repair_1` |
| Forward events accepted per 1,000 cycles | >= 1000 | 1000 | bench `workload` |
| Trace updates per 1,000 cycles | >= 2000 | 2000 | bench `workload` |
| Forward latency | <= 10 cycles | 8 | bench `latency` |
| Reverse spike to first write-back | <= 13 cycles | 12 | bench `latency` |
| Power of the bench test `workload` at `typ_1p20V_25C`, router | goal <= 36.88 mW (release 1.2 less 10%) | 36.026 mW (partition 4.560 mW, counted four times) | sign-off of `repair_1` |
| Clock insertion, any sink, across both levels | <= 5.1 ns | 2.561 ns | `clock-tree` on `repair_1` |
| Clock transition, any clock pin, across both levels | <= 0.5 ns | 0.258 ns | `clock-tree` on `repair_1` |
| Clock skew across both levels, registers and SRAM clock pins | <= 0.7 ns | 0.513 ns | `clock-tree` on `repair_1` |
| SRAM clock ahead of its read registers | lead >= 0 | 0.164 ns at the worst SRAM (the outbound map) | `clock-tree` on `repair_1` |
| Port register skew, partition / top | <= 0.5 ns | 0.122 / 0.086 ns | sign-off of `repair_1` |
| Clock pin slew at typical, partition / top | <= 150 ps | 122.3 / 80.8 ps | sign-off of `repair_1` |
| Max transition, data, and SRAM pin limits | <= 1.0 ns; SRAM pins at their own limits | met on both levels; worst data pin 0.911 ns (partition) / 0.908 ns (top) | sign-off of `repair_1` |
| Static IR drop, partition / top | <= 1.5% each | 0.087% / 0.159% | sign-off of `repair_1` |
| Grid current density | within the kit's DC limits | worst segment at 25.8% of its limit (top VSS Metal1, 0.258 mA/um at (1147.4, 2074.9) um) | `grid-current` on `repair_1` |
| Partition utilization at floorplan | 54% | 54.2% | `check-floorplan` on `repair_1` |
| Cells, partition / top (synthesis, buffers and ties left out) | planned 16,000 / 12,500, ceiling 32,000 / 25,000 | 7,674 / 13,560 | sign-off of `repair_1` |
| Die area, partition / top | goals <= 960,000 / 5,220,000 um2 | 947,430 / 5,156,445 um2 | sign-off `goals` |
| Top channels | <= 30 um | 20.16 um between the partition rows | `check-floorplan` on `repair_1` |
| Clock trunks, partition / top | double width on Metal5 / TopMetal1 | met on both, legs included | `trunk-report` on `repair_1` |
| Partition power grid | Metal1 rails, Metal5 and TopMetal1 straps | 22 Metal5 straps of 1.6 um across the logic, Metal5 straps of 3.0 um over the SRAMs, TopMetal1 straps of 2.2 um | `flow/pdn_part.tcl` in `repair_1`; sign-off `grid` and `ir` |
| DRC, LVS, antennas, router markers | clean | clean on both levels | sign-off of `repair_1` |
| Scan shift through every chain | pattern out after the chain length | 4 partition chains of 376, 376, 376 and 375; 20 top chains (16 through the partitions, and 1643, 1643, 1642 and 101) pass | `scan-shift` on `repair_1` |
| Four-state reset, RTL and final netlists | no control output unknown | pass / pass | `reset-sim`, `reset-sim-netlist` on `repair_1` |
| Coverage, lines and branches | >= 90% | 100% / 99.5% (partition), 100% / 99.5% (top) | sign-off `coverage` of `repair_1` |
| Mutants caught, partition / top | >= 85%, control >= 70% | 30 of 30 / 28 of 30, control 20 of 20 on both; at the release bar, own bench alone, 28 of 30 on both | sign-off `mutants` of `repair_1` |

## What is closed and what is open

Closed: the specification, interface and review table; the two Murphi
models; the reference model and its generated cases; the RTL of both levels;
the bench runs with their throughput and latency goals, coverage and
mutants; the four-state reset simulation on the RTL and the final netlists;
scan shift through every chain; sign-off of both levels (SIGNOFF PASS), with
setup and hold at every corner and mode, electrical limits, port register
skew, clock pin slew, DRC, LVS, antennas, grid, IR drop, power and the
outline goals; flat timing across the levels; clock insertion, transition
and skew across both levels over every sink; the top's clock legs drawn on
double-width TopMetal1 with the trunk report passing; the power goal of
36.88 mW for the router on the workload run.

Open: no target is open. The sign-off command reads its pending list from
`tb/pending` or `signoff/pending`, and the tree has neither file, since no
row is needed. Thin margins: the worst hold is 95 ps on the top and 99 ps in
the partition; setup slack is 168 ps on the top and 174 ps in the partition.

Known weaknesses, listed plainly:
- In release 1.2 the routed ECO read the top's worst chip-link input path
  about 0.07 ns more optimistic than sign-off. The cause was the port
  budgets' reference register, which the ECO chose once, before it read any
  wires, not the two corners in one session (run record `power_1_3`). Since
  commit 61cf610 the ECO and the trim stage read the constraints again on
  each round's wires. The trim stage (`flow/trim.tcl`) stays as a guard on
  the setup margin, and its own hold check is still made in a two-corner
  session.
- No data pin of either level is over 1.0 ns at sign-off, but the worst
  are close: 0.911 ns in the partition and 0.908 ns on the top. Both levels
  still rely on their routed ECO for a few nets. On the routed databases of
  `repair_1` the ECO counted 3 slew misses on the top and 76 in the
  partition (51 in release 1.4), mostly nets split beside the trace banks in
  the route stage; a placement margin alone did not change that in release
  1.4 (run `part_slew_1`).
- The partition's Metal5 straps cost its routed database setup before the
  ECO: -0.997 ns on the flow's extraction against -0.778 ns in release 1.4.
  The ECO recovered it (+0.174 ns at sign-off), but it now adds 100 clock
  delay buffers to the partition and 15 to the top (one in release 1.4).
- The partition's Metal5 straps over the logic are drawn by the power grid
  script after pdngen, which refuses Metal5 straps in its core grid
  (PDN-0179), and are joined to TopMetal1 by an existing-shapes grid. They
  run parallel to the Metal1 rails and meet them at no via, so the
  partition's IR drop did not fall (0.087% against 0.083%).
- The AHB slave takes its record of the open data phase from
  `ahb_hready`. With `ahb_hready` tied to `ahb_hreadyout` alone it is low
  through the first fabric reset, and the first response after power-up is
  undefined; this follows from the RTL and was not simulated. A master
  released by the same fabric reset that starts at the first or second edge
  gets ERROR. The bench's master leaves reset through a two-stage
  synchronizer, so only the new sweep in run `reset` starts accesses
  there.
- The partition's ECO holds back a leaf whose registers launch a path with
  less setup slack than its delay and 0.15 ns (since commit 34b3ee7). Four
  leaves stay more than 0.2 ns before the partition's late end. They count
  in the port register skew (0.122 ns) and in the skew across the levels
  (0.513 ns), both within their limits.
- The top's clock pin slew at typical fell from 113.8 ps in release 1.4 to
  80.8 ps in `repair_1`, and the top's worst grid segment from 40.4% to
  25.8% of its limit (now beside the north branch delay buffers at
  (1147.4, 2074.9) um). Neither change was traced; the top's RTL and flow
  changed only in the AHB slave, so both follow the rebuilt partition's
  latency (late end 1.729 ns against 1.738 ns) through the tree stage's
  balance, which rests on Metal4's wire model fitted to the routed tree of
  release 1.3. A rebuilt partition needs the top rebuilt after it.
- Mutants: the survivors of `repair_1` are those of release 1.4, top 5 and
  29 in sign-off and, at the release bar, partition 0 and 22 as well. Four
  stay alive at the release bar,
  with their equivalence argued in the design review table but not proved
  by a tool: partition 0 (`cfg_ack` without reset) and 22 (bit 4 of the
  reverse flags inverted), which change the partition's own ports only where
  the top never drives them and which the partition bench catches; top 5
  (the BIST boundary register `port` of partition 1 without reset) and top
  29 (a register write no longer clears partition 0's marker error count,
  which is never non-zero in operation that the specification allows). The
  new checks rest on documented timing: the counter check on equal bridge
  crossing times, the empty-mask check on a crossbar queue depth of 6, and
  the table check on `bist_dout` showing the read registers outside BIST
  mode.
- The issue of a stray congestion report in the checkout's root was looked
  for: the release clone's root held none after the whole run (`git status
  --ignored` lists only `build/`).
- The effective SDC files of the hand-off give capacitance in fF without a
  `set_units` line (see the integration notes, Views).
- The bench's new reset cases lengthen the top's mutant runs: in a clean
  clone of commit 444d225, `make ci-function CORES=4` took 85 minutes beside
  two release runs, 70 of them in the top's bench, coverage and mutants
  (run record `repair_1`). The CI machine's own time was not measured.

## Using the repository

The project needs these tools on the path: the machine's `signoff` command
(the project's sign-off; only SIGNOFF PASS is signed off), OpenROAD,
OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`, Verilator,
Icarus Verilog (version 13 for the reset simulation of the final netlists), KLayout, Python 3 with pytest, the IHP SG13G2 kit in
`$PDK_ROOT`, and Rumur for the protocol models.

| Command | What it does |
|---|---|
| `make test` | The CI checks: reference model tests, four-state reset simulation, the bench, coverage and mutants through `signoff`, the partition through placement with its floorplan and scan targets, and the early sign-off of both levels |
| `make model` | Murphi models of the phase protocol and the trace pipeline (outside CI, about 5 minutes) |
| `make backend` | Both levels from RTL to GDS |
| `make signoff` | Both levels rebuilt to GDS, `signoff` on each, then the project's own checks |
| `make own-checks` | Scan shift through every chain, reset simulation on the RTL and on the final netlists, flat timing across the levels in both modes, clock insertion and skew, grid current density, trunk report, floorplan targets |
| `make handoff` | Every view of both levels from the final databases and sign-off runs, Liberty models of modes `func` and `shift` included, with a manifest; `make handoff-check` checks a hand-off folder and `make handoff-bad` shows that check failing on broken views |
| `make port-budget` | Worst arrival, required time and slack of each interface of both levels on their sign-off data (`scripts/budget_table.py` puts them into the integration notes) |
| `make lef-tables HANDOFF_OUT=DIR RUN=NAME` | Pin and supply strap tables of the integration notes from a hand-off's LEF |
| `make slew-report` | The ten worst data pin slews of each level on its sign-off parasitics at `slow_1p08V_125C_eol` |
| `make power-breakdown` | Each level's sign-off power by group, with the workload's clock gate and SRAM activity; `make power-breakdown-bad` shows its sum check failing |
| `make sram-use` | SRAM reads on the bench test `workload` against the reads whose data is used, with a monitor bound into the RTL |
| `openroad -exit scripts/clock_power_estimate.tcl` | Clock network power of one stage's database on a sign-off run's workload activity, with placement parasitics (`PSR_LEVEL`, `PSR_CORNER=typ_1p20V_25C`, `ESTIMATE_ODB`, `ESTIMATE_ACTIVITY`) |
| `python3 scripts/compare_builds.py A B` | Two build folders compared stage by stage by SHA-256, streams also without their header dates |

`build/` holds every generated file. It may be a link to a cache folder, and
`make signoff` rebuilds it from committed files alone.

## Documents

The documents are in reStructuredText. Pelister-SR specification gives the
design with its floorplan, clocking and derived sizes. Pelister-SR interface
gives the ports, word formats, registers and the outcome wherever requests
meet. Pelister-SR integration notes are for the chip team, and Pelister-SR
design review holds the review findings with the run that covers each. These
four are in `doc/`. Protocol models, beside the Murphi models, says what the
models check and found. Runs, in `runs/`, holds the table of flow runs and a
record of each run that decided something.
