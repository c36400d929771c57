Pelister-SR release 1.3
=======================

Release 1.3 lowers the router's power on the workload run by 11.0%, from
40.98 mW in release 1.2 to 36.458 mW, against a goal of 36.88 mW (10% less),
with every target of the specification held. Both levels end in SIGNOFF
PASS, ``signoff run --release`` passes on both with the locked limits
present, and the project's own checks pass on the same data.

The release run ``release_1_3`` is a clean clone of commit 2fc5cd5 beside a
copy of the locked files, built with an empty build folder by one run of
``make -j2 signoff CORES=6`` (157 minutes, own checks included). The release run's databases equal
those of runs ``release_1_3_a`` (the partition, built from commit 61cf610)
and ``top_power_2`` (the top, flow of commit 9367a08) stage by stage by
SHA-256, from the synthesized netlists through the floorplan, scan, grid,
placed, clock-tree, routed, ECO, trim and final databases and the
partition's LEF and five Liberty views (``scripts/compare_builds.py``). The
two streams differ only in the dates that the stream writer stamps into
their BGNLIB and BGNSTR records. All 218 sign-off figures of both levels
equal those of the earlier runs but the RTL simulation's run time, and
``runs/signoff.csv`` was left unchanged by the run's ``--record``.

What changed
------------

- The partition's tree stage takes each ``sg13g2_buf_16`` tree buffer that
  drives less than 80 fF down to ``sg13g2_buf_8`` before the leaf balance
  (``clock_downsize_load`` and ``clock_downsize_cell`` in the partition's
  settings). Trunk, tap, leg and root buffers keep their size. The top keeps
  the tree builder's sizes: with the same change its routed ECO kept 61 hold
  misses (run record ``power_1_3``).
- The partition's routed ECO delays a leaf whose registers launch a path with
  little setup slack only as far as that slack allows, keeping 0.15 ns
  (``eco_leaf_setup_slack``).
- The routed ECO of both levels upsizes the driver of any data pin over 0.95
  ns of slew on the extracted wires (``eco_data_pin_slew``).
- The routed ECO and the trim stage read the constraints again after each
  round's parasitics, so that the port budgets' reference registers are
  chosen on the wires as sign-off chooses them. This removes the ECO's 0.07
  ns optimistic reading of the chip-link input path in release 1.2.
- The top's sign-off configuration has a goal of ``power_mw`` at most 36.88.
- New scripts: ``scripts/clock_power_estimate.tcl`` (clock network power of
  any stage on sign-off's workload activity) and ``make sram-use`` (the share
  of SRAM reads whose data is used on the workload bench, 94.4 to 100%).

No RTL, constraint, pin or floorplan file changed since release 1.2. The
hand-off's LEF pins and supply straps are the same as in release 1.2.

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
   * - Power of the bench test ``workload`` at ``typ_1p20V_25C`` (mW)
     - 4.552 (5.682 in release 1.2)
     - 36.458 (40.980 in release 1.2)
   * - Clock network power (mW)
     - 2.588 (3.712)
     - 11.607 (11.603)
   * - Setup at ``slow_1p08V_125C_eol`` (ns)
     - +0.139
     - +0.126
   * - Hold, worst corner and mode (ns)
     - +0.102
     - +0.085
   * - Port register skew (ns, at most 0.5)
     - 0.103
     - 0.145
   * - Clock pin slew at typical (ps, at most 150)
     - 117.7
     - 81.4
   * - Static IR drop (%, at most 1.5 each)
     - 0.083
     - 0.266
   * - Logic cells (synthesis, buffers and ties left out)
     - 7,674
     - 13,541
   * - Die (um)
     - 923.04 x 1,026.42
     - 2,440.32 x 2,113.02

The top's power counts each partition with its own run's figure, so the
whole saving of 4.52 mW is the four partitions' 1.13 mW each; the top's own
logic and tree draw what they drew in release 1.2.

The project's own checks on the release data (``make own-checks``, run by
``make signoff``), all passing:

- clock tree across both levels: skew 0.503 ns against 0.7 ns (registers
  alone 0.329 ns), insertion 2.571 ns, transition 0.279 ns, SRAM read capture
  +0.171 ns at trace bank 1 of each partition;
- flat timing at every corner in both modes: +0.139 ns setup, +0.083 ns hold;
- grid current: worst segment at 44.9% of its DC limit, on the top's ``VSS``
  Metal1 rail at (1,470.1, 2,105.5) um (30.4% in release 1.2);
- scan shift through all 24 chains, the four-state reset simulation on the RTL
  and the final netlists, the trunk report of both levels, the floorplan and
  scan targets and the grade check.

Hand-off
--------

``make handoff`` at the release commit, with a clean tree, builds every view
of both levels from the release clone's build folder (``HANDOFF_BUILD``), and
``make handoff-bad`` and ``make handoff-check`` check it; run record
``release_1_3`` gives the result. The views are those of release 1.2: LEF,
GDS, final netlists, Liberty models of modes ``func`` and ``shift`` at every
corner, SPEF, the effective SDC files and the trunk reports, with a
manifest. The integration notes give the port budgets, the clock insertion of
each sink class, the partition's latency as the top sees it, the supply
straps and pin positions generated from the hand-off LEF, the IR drop of each
level and the power, all from the release run.

Open items
----------

None. The pending list has no row of the project's.

Known weaknesses
----------------

Listed in the README under What is closed and what is open. New in this
release: the top's worst data pin slew is 0.998 ns against 1.0 ns (0.867 ns
in release 1.2), at an SRAM crossing buffer on a reset net of the chip-link
port; the grid-current check's worst segment is at 44.9% of its limit, on a
rail segment whose current does not come from the cells beside it, and its
cause is not settled. At a release, sign-off counts each level's own bench
alone: the partition catches 26 of 30 mutants (86.7%, against 85%) and the
top 27 of 30 (90%).
