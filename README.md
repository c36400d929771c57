# Pelister-SR

Pelister-SR is the spike router of an automotive neuromorphic sensor processor.
It moves 32-bit spike events between four neuron clusters and a chip link,
keeps a presynaptic eligibility trace for each axon group, and writes traces
back to the clusters when a post-synaptic neuron fires. It is built on IHP
SG13G2 for a 15-year, 125 C mission profile, and its target is 117.6 MHz
(8.5 ns) at the slow corner at end of life. The partition `psr_part` is hardened once and
placed four times in the top `psr_top`, with 18 SRAMs in all.

<img src="runs/psr_part.png" width="240" alt="Routed psr_part">

**Status: release 1.4. Both levels give SIGNOFF PASS, `signoff run --release`
passes on both with the locked limits present, and the project's own checks
pass on the same data. The router draws 36.087 mW on the workload run,
against the goal of 36.88 mW (36.458 mW in release 1.3).** The figures below
come from run `release_1_4`: a clean clone of commit 4cc7c95, beside the
locked copy, built with an empty build folder by `make -j2 signoff CORES=6`
in 142 minutes. Its partition equals that of `release_1_3` and its top that
of run `top_tree_3` in every database that both hold, by SHA-256
(`scripts/compare_builds.py`), so figures that name those runs are figures
of the release. The hand-off (`make handoff`) was built from that data at the
release commit that run record `release_1_4` names. Pelister-SR release 1.4
in `doc/` gives the release notes; release 1.3 (commit 96c94e7) is the
previous release.

The top's tree stage now builds the tree to the latency that the
partitions' registers see: it times its clock nets with Metal4's wire model,
draws the TopMetal1 trunk before its balance and aims the top's registers at
each partition's clock pin arrival plus the partition's own late end,
delaying whole branches before single leaves. The routed ECO then adds one
delay buffer, where release 1.3's added 305, and the top's clock network
draws 11.18 mW against 11.61 mW. Every design repair of the top keeps a 35%
slew margin, which took the worst data pin from 0.998 to 0.768 ns. The east
channel's `VSS` strap feeds the north rail's east end. The bench has new
tests for three of the mutants that release 1.3 left alive. Run records
`top_tree_1`, `top_tree_2`, `top_tree_3`, `part_slew_1` and `release_1_4`
give the trials, causes and figures.

<img src="runs/psr_top.png" width="240" alt="Routed psr_top">

## Targets

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at `slow_1p08V_125C_eol`, partition / top | slack >= 0 at 8.5 ns | +0.139 / +0.104 ns | sign-off of `release_1_4` |
| Hold, every corner and mode, partition / top | slack >= 0 | +0.102 / +0.096 ns | sign-off of `release_1_4` |
| Flat timing across the levels, every corner and mode | slack >= 0 | +0.139 ns setup, +0.096 ns hold at the worst corners, in both modes | `flat-timing` on `release_1_4` |
| Forward events accepted per 1,000 cycles | >= 1000 | 1000 | bench `workload` |
| Trace updates per 1,000 cycles | >= 2000 | 2000 | bench `workload` |
| Forward latency | <= 10 cycles | 8 | bench `latency` |
| Reverse spike to first write-back | <= 13 cycles | 12 | bench `latency` |
| Power of the bench test `workload` at `typ_1p20V_25C`, router | goal <= 36.88 mW (release 1.2 less 10%) | 36.087 mW (partition 4.552 mW, counted four times) | sign-off of `release_1_4` |
| Clock insertion, any sink, across both levels | <= 5.1 ns | 2.559 ns | `clock-tree` on `release_1_4` |
| Clock transition, any clock pin, across both levels | <= 0.5 ns | 0.269 ns | `clock-tree` on `release_1_4` |
| Clock skew across both levels, registers and SRAM clock pins | <= 0.7 ns | 0.488 ns (registers alone 0.316 ns) | `clock-tree` on `release_1_4` |
| SRAM clock ahead of its read registers | lead >= 0 | 0.171 ns at the worst SRAM (trace bank 1 of each partition) | `clock-tree` on `release_1_4` |
| Port register skew, partition / top | <= 0.5 ns | 0.103 / 0.101 ns | sign-off of `release_1_4` |
| Clock pin slew at typical, partition / top | <= 150 ps | 117.7 / 113.8 ps | sign-off of `release_1_4` |
| Max transition, data, and SRAM pin limits | <= 1.0 ns; SRAM pins at their own limits | met on both levels; worst data pin 0.869 ns (partition) / 0.768 ns (top) | sign-off of `release_1_4` |
| Static IR drop, partition / top | <= 1.5% each | 0.083% / 0.238% | sign-off of `release_1_4` |
| Grid current density | within the kit's DC limits | worst segment at 40.4% of its limit (top VSS Metal1, 0.404 mA/um at (1470.1, 2105.5) um) | `grid-current` on `release_1_4` |
| Partition utilization at floorplan | 54% | 54.2% | `check-floorplan` on `release_1_4` |
| Cells, partition / top (synthesis, buffers and ties left out) | planned 16,000 / 12,500, ceiling 32,000 / 25,000 | 7,674 / 13,541 | sign-off of `release_1_4` |
| Die area, partition / top | goals <= 960,000 / 5,220,000 um2 | 947,430 / 5,156,445 um2 | sign-off `goals` |
| Top channels | <= 30 um | 20.16 um between the partition rows | `check-floorplan` on `release_1_4` |
| Clock trunks, partition / top | double width on Metal5 / TopMetal1 | met on both, legs included | `trunk-report` on `release_1_4` |
| DRC, LVS, antennas, router markers | clean | clean on both levels | sign-off of `release_1_4` |
| Scan shift through every chain | pattern out after the chain length | 4 partition chains of 376, 376, 376 and 375; 20 top chains (16 through the partitions, and 1643, 1643, 1642 and 100) pass | `scan-shift` |
| Four-state reset, RTL and final netlists | no control output unknown | pass / pass | `reset-sim`, `reset-sim-netlist` |
| Coverage, lines and branches | >= 90% | 100% / 99.5% (partition; 99.1% on its own bench), 100% / 99.3% (top) | sign-off `coverage` of `release_1_4` |
| Mutants caught, partition / top | >= 85%, control >= 70% | 30 of 30 / 28 of 30, control 20 of 20 on both; at the release bar, own bench alone, 28 of 30 on both | sign-off `mutants` of `release_1_4` |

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

