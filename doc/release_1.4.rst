Pelister-SR release 1.4
=======================

Release 1.4 builds the top's clock tree to the latency of the partitions'
registers, so that the routed ECO's balance becomes a trim, and removes the
top's thin slew margin and the reset net behind it. The bench has new tests
for the mutants that release 1.3 left alive. Both levels end in SIGNOFF
PASS, ``signoff run --release`` passes on both with the locked limits
present, and the project's own checks pass on the same data. The router
draws 36.087 mW on the workload run, against the goal of 36.88 mW (36.458 mW
in release 1.3).

The release run ``release_1_4`` is a clean clone of commit 4cc7c95 beside a
copy of the locked files, built with an empty build folder by one run of
``make -j2 signoff CORES=6`` (142 minutes, own checks included). The
partition's databases equal those of ``release_1_3`` and the top's those of
run ``top_tree_3``, stage by stage by SHA-256 (``scripts/compare_builds.py``),
wherever both hold a database.

What changed
------------

- The top's tree stage times its clock nets with Metal4's wire model, which
  read the routed tree of release 1.3 within 0.014 ns against the partitions'
  clock pins, where the platform's model was 0.090 ns off. It adds the taps'
  delay and draws the TopMetal1 trunk and legs before its balance.
- The balance aims the top's registers at the partitions' late end (each
  partition's clock pin arrival plus the 1.738 ns that 98% of its registers
  reach after the pin), within 0.15 ns. It delays whole branches first, with
  chains of ``sg13g2_buf_4`` in front of each branch driver's clock input,
  and then the leaves that remain, each with the buffers for its whole gap
  in one round. No branch that carries an SRAM clock is delayed.
- The fabric clock is balanced after the router clock, aimed 0.1 ns after it
  on the tree stage's estimate.
- Every design repair of the top, from placement to the routed ECO, keeps a
  slew margin of 35% (20% in the partition, unchanged).
- The top's grid has a ``VSS`` strap in the east channel, which feeds the
  north and south rows' ``VSS`` rails at their east ends.
- The bench has new checks for partition mutants 9 and 27 and top mutant 23,
  and the specification and interface state the behaviour they need. The
  design review table argues the four mutants that no port of the top can
  show.
- ``check-floorplan`` measures the channels between the top's partitions;
  ``make slew-report`` lists each level's ten worst data pins; and
  ``scripts/grid_current.py --trace`` follows a net's worst segment to its
  rail's vias and cells.

No RTL, constraint, pin or floorplan file changed, and the partition's
databases and views are those of release 1.3.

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
     - 4.552 (unchanged)
     - 36.087 (36.458 in release 1.3)
   * - Clock network power (mW)
     - 2.588
     - 11.180 (11.607)
   * - Clock delay buffers added by the routed ECO
     - 0
     - 1 (305)
   * - Setup at ``slow_1p08V_125C_eol`` (ns)
     - +0.139
     - +0.104 (+0.126)
   * - Hold, worst corner and mode (ns)
     - +0.102
     - +0.096 (+0.085)
   * - Worst data pin slew (ns, at most 1.0)
     - 0.869
     - 0.768 (0.998)
   * - Port register skew (ns, at most 0.5)
     - 0.103
     - 0.101 (0.145)
   * - Clock pin slew at typical (ps, at most 150)
     - 117.7
     - 113.8 (81.4)
   * - Static IR drop (%, at most 1.5 each)
     - 0.083
     - 0.238 (0.266)
   * - Mutants at the release bar, own bench alone
     - 28 of 30 (26)
     - 28 of 30 (27)

The project's own checks on the release data (``make own-checks``, run by
``make signoff``), all passing:

- clock tree across both levels: skew 0.488 ns against 0.7 ns (registers
  alone 0.316 ns), insertion 2.559 ns, transition 0.269 ns, SRAM read capture
  +0.171 ns at trace bank 1 of each partition;
- flat timing at every corner in both modes: +0.139 ns setup, +0.096 ns hold;
- grid current: worst segment at 40.4% of its DC limit, on the top's ``VSS``
  Metal1 rail at (1,470.1, 2,105.5) um (44.9% in release 1.3);
- scan shift through all 24 chains, the four-state reset simulation on the RTL
  and the final netlists, the trunk report of both levels, the floorplan and
  scan targets with the top's channels at 20.16 um, and the grade check.

Hand-off
--------

``make handoff`` at the release commit, with a clean tree, builds every view
of both levels from the release clone's build folder (``HANDOFF_BUILD``), and
``make handoff-bad`` and ``make handoff-check`` check it; run record
``release_1_4`` gives the result. The views are those of release 1.3, and the
partition's are the same files.

Open items
----------

None. The pending list has no row of the project's.

Known weaknesses
----------------

Listed in the README under What is closed and what is open. Both levels
still rely on their routed ECO's driver sizing for a few nets that are over
1 ns on the routed wires (four pins at the top, 66 in the partition). The
four mutants whose equivalence the design review table argues are not proved
by a tool. The grid-current figure of 40.4% comes from the load over the
north-east partition returning along its rail to the spine. The top's clock
pin slew at typical rose to 113.8 ps.
