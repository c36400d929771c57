release_1_4
===========

The release run of Pelister-SR release 1.4, 2026-12-25.

What was run
------------

- ``git clone`` of the working repository at commit 4cc7c95 into an empty
  folder, with a copy of the locked files beside it, and ``make -j2 signoff
  CORES=6`` there: grade set-up, both levels' flows from synthesis to the
  final stream, the partition's abstract (one corner a session), both
  sign-off runs with ``--record`` and ``make own-checks``. Started 05:50,
  ended 08:12 (142 minutes), beside the flow runs ``top_tree_2`` and
  ``top_tree_3``.
- ``signoff run signoff/psr_part.toml --release -j 4 --out
  build/signoff/psr_part.release`` in the clone, started at 07:03 once the
  partition's sign-off had passed, ended 08:16.
- ``signoff run signoff/psr_top.toml --release -j 4 --out
  build/signoff/psr_top.release`` in the clone, started at 08:15 once the
  top's sign-off had passed.
- ``scripts/compare_builds.py`` between the clone's build folder and the
  build folders of ``release_1_3`` (partition) and ``top_tree_3`` (top).
- ``make slew-report``, ``scripts/port_budget.sh``,
  ``scripts/budget_table.py`` and ``scripts/levels_table.py`` on the clone's
  build folder, for this record and the integration notes' tables.
- ``make handoff``, ``make handoff-bad`` and ``make handoff-check`` in the
  working checkout at the release commit with a clean tree, reading the
  clone's build folder (``Not yet built._BUILD``); see Hand-off below.

Comparison with the judged runs
-------------------------------

``scripts/compare_builds.py`` (excerpt)::

    compare: psr_part/4_place.odb same 15c50a2c39b98ba2
    compare: psr_part/5_cts.odb same f6f180ec998571c1
    compare: psr_part/6_route.odb same e32e42419776c0af
    compare: psr_part/6_final.odb same ed89246bca51cc64
    compare: psr_part/6_final.gds differs only in the dates of its BGNLIB and BGNSTR records (c66770609ae223dd without them)
    compare: psr_part/psr_part.lef same 396a3843744d54b1
    compare: psr_part every database and view agrees
    compare: psr_top/1_floorplan.odb missing in .../psr_top/1_floorplan.odb
    compare: psr_top/4_place.odb same ca3729b80873f3eb
    compare: psr_top/5_cts.odb same dcd57c5ae420bc8d
    compare: psr_top/6_route.odb same 7d79fd79f6a07d5f
    compare: psr_top/6_eco.odb same fd9424fdb42059fc
    compare: psr_top/6_trim.odb same c5db010b2a58b669
    compare: psr_top/6_final.odb same 4b646d38d3b83b8c
    compare: psr_top/6_final.gds missing in .../psr_top/6_final.gds
    compare: FAIL

The partition equals that of ``release_1_3`` in every database and view: its
flow scripts changed, but not in any command that its settings reach. The
top's folder of ``top_tree_3`` began at the scan database and was not
streamed, so the script stops at the missing floorplan database and reports
the missing stream. Every database that both folders hold is the same, and
the clone's floorplan database equals that of ``top_tree_1`` (``2e4002ee...``)
and its final DEF that of ``top_tree_3`` (``3092b6f8...``). The layout picture
of the top is now ``runs/psr_top.png`` and ``runs/top_tree_3.png``; that of
the partition is unchanged.

Sign-off
--------

From the run's log::

    SIGNOFF PASS psr_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS psr_top: 30 passed; not applicable: frozen, rebuilt, faults, record
    signoff: {'psr_part': 'PASS', 'psr_top': 'PASS'}

The top's ``--record`` wrote its new figures to ``runs/signoff.csv`` (power
36.458 to 36.087 mW, setup +0.126 to +0.104 ns, hold +0.085 to +0.096 ns, cell
area, wire length and four fewer excepted end points), which the release
commit carries; the partition's row did not change.