Open: no target is open. The pending list (`tb/pending`, which the locked
copy holds) has no row of the project's. Thin margins: the top's setup slack
is 104 ps and its worst hold 96 ps; the partition's setup slack is 139 ps.

Known weaknesses, listed plainly:
- In release 1.2 the routed ECO read the top's worst chip-link input path
  about 0.07 ns more optimistic than sign-off. The cause was the port
  budgets' reference register, which the ECO chose once, before it read any
  wires, not the two corners in one session (run record `power_1_3`). Since
  commit 61cf610 the ECO and the trim stage read the constraints again on
  each round's wires. The trim stage (`flow/trim.tcl`) stays as a guard on
  the setup margin, and its own hold check is still made in a two-corner
  session.
- No data pin of either level is over 0.95 ns at sign-off (top 0.768 ns,
  partition 0.869 ns), but both levels still rely on their routed ECO for a
  few nets. The top's routed database has four pins over 1 ns (1.053 ns): a
  BIST register whose output feeds a scan input and an SRAM pin driver
  across the chip-link strip, and partition inputs driven by `sg13g2_buf_1`
  with the route stage's antenna diodes beside the pins. Its ECO's pin rule
  took four drivers a size up (run `top_tree_3`). The partition's routed
  database has 66 pins over 1 ns, mostly nets split beside the trace banks
  in the route stage, and its ECO took 19 drivers up; a placement margin
  alone did not change that (run `part_slew_1`).
- The partition's ECO holds back a leaf whose registers launch a path with
  less setup slack than its delay and 0.15 ns (since commit 34b3ee7). Four
  leaves stay more than 0.2 ns before the partition's late end. They count
  in the port register skew (0.103 ns) and in the skew across the levels
  (0.488 ns), both within their limits.
- The top's clock pin slew at typical rose from 81.4 to 113.8 ps with the
  new tree (limit 150 ps); where on the tree it lies was not traced. The
  tree stage's balance rests on Metal4's wire model, fitted to the routed
  tree of release 1.3, and on the partition's late end of 1.738 ns; a
  rebuilt partition needs the top rebuilt after it.
- The grid-current check's worst segment is 40.4% of its limit, on the top's
  north `VSS` rail: the load of the row over the north-east partition
  returns along the rail to the spine, since the channel above that
  partition has no supply strap. The east channel's `VSS` strap, new in this
  release, feeds the rail's far end only. The check reads the current on a
  0.26 um pin finger, where the rail's own width gives 24%. The integration
  notes give the cause.
- Mutants of the release 1.3 draws: the bench now catches partition
  mutants 9 and 27 and top mutant 23. Four stay alive at the release bar,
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
