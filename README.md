# Pelister-SR

Pelister-SR is the spike router of an automotive neuromorphic sensor processor.
It moves 32-bit spike events between four neuron clusters and a chip link,
keeps a presynaptic eligibility trace for each axon group, and writes traces
back to the clusters when a post-synaptic neuron fires. It is built on IHP
SG13G2 for a 15-year, 125 C mission profile, and its target is 117.6 MHz
(8.5 ns) at the slow corner at end of life. The partition `psr_part` is hardened once and
placed four times in the top `psr_top`, with 18 SRAMs in all.

<img src="runs/psr_part.png" width="240" alt="Routed psr_part">

**Status: both levels give SIGNOFF PASS, and the project's own checks pass
on the same data, the clock skew across both levels included.** The partition
`psr_part` gave SIGNOFF PASS in run `part_final_11` (flow commits d146788
and ed1b31e; sign-off repeated on the same data at commit 30168ed, PASS), and the top `psr_top` gave SIGNOFF PASS in run `top_final_12`
(flow commits 91f328a, c4b0e0f and 93e1d93) on that partition's report. The
figures below come from those two runs and from the project's own checks on
their data (commit 93e1d93). Flat timing, scan shift, the reset
simulation on the RTL and the final netlists, grid current, the clock-tree
check (skew 0.519 ns against 0.7 ns), the trunk report, the floorplan
targets and the grade check pass. Release 1.1 (runs `part_final_9` and
`top_final_9`, commit 15dbb72) predates these runs and left the skew
across the levels open at 1.279 ns; see Pelister-SR release 1.1 in `doc/`.
No clean-clone rebuild of the new runs has been made.

<img src="runs/psr_top.png" width="240" alt="Routed psr_top">

## Targets

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at `slow_1p08V_125C_eol`, partition / top | slack >= 0 at 8.5 ns | +0.087 / +0.153 ns | sign-off of `part_final_11`, `top_final_12` |
| Hold, every corner and mode, partition / top | slack >= 0 | +0.100 / +0.092 ns | sign-off of `part_final_11`, `top_final_12` |
| Flat timing across the levels, every corner and mode | slack >= 0 | +0.087 ns setup, +0.083 ns hold at the worst corners, in both modes | `flat-timing` on the sign-off data of both runs |
| Forward events accepted per 1,000 cycles | >= 1000 | 1000 | bench `workload` |
| Trace updates per 1,000 cycles | >= 2000 | 2000 | bench `workload` |
| Forward latency | <= 10 cycles | 8 | bench `latency` |
| Reverse spike to first write-back | <= 13 cycles | 12 | bench `latency` |
| Clock insertion, any sink, across both levels | <= 5.1 ns | 2.628 ns | `clock-tree` on both runs |
| Clock transition, any clock pin, across both levels | <= 0.5 ns | 0.306 ns | `clock-tree` on both runs |
| Clock skew across both levels, registers and SRAM clock pins | <= 0.7 ns | 0.519 ns (registers alone 0.365 ns) | `clock-tree` on both runs |
| SRAM clock ahead of its read registers | lead >= 0 | 0.077 ns at the worst SRAM (the inbound map) | `clock-tree` on both runs |
| Port register skew, partition / top | <= 0.5 ns | 0.154 / 0.159 ns | sign-off of `part_final_11`, `top_final_12` |
| Clock pin slew at typical, partition / top | <= 150 ps | 124.7 / 76.8 ps | sign-off of `part_final_11`, `top_final_12` |
| Max transition, data, and SRAM pin limits | <= 1.0 ns; SRAM pins at their own limits | met on both levels; worst top pin 0.867 ns | sign-off of `part_final_11`, `top_final_12` |
| Static IR drop, partition / top | <= 1.5% each | 0.095% / 0.264% | sign-off of `part_final_11`, `top_final_12` |
| Grid current density | within the kit's DC limits | worst segment at 24.8% of its limit (top VSS Metal1, 0.248 mA/um) | `grid-current` |
| Partition utilization at floorplan | 54% | 54.2% | `check-floorplan` on `part_final_11` |
| Cells, partition / top (synthesis, buffers and ties left out) | planned 16,000 / 12,500, ceiling 32,000 / 25,000 | 7,674 / 13,541 | sign-off of `part_final_11`, `top_final_12` |
| Die area, partition / top | goals <= 960,000 / 5,220,000 um2 | 947,430 / 5,156,445 um2 | sign-off `goals` |
| Top channels | <= 30 um | 20.16 um between the partition rows, read from the placed database; no check measures it | `top_final_5` layout, same floorplan |
| Clock trunks, partition / top | double width on Metal5 / TopMetal1 | met on both, legs included | `trunk-report` on both runs |
| DRC, LVS, antennas, router markers | clean | clean on both levels | sign-off of `part_final_11`, `top_final_12` |
| Scan shift through every chain | pattern out after the chain length | 4 partition chains of 376, 376, 376 and 375; 20 top chains (16 through the partitions, and 1643, 1643, 1642 and 100) pass | `scan-shift` |
| Four-state reset, RTL and final netlists | no control output unknown | pass / pass | `reset-sim`, `reset-sim-netlist` |
| Coverage, lines and branches | >= 90% | 100% / 99.5% (partition), 100% / 99.3% (top) | sign-off `coverage` |
| Mutants caught, partition / top | >= 85%, control >= 70% | 29 of 30 / 27 of 30, control 20 of 20 on both | sign-off `mutants` |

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
double-width TopMetal1 with the trunk report passing.

Open: no target; there is no `signoff/pending` file any more. The skew across both levels closed on
the third attempt: the tree stage now counts every SRAM crossing before its
balance, and the routed ECO delays early leaves and SRAM clocks on the
extracted wires and aims the top's registers at the partitions' late end
(runs `part_final_11` and `top_final_12`). Thin margins: the partition's
setup slack is 87 ps and the top's worst hold 92 ps; the SRAM read capture
has 77 ps at the inbound map.

Known weaknesses: the routed ECO times both aged corners in one session and
read the top's worst chip-link input path 0.07 ns better than sign-off, which
the top's trim stage (`flow/trim.tcl`) now covers with a 0.1 ns margin; the
top tree stage's hold repair stops short on the bridge's crossing words
(RSZ-0064) and the route stage meets them; the two latest registers of each
partition sit behind a buffer that the ECO added for clock pin slew.

Not done yet: a clean-clone rebuild and `make handoff` of runs
`part_final_11` and `top_final_12`; a fresh measurement of the integration
notes' timing across the levels, port budgets, supplies, IR drop and power,
which still give runs `part_final_8` and `top_final_8`, and of the pin
positions and supply straps, which still name runs `part_final_5` and
`top_final_4`.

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
