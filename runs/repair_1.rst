repair_1
========

Both levels of release 1.4 rebuilt with two repairs: the AHB slave answers
with ERROR a data phase that the bus gave it while it was in reset, and the
partition's grid has Metal5 straps over its logic. 2026-12-25.

What was run
------------

In the working checkout, from an empty build folder:

- ``make abstract-part`` at commit d68ce92 (synthesis to the partition's
  timing views, one corner a session).
- Then side by side: ``make signoff-part CORES=6`` (partition sign-off with
  ``--record``) and ``make final-top`` (the top from synthesis to its final
  stream).
- ``signoff run signoff/psr_part.toml --release -j 4 --out
  build/signoff/psr_part.release``, once the partition had passed.
- At commit 444d225 (the bench change 94ced6a included), once the top's
  stream was written, side by side: ``signoff run signoff/psr_top.toml -j 6
  --out build/signoff/psr_top --record`` and ``signoff run
  signoff/psr_top.toml --release -j 4 --out build/signoff/psr_top.release``.
- ``make -k own-checks`` and ``make slew-report`` on the result.
- ``make test`` in a clean clone of commit 444d225 (see What was not run).

RTL and flow did not change between the two commits. Of the commits between
them, 94ced6a changed the two top-level benches and the others the documents
only; the partition bench did not change.

AHB slave
---------

The bus takes an address phase whenever ``ahb_hsel``, ``ahb_hready`` and
``ahb_htrans[1]`` are high, and a slave cannot refuse one. With
``ahb_hready`` from an interconnect, high while no data phase is open, the
bus took address phases to the router while the slave was held by the fabric
reset or by its reset synchronizer. The slave left reset in IDLE and
answered OKAY for a transfer that never reached the bridge. The bench tied
``ahb_hready`` to ``ahb_hreadyout``, which is low in reset, so it never
showed this.

``psr_ahb_slave`` now has a register outside the reset that takes
``ahb_hsel & ahb_htrans[1]`` at every edge at which ``ahb_hready`` is high.
If it is still set in the first cycle after reset, the data phase was taken
in reset or was in progress when the reset came, and the slave answers with
the two-cycle ERROR. The register is defined from the first edge at which
``ahb_hready`` is high, so the interface now asks for ``ahb_hready`` from an
interconnect.

Both benches now model the interconnect. The top bench's new cases in run
``reset`` write and read ``TRACE_INC`` of partition 1 and ``CTRL`` with the
data phase open when the reset comes, during the reset and at edges 1 to 4
after it, for the fabric reset alone and with both resets, and read every
write back once the router is ready. On the slave of commit db87619 the run
failed with 60 errors, among them::

    BENCH FAIL fabric reset, write 0000050b to 00052000 open when the reset came: OKAY, expected ERROR
    BENCH FAIL ... write 0000050b to 00052000 taken at edge 2 after release: OKAY, but reads back 000008e6
    BENCH FAIL ... read of 00052000 taken at edge 1 after release: OKAY with 00000000, expected 000008e6

On the mended slave all 12 bench runs pass. The fabric reset alone gives
ERROR for the open data phase, the access in reset and those at edges 1 and
2, and OKAY with effect at edges 3 and 4. Both resets give ERROR for all six,
because ``router_ready`` is still low. Once the bus model was an
interconnect, two earlier cases, in which the bench's master started at edge
1 or 2 after a fabric reset, were answered ERROR. The bench's master now
leaves reset through a two-stage synchronizer, as a master released by the
same reset must (integration notes, Resets).

Partition grid
--------------

The core grid joined the Metal1 rails straight to the TopMetal1 straps, and
Metal5 straps stood only in the SRAMs' macro grid. Metal5 straps 1.6 um wide,
a VDD and a VSS strap every 75.6 um, now cross the logic. pdngen refuses
Metal5 straps in the core grid (PDN-0178 "Remaining channel" in a 27 um band
around every strap pair, then PDN-0179), whatever their width and offset,
since Metal5 runs parallel to the rails. The straps are therefore drawn by
``flow/pdn_part.tcl`` after pdngen, centred between two rails and clear of the
rails' via stacks (0.78 um to the nearest Metal5 of the other net), and an
existing-shapes grid joins them to TopMetal1. Straps that an SRAM's macro
grid would cut shorter than one TopMetal1 pitch are left out: 22 straps, 11
of each net. The clock trunk runs 30 um from the nearest strap.

