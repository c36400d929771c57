Pelister-SR release 1.2
=======================

Release 1.2 hands over the closed design: both levels end in SIGNOFF PASS,
``signoff run --release`` passes on both with the locked limits present, and
the project's own checks pass on the same data, the clock skew across both
levels included.

The release run ``release_1_2`` is a clean clone of commit 2d11329 beside a
copy of the locked files, built with an empty build folder by one run of
``make -j2 signoff CORES=6`` (166 minutes, own checks included). No RTL,
constraint or flow-stage file changed between that commit and the release
commit; the later commits add the hand-off's shift models and view check,
report scripts and documents. The release run's databases equal those of runs
``part_final_11`` and ``top_final_12`` stage by stage by SHA-256, from the
synthesized netlists through the floorplan, scan, grid, placed, clock-tree,
routed, ECO, trim and final databases and the partition's LEF and five
Liberty views (``scripts/compare_builds.py``). The two streams differ only in
the dates that the stream writer stamps into their BGNLIB and BGNSTR records;
without those dates they are equal too. The sign-off figures of both levels
equal those of the earlier runs, and ``runs/signoff.csv`` was left unchanged
by the run's ``--record``.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``psr_part``
     - ``psr_top``
   * - Sign-off verdict
     - PASS, 29 checks passed
     - PASS, 30 checks passed
   * - ``signoff run --release``
     - PASS, 30 checks passed, lock and record included
     - PASS, 31 checks passed, lock and record included
   * - Setup at ``slow_1p08V_125C_eol`` (ns)
     - +0.087
     - +0.153
   * - Hold, worst corner and mode (ns)
     - +0.100
     - +0.092
   * - Port register skew (ns, at most 0.5)
     - 0.154
     - 0.160
   * - Clock pin slew at typical (ps, at most 150)
     - 124.7
     - 76.8
   * - Static IR drop (%, at most 1.5 each)
     - 0.095
     - 0.264
   * - Power of the bench test ``workload`` at ``typ_1p20V_25C`` (mW)
     - 5.68
     - 40.98
   * - Logic cells (synthesis, buffers and ties left out)
     - 7,674
     - 13,541
   * - Die (um)
     - 923.04 x 1,026.42
     - 2,440.32 x 2,113.02

The project's own checks on the release data (``make own-checks``, run by
``make signoff``), all passing:

- clock tree across both levels: skew 0.519 ns against 0.7 ns (registers alone
  0.365 ns), insertion 2.628 ns, transition 0.306 ns, SRAM read capture
  +0.077 ns at the inbound map;
- flat timing at every corner in both modes: +0.087 ns setup, +0.083 ns hold;
- grid current: worst segment at 30.4% of its DC limit, on the top's ``VSS``
  Metal1 rail at (1,553.6, 2,105.8) um. The README of the earlier runs gave
  24.8%; the release data and the data of ``top_final_12`` both give 30.4%,
  so the earlier figure was read from older data;
- scan shift through all 24 chains, the four-state reset simulation on the RTL
  and the final netlists, the trunk report of both levels, the floorplan and
  scan targets and the grade check.

Hand-off
--------

``make handoff`` built every view of both levels from the release data,
``make handoff-bad`` saw the view check fail on an empty, a missing and a
foreign view, and ``make handoff-check`` passed on the result. The manifest
names the release commit, f2ecdcc, and a clean tree; its sources are the
release clone's build folder. New in this release, each level
has Liberty models of mode ``shift`` beside those of mode ``func``
(``lib/LEVEL_shift_CORNER.lib``); the top's shift models read the
partition's. The integration notes give the port budgets with the worst
arrival and required time of each interface, the clock insertion of each sink
class, the partition's latency as the top sees it, the supply straps and pin
positions generated from the hand-off LEF, the IR drop of each level and the
power, all from the release run.

Open items
----------

None. The pending list has no row of the project's.

Known weaknesses
----------------

Listed in the README under What is closed and what is open: the routed ECO's
two-corner timing, read 0.07 ns optimistic and covered by the trim stage; the
tree stage's hold repair stopping with RSZ-0064 on the bridge's crossing
words; the six top leaves that the balance delays every round without
raising; the ECO buffer ahead of the latest partition registers; the four
surviving mutants and their causes; the fF capacitance unit of the effective
SDC files.
