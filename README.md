# Pelister-SR

Pelister-SR is the spike router of an automotive neuromorphic sensor processor.
It moves 32-bit spike events between four neuron clusters and a chip link,
keeps a presynaptic eligibility trace for each axon group, and writes traces
back to the clusters when a post-synaptic neuron fires. It is built on IHP
SG13G2 for a 15-year, 125 C mission profile, and its target is 117.6 MHz
(8.5 ns) at the slow corner at end of life. The partition `psr_part` is hardened once and
placed four times in the top `psr_top`, with 18 SRAMs in all.

<img src="runs/psr_part.png" width="240" alt="Routed psr_part">

**Status: not signed off.** Both levels reach GDS on their designed
floorplans. The partition's whole sign-off run is OPEN on setup, hold, SRAM
pin slew and the record. The top has been judged by the sign-off groups
timing and layout and the checks structure, crossings, DRC and LVS, each
run apart. Its LVS passes and its DRC has one Metal2 spacing marker on the
south edge. Its function checks have not run on its layout yet. Every open item is
listed in `signoff/pending`.
The figures below come from the runs named in the table, made on the RTL
of commit 1f5535b.

## Targets

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at `slow_1p08V_125C_eol`, partition | slack >= 0 at 8.5 ns | -0.236 ns (8 endpoints, decay stage) | sign-off of `part_final_3` |
| Hold at every corner, partition | slack >= 0 | -0.040 ns at `fast_1p32V_m40C_eol` | sign-off of `part_final_3` |
| Setup / hold in `func`, top (the partition by its timing model) | slack >= 0 | -0.012 ns / -0.011 ns; `shift` hold -1.57 ns on crossing fields | sign-off groups timing and layout of `top_final_1` |
| Placed slack at `slow_1p08V_125C_eol`, partition / top | >= -0.425 ns | -0.035 / +0.219 ns | `part_place_2`, `top_place_2` |
| Forward events accepted per 1,000 cycles | >= 1000 | 1000 | bench `workload` |
| Trace updates per 1,000 cycles | >= 2000 | 2000 | bench `workload` |
| Forward latency | <= 10 cycles | 8 | bench `latency` |
| Reverse spike to first write-back | <= 13 cycles | 12 | bench `latency` |
| Clock insertion, any sink | <= 5.1 ns | partition 1.51 ns mean; across both levels not measured on routed data | sign-off of `part_final_3` |
| Clock skew across both levels | <= 0.7 ns | not measured on routed data (1.28 ns estimated at placement); the top's own registers spread 2.07 ns | `clock-tree-estimate`, sign-off of `top_final_1` |
| Clock pin slew at typical, partition | <= 150 ps | 146 ps | sign-off of `part_final_3` |
| Max transition, data | <= 1.0 ns | met; 8 SRAM input pins exceed their own 0.595 ns limit (0.84 ns) | sign-off of `part_final_3` |
| Static IR drop, partition / top | <= 1.5% each | 0.076% / 0.170% | sign-off of `part_final_3`, `top_final_1` |
| Partition utilization at floorplan | 54% | 54.2% | `part_place_2` |
| Cells, partition / top (first synthesis) | planned 16,000 / 12,500, ceiling 32,000 / 25,000 | 7,171 / 13,860 (`XBAR_DEPTH` 6) | first synthesis |
| Top channels | <= 30 um | 20 um | `top_final_1` floorplan |
| Clock trunks, partition / top | double width on Metal5 / TopMetal1 | partition met; top legs and branch on Metal2 to Metal5 | `trunk_report` |
| DRC, LVS, antennas, partition | clean | clean | sign-off of `part_final_3` |
| DRC, LVS, antennas, top | clean | 1 DRC marker (M2.b); LVS and antennas clean | sign-off of `top_final_1` |
| Scan shift through every chain | pattern out after the chain length | 16 partition chains of 361 and top chains of 1643, 1643, 1642 and 100 pass | `scan-shift` |
| Coverage, lines and branches | >= 90% | pass | sign-off `coverage` |
| Mutants caught | >= 26 of 30, >= 14 of 20 control | 27 of 30, control above its bar | sign-off `mutants` |

## What is closed and what is open

Closed: the specification, interface and review table; the two Murphi models;
the reference model and its generated cases; the RTL of both levels with all
18 SRAMs; the twelve bench runs with their throughput and latency goals,
coverage and mutants; the four-state reset simulation; the early sign-off
of both levels; both levels placed on their floorplans; the partition's
DRC, LVS, antennas, grid, IR drop and power; scan shift through every chain.

Open: the partition's decay-stage setup path and a few hold and SRAM pin
limits; the top's clock legs, which must run on TopMetal1 over gaps in the
spine's supply straps; one Metal5 short at a partition clock pin; the top's
setup, hold and shift-mode hold at the bridge's crossing fields, its clock
skew and slew on split nets; the top's one DRC marker and its function checks
on its layout; flat timing, clock insertion and skew across the levels and
grid current density on the final data; the scripted ECO of the top; RTL
freeze. `signoff/pending` gives the figure and cause of each open sign-off
item.

## Using the repository

The project needs these tools on the path: the machine's `signoff` command
(the project's sign-off; only SIGNOFF PASS is signed off), OpenROAD,
OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`, Verilator,
Icarus Verilog, KLayout, Python 3 with pytest, the IHP SG13G2 kit in
`$PDK_ROOT`, and Rumur for the protocol models.

| Command | What it does |
|---|---|
| `make test` | The CI checks: reference model tests, four-state reset simulation, the bench, coverage and mutants through `signoff`, the partition through placement with its floorplan and scan targets, and the early sign-off of both levels |
| `make model` | Murphi models of the phase protocol and the trace pipeline (outside CI, about 5 minutes) |
| `make backend` | Both levels from RTL to GDS |
| `make signoff` | Both levels rebuilt to GDS, `signoff` on each, then the project's own checks |
| `make own-checks` | Scan shift through every chain, reset simulation, flat timing across the levels, clock insertion and skew, grid current density, trunk report, floorplan targets |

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