Placement and the tree did not change (tree stage WNS 0.778 ns, hold
0.015 ns, as in the earlier partition). Global routing ended without
overflow, Metal5 at 25%. The straps cost the routed partition some setup
before its ECO:

.. list-table::
   :header-rows: 1

   * - Partition, routed database, flow's extraction
     - Release 1.4 (run ``part_slew_1``)
     - ``repair_1``
   * - WNS
     - -0.778 ns
     - -0.997 ns
   * - ECO markers (slew, setup, hold, skew)
     - 51, 8, 75, 54
     - 76, 11, 109, 56
   * - After the ECO
     - +0.139 ns (sign-off)
     - +0.174 ns (sign-off)

The ECO added 100 clock delay buffers to the partition and 15 to the top
(one in release 1.4). The partition's late end moved from 1.738 to 1.729 ns.

Sign-off
--------

From the two runs::

    SIGNOFF PASS psr_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS psr_top: 30 passed; not applicable: frozen, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - ``release_1_4``
     - ``repair_1``
   * - Setup, partition / top
     - +0.139 / +0.104 ns
     - +0.174 / +0.168 ns
   * - Hold, partition / top
     - +0.102 / +0.096 ns
     - +0.099 / +0.095 ns
   * - Power, partition / router
     - 4.552 / 36.087 mW
     - 4.560 / 36.026 mW
   * - IR drop, partition / top
     - 0.083% / 0.238%
     - 0.087% / 0.159%
   * - Clock pin slew at typical, partition / top
     - 117.7 / 113.8 ps
     - 122.3 / 80.8 ps
   * - Port register skew, partition / top
     - 0.103 / 0.101 ns
     - 0.122 / 0.086 ns
   * - Worst data pin slew, partition / top
     - 0.869 / 0.768 ns
     - 0.911 / 0.908 ns
   * - Mutants caught, partition / top
     - 30 of 30 / 28 of 30
     - 30 of 30 / 28 of 30
   * - Branch coverage, top
     - 99.3%
     - 99.5%

The top's survivors are 5 and 29, as before. The partition's IR drop did not
fall with its new straps: they join TopMetal1 only, since the rails run
parallel to them, and the worst drop lies at the clock root by the east edge.

Ten worst data pin slews at ``slow_1p08V_125C_eol`` (``make slew-report``)::

    slew: crossing_buffer_106148/A        0.911 ns  driver sg13g2_nor2_2     (psr_part)
    slew: _09758_/Y                       0.908 ns  driver sg13g2_nor2_2     (psr_part)
    slew: _10846_/A                       0.799 ns  driver sg13g2_buf_2      (psr_part)
    slew: ANTENNA_1/A                     0.908 ns  driver sg13g2_sdfrbpq_2  (psr_top)
    slew: hold16065/A                     0.838 ns  driver sg13g2_sdfrbpq_2  (psr_top)
    slew: u_seq.done_seen[1]$_DFF_PN0_/SCD 0.838 ns driver sg13g2_sdfrbpq_2  (psr_top)

Release bars
------------

Both levels passed ``signoff run --release`` with the locked limits present
(partition started 19:10, ended 21:17; top started 19:16, ended 21:37, both
slowed by the sign-off runs beside them)::

    SIGNOFF PASS psr_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS psr_top: 31 passed; not applicable: frozen, rebuilt, faults

At the release bar each level's mutants run on its own bench alone: 28 of 30
on both (93.3%, against 85%), control 20 of 20. The survivors are partition
0 and 22 and top 5 and 29, the four whose equivalence the design review
table argues. Branch coverage at the release bar is 99.1% (partition) and
99.5% (top).

Own checks
----------