Release bars, partition::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  coverage     3 of 3 items passed, 4334 s
    PASS  mutants      2 of 2 items passed, 4397 s
            note: survivor 0 (all): rtl/psr_part_cfg.sv:227: u_cfg.cfg_ack is never reset
            note: survivor 22 (all): u_xbar_rx.reverse_flags[4] inverted in 'or', in the logic of u_xbar_rx.reverse_flags (Yosys's $or, pin A, bit 4 of 5)
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS psr_part: 30 passed; not applicable: frozen, rebuilt, levels, faults

At a release the partition's mutants run on its own bench alone: 28 of 30
(93.3%, against 85%; 86.7% in release 1.3). Survivors 0 and 22 are the two
whose equivalence at the top's ports the design review table argues.

Release bars, top (started 08:15, ended 09:35)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  mutants      2 of 2 items passed, 4594 s
            note: survivor 5 (all): rtl/psr_part_bist.sv:45: u_part1.u_bist.port is never reset
            note: survivor 29 (all): rtl/psr_part_cfg.sv:134: u_part0.u_cfg.register_write stuck at 0 in 'register_write && index == INDEX_MARKER_ERR', in the logic of u_part0.u_cfg.marker_clear
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS psr_top: 31 passed; not applicable: frozen, rebuilt, faults

The top catches 28 of 30 (93.3%; 90% in release 1.3), control 20 of 20.
Survivors 5 and 29 are the two whose equivalence the design review table
argues. The top's goals include ``power_mw`` at 36.087 against at most 36.88.

Own checks
----------

From the run's log (``make own-checks``), all passing::

    scan: PASS, all 4 chains shift
    scan: PASS, all 20 chains shift
    clock: insertion 2.559 ns at u_part1/u_trace.g_decay[7].factor[5]$_DFF_PN0_/CLK against 5.100 ns: met
    clock: skew 0.488 ns against 0.700 ns: met
    clock: transition 0.269 ns at u_part1/sram_clock_delay_0_05928/A against 0.500 ns: met
    clock: SRAM read capture over 26 SRAM clock pins with read data, worst margin 0.171 ns against 0.000 ns: met
    grid:     40.4%  psr_top VSS Metal1 0.404 mA/um on 0.26 um against 1 mA/um at (1470.090, 2105.460) to (1470.135, 2105.955)
    grid: all 535014 segments and via arrays within their DC limits
    trunk: 1 nets passed
    trunk: 6 nets passed
    check: channel u_part0-u_part2: ok, horizontal 20.16 um, limit 30.0 um
    check: channel u_part1-u_part3: ok, horizontal 20.16 um, limit 30.0 um
    check: psr_part passed
    check: psr_top passed
    check: the narrow channel limit failed as expected
    grade: PASS
    flat: mode/corner                  setup WNS   setup TNS    hold WNS    hold TNS
    flat: func/slow_1p08V_125C_eol          0.139       0.000       0.219       0.000
    flat: func/fast_1p32V_m40C_eol          2.465       0.000       0.096       0.000
    flat: shift/fast_1p32V_m40C_eol        15.735       0.000       0.096       0.000
    flat: PASS

The four-state reset simulation passed on the RTL and on the final netlists
(``no control output unknown after reset, every AHB response as expected``).

Slews, ten worst data pins of each level on sign-off's parasitics at
``slow_1p08V_125C_eol`` (``make slew-report``), before and after:

.. list-table::
   :header-rows: 1

   * - Level
     - ``release_1_3``
     - ``release_1_4``
   * - ``psr_part``
     - 0.869, 0.867, 0.792, 0.791, 0.789, 0.789, 0.788, 0.788, 0.788, 0.788
     - the same pins and figures
   * - ``psr_top``
     - 0.998, 0.996, 0.996, 0.996, 0.996, 0.996, 0.995, 0.995, 0.964, 0.964
     - 0.768, 0.767, 0.766, 0.673, 0.672, 0.672, 0.671, 0.671, 0.656, 0.656

Run records ``top_tree_1`` and ``top_tree_3`` name the pins. No pin of
either level is over 0.95 ns at any corner.

Hand-off
--------

``make handoff HANDOFF_BUILD=`` (the clone's build folder) in the working
checkout at the release commit 84c5df6 with a clean tree wrote 82 files;
``make handoff-bad`` saw the view check fail on an empty shift model, a
missing SDC and a model without its cell, each with its own message, and
``make handoff-check`` passed on the result. ``scripts/lef_tables.py`` on
that hand-off left the integration notes' pin and strap tables unchanged.
From the manifest::

    commit	84c5df6170429832ae07d056bc0d876ccef21ffa
    tree	clean
    psr_part	sign-off inputs	4 build and constraint files agree by SHA-256 with the report
    psr_part	sources since sign-off	none differ
    psr_part	run log	runs/signoff.csv: all 18 figures of psr_part agree with the report
    psr_top	sign-off inputs	11 build and constraint files agree by SHA-256 with the report
    psr_top	sources since sign-off	none differ
    psr_top	run log	runs/signoff.csv: all 18 figures of psr_top agree with the report
    psr_part	trunk report	trunk: 1 nets passed (exit 0)
    psr_top	trunk report	trunk: 6 nets passed (exit 0)

The manifest's own ``not checked`` lines stand as in release 1.3: the SPEF
and SDC files carry no checksum in the sign-off report, the partition
abstract is matched to its database only through the top's sign-off, and
the top's models read the grade libraries, which sign-off does not record.

What was not run
----------------

``make test`` (CI) was not run locally on the release commit. The release
clone's own checks ran inside ``make signoff``; ``make slew-report`` and the
table scripts ran on its build folder afterwards.
