Pelister-SR release 1.1
=======================

Release 1.1 is built from commit 15dbb72 by one run of ``make -j2 signoff
CORES=6`` from a clean clone with an empty build folder, followed by ``make
handoff``. Both levels end in SIGNOFF PASS. The design is not handed off as
closed: the project's clock-tree check fails on the clock skew across both
levels, which stands in ``signoff/pending``.

The release run's partition and top databases have the same SHA-256 as those
of runs ``part_final_8`` and ``top_final_8`` (placed, clock-tree, routed and
final databases, the partition's LEF and Liberty views), so its figures are
theirs, and its sign-off figures in ``runs/signoff.csv`` are the same to the
last digit. The clone had no copy of the locked limits beside it, so its
sign-off runs report the lock check as not applicable; runs ``part_final_8``
and ``top_final_8`` in the working checkout passed it.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``psr_part``
     - ``psr_top``
   * - Sign-off verdict
     - PASS, 28 checks passed
     - PASS, 29 checks passed
   * - Setup at ``slow_1p08V_125C_eol`` (ns)
     - +0.095
     - +0.039
   * - Hold, worst corner and mode (ns)
     - +0.091
     - +0.096
   * - Port register skew (ns, at most 0.5)
     - 0.428
     - 0.4995
   * - Clock pin slew at typical (ps, at most 150)
     - 126.3
     - 80.3
   * - Static IR drop (%, at most 1.5 each)
     - 0.091
     - 0.411
   * - Power (mW)
     - 5.88
     - 41.80
   * - Die (um)
     - 923.0 x 1,026.4
     - 2,440.3 x 2,113.0

The project's own checks on the release data: flat timing in both modes at
every corner (+0.095 ns setup, +0.096 ns hold), scan shift through all 24
chains, the four-state reset simulation on the RTL and the final netlists,
grid current, the trunk report of both levels, the floorplan and scan targets
and the grade check pass. The clock-tree check fails on skew alone: 1.279 ns
against 0.7 ns, with insertion 2.884 ns, transition 0.334 ns and the SRAM read
capture +0.182 ns within their limits. ``make handoff`` built every view of
both levels from the release data (62 files; its manifest names commit 15dbb72
and a clean tree). ``signoff run --release`` on the release data gave SIGNOFF
PASS on both levels (29 and 30 checks passed, lock not applicable in the clone).

Open items
----------

The clock skew across both levels, 1.279 ns against 0.7 ns
(``signoff/pending``, row ``clock_tree``): the SRAM clock pins lead their read
registers by design, and the registers alone span 0.914 ns.

Known weaknesses
----------------

- The top's port register skew is 0.5 ps inside its limit, and its setup
  slack is 39 ps.
- The top's static IR drop rose to 0.411% on ``VSS`` at its north edge and
  was not analysed.
- The east and west half-legs of a clock row are not balanced against each
  other beyond their own buffers.
- Mutants: the partition misses 1 of 30 (an inverted clock at a clock gate's
  pin) and the top 3 of 30 (a BIST port register never reset, a lookup type
  compare stuck at 1, a configuration write stuck at 0 in the marker clear).
- The top's Liberty views in the hand-off hold mode ``func`` only; the
  reset bypass in mode ``shift`` is timed across the levels by the flat
  check alone.
- The routed ECO's incremental global route writes its congestion report to
  a file with an unprintable name in the checkout's root; it is not used.