From ``make -k own-checks``::

    scan: PASS, all 4 chains shift
    scan: PASS, all 20 chains shift
    PASS no control output unknown after reset, every AHB response as expected
    flat: func/slow_1p08V_125C_eol          0.174       0.000       0.254       0.000
    flat: func/fast_1p32V_m40C_eol          2.500       0.000       0.095       0.000
    flat: shift/fast_1p32V_m40C_eol        15.993       0.000       0.095       0.000
    flat: PASS
    clock: insertion 2.561 ns at u_part1/u_trace.g_decay[8].factor[0]$_DFF_PN0_/CLK against 5.100 ns: met
    clock: skew 0.513 ns against 0.700 ns: met
    clock: transition 0.258 ns at u_part1/sram_clock_delay_0_05928/A against 0.500 ns: met
    clock: SRAM read capture over 26 SRAM clock pins with read data, worst margin 0.164 ns against 0.000 ns: met
    grid:     25.8%  psr_top VSS Metal1 0.258 mA/um on 0.26 um against 1 mA/um at (1147.395, 2074.895) to (1147.605, 2075.220)
    grid: all 533473 segments and via arrays within their DC limits
    trunk: 1 nets passed
    trunk: 6 nets passed
    check: utilization: ok, 0.542 in build/psr_part/2_scan.odb against 0.54 +- 0.03
    check: psr_part passed
    check: psr_top passed
    check: the narrow channel limit failed as expected
    grade: PASS

The reset simulation passed on the RTL and on the final netlists, and
``make reset-sim-bad`` failed as intended in both fault modes. The worst
grid segment of release 1.4 (40.4%, on the top's north ``VSS`` rail at
(1470.1, 2105.5) um) is not among the ten densest here, all over 19.5%, and
the partition's densest is at 15.6%. Why the top's figure fell was not
traced.

The integration notes' port budget and levels tables were regenerated from
this run (``make port-budget``, ``scripts/budget_table.py``,
``scripts/levels_table.py``).

The layout pictures are ``repair_1_part.png`` and ``repair_1_top.png``.

.. image:: repair_1_part.png
   :width: 400

.. image:: repair_1_top.png
   :width: 400

What was not run
----------------

The run was made in the working
checkout, not a clean clone, and ``scripts/compare_builds.py`` was not run
against ``release_1_4``, since both levels changed. The single-slave hookup
(``ahb_hready`` tied to ``ahb_hreadyout``) was not simulated on the final
netlists. The CI target ``make test`` is covered in its own section below.

Hand-off
--------

``make handoff`` at commit 084cfa9 with a clean tree wrote 82 files from this
run's data; ``make handoff-bad`` saw the view check fail on an empty shift
model, a missing SDC and a model without its cell, and ``make
handoff-check`` passed. ``make lef-tables`` on it left the integration notes'
pin and strap tables unchanged but for the run's name: the partition's
Metal5 straps are not pins. From the manifest::

    commit	084cfa99cbe1fc1db2dc072549de10a97ace724e
    tree	clean
    psr_part	sign-off inputs	4 build and constraint files agree by SHA-256 with the report
    psr_part	sources since sign-off	none differ
    psr_top	sign-off inputs	11 build and constraint files agree by SHA-256 with the report
    psr_top	sources since sign-off	none differ
    psr_top	run log	runs/signoff.csv: all 18 figures of psr_top agree with the report

CI
--

``make test CORES=4`` in a clean clone of commit 444d225 beside a copy of the
locked files: the physical half (``ci-physical``) passed, with the bad
floorplan settings failing as intended and both early sign-off runs
``PARTIAL``. The function half stopped at its first step, because pytest was
not installed in that shell (``.ci/run`` installs it). ``make ci-function
CORES=4`` was then run in the same clone with pytest installed and passed in
85 minutes (20:15 to 21:40, beside both release runs): the model tests, the
multiplier check and its failing case, the reset simulation and its two
failing fault modes, the top's bench, coverage and mutants (28 of 30,
survivors 5 and 29; 4,215 s of the run) and the partition's bench. The CI
machine runs ``make test CORES=6`` with no other load; its time was not
measured here.
