release_1_3
===========

The release run of Pelister-SR release 1.3, 2026-12-24 and 25.

What was run
------------

- ``git clone`` of the working repository at commit 2fc5cd5 into an empty
  folder, with a copy of the locked files beside it, and ``make -j2 signoff
  CORES=6`` there: grade set-up, both levels' flows from synthesis to the
  final stream, the partition's abstract (one corner a session), both
  sign-off runs with ``--record`` and ``make own-checks``. Started 22:44 on
  2026-12-24, ended 01:21 on 2026-12-25 (157 minutes).
- ``signoff run signoff/psr_part.toml --release -j 4 --out
  build/signoff/psr_part.release`` in the clone, started at 23:24 beside the
  partition's sign-off and the top's flow.
- ``signoff run signoff/psr_top.toml --release -j 4 --out
  build/signoff/psr_top.release`` in the clone, started at 00:39 once the top's
  final database was written, beside the top's sign-off.
- ``scripts/compare_builds.py`` between the clone's build folder and the
  build folder of runs ``release_1_3_a`` (partition) and ``top_power_2``
  (top).
- ``make handoff``, ``make handoff-bad`` and ``make handoff-check`` in the
  working checkout at the release commit with a clean tree, reading the
  clone's build folder (``HANDOFF_BUILD``); see Hand-off below.
- ``scripts/port_budget.sh``, ``scripts/lef_tables.py``,
  ``scripts/budget_table.py`` and ``scripts/levels_table.py`` for the
  integration notes' tables, first on the build folder of ``release_1_3_a``
  and ``top_power_2`` and then on the clone's build folder, where they wrote
  the same tables.

Comparison with release_1_3_a and top_power_2
---------------------------------------------

``scripts/compare_builds.py`` (excerpt)::

    compare: psr_part/1_synth.v same eb1274d5fd35ab6f
    compare: psr_part/4_place.odb same 15c50a2c39b98ba2
    compare: psr_part/5_cts.odb same f6f180ec998571c1
    compare: psr_part/6_route.odb same e32e42419776c0af
    compare: psr_part/6_final.odb same ed89246bca51cc64
    compare: psr_part/6_final.gds differs only in the dates of its BGNLIB and BGNSTR records (c66770609ae223dd without them)
    compare: psr_part every database and view agrees
    compare: psr_top/5_cts.odb same 630e2b645d34b7b7
    compare: psr_top/6_route.odb same 9738395a5fa86d56
    compare: psr_top/6_final.gds differs only in the dates of its BGNLIB and BGNSTR records (4e4d6ddfbd2d2772 without them)
    compare: psr_top every database and view agrees
    compare: PASS

The partition of ``release_1_3_a`` was built from commit 61cf610 and the top
of ``top_power_2`` from the flow of commit 9367a08; no flow, RTL or constraint
file changed after 9367a08, and between 61cf610 and 9367a08 the top's settings
changed, and the SRAM-use monitor, its script and its make target were
added, none of which the partition's flow reads. The clone rebuilt every stage from an empty folder and
each came out equal, so the figures of runs ``release_1_3_a`` and
``top_power_2`` in run record ``power_1_3`` are figures of the release. The
layout pictures of both levels have the same SHA-256 as
``runs/power_1_3_part.png`` and ``runs/power_1_3_top.png``, and are now also
``runs/psr_part.png`` and ``runs/psr_top.png``.

The top's routed ECO, as in ``top_power_2``::

    eco: routed WNS 0.047 ns, TNS 0.000 ns, hold -0.266 ns
    eco: round 1, 290 early leaves delayed, 305 delay buffers, 0 held back for setup
    eco: round 1, 0 router markers: slew 0, load 0, fanout 0, setup 0, hold 0, sram 0, clock 0, skew 4; WNS 0.131 ns, hold 0.082 ns
    eco: round 2 gained nothing
    trim: 0 delay cells shortened; WNS 0.131 ns, hold 0.082 ns before routing

Sign-off
--------

From the run's log::

    SIGNOFF PASS psr_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS psr_top: 30 passed; not applicable: frozen, rebuilt, faults, record
    signoff: {'psr_part': 'PASS', 'psr_top': 'PASS'}

The clone's working tree stayed clean: ``--record`` rewrote
``runs/signoff.csv`` with the same values.

Release bars, partition (started 23:24, ended 00:42 beside the other
runs)::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  coverage     3 of 3 items passed, 3946 s
    PASS  mutants      2 of 2 items passed, 4700 s
            note: survivor 0 (all): rtl/psr_part_cfg.sv:227: u_cfg.cfg_ack is never reset
            note: survivor 9 (all): rtl/psr_clock_gate.sv:9: u_clu_tx.g_out_ring[0].u_entry_gate.clk inverted at pin CLK of u_cfg.u_rev_gate.u_cell
            note: survivor 22 (all): u_xbar_rx.reverse_flags[4] inverted in 'or', in the logic of u_xbar_rx.reverse_flags (Yosys's $or, pin A, bit 4 of 5)
            note: survivor 27 (all): rtl/psr_lookup.sv:218: 'stage2_type == TYPE_POST' stuck at 0, in the logic of u_lookup.drop
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS psr_part: 30 passed; not applicable: frozen, rebuilt, levels, faults

At a release the partition's mutants are run on its own bench alone: 26 of
30 (86.7%, against 85%), control 20 of 20. Survivors 0, 22 and 27 are caught
when the partition is tested through the top's bench, as in its sign-off
(29 of 30).

Release bars, top (started 00:39, ended 02:04 beside the other runs)::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  coverage     3 of 3 items passed, 4917 s
    PASS  power        4 of 4 items passed, 4926 s
    PASS  mutants      2 of 2 items passed, 5120 s
            note: survivor 5 (all): rtl/psr_part_bist.sv:45: u_part1.u_bist.port is never reset
            note: survivor 23 (all): rtl/psr_lookup.sv:85: 'rx_type == TYPE_SPIKE' stuck at 1 in 'issue && rx_type == TYPE_SPIKE', in the logic of u_part3.u_lookup.fwd_men
            note: survivor 29 (all): rtl/psr_part_cfg.sv:134: u_part0.u_cfg.register_write stuck at 0 in 'register_write && index == INDEX_MARKER_ERR', in the logic of u_part0.u_cfg.marker_clear
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS psr_top: 31 passed; not applicable: frozen, rebuilt, faults

The top's goals include ``power_mw`` at 36.458 against at most 36.88.

Own checks
----------

From the run's log (``make own-checks``), all passing::

    scan: PASS, all 4 chains shift
    scan: PASS, all 20 chains shift
    clock: insertion 2.571 ns at u_top_bist.map_dout_in[17]$_DFF_PN0_/CLK against 5.100 ns: met
    clock: skew 0.503 ns against 0.700 ns: met
    clock: transition 0.279 ns at clkbuf_leaf_124_clk_router_regs/A against 0.500 ns: met
    clock: SRAM read capture over 26 SRAM clock pins with read data, worst margin 0.171 ns against 0.000 ns: met
    grid:     44.9%  psr_top VSS Metal1 0.449 mA/um on 0.26 um against 1 mA/um at (1470.090, 2105.460) to (1470.135, 2105.955)
    grid:     30.4%  psr_top VSS Metal1 0.304 mA/um on 0.26 um against 1 mA/um at (1563.165, 2105.460) to (1563.200, 2105.955)
    trunk: 1 nets passed
    trunk: 6 nets passed
    check: psr_part passed
    check: psr_top passed
    grade: PASS
    flat: mode/corner                  setup WNS   setup TNS    hold WNS    hold TNS
    flat: func/slow_1p08V_125C_eol          0.139       0.000       0.256       0.000
    flat: func/fast_1p32V_m40C_eol          2.502       0.000       0.091       0.000
    flat: shift/fast_1p32V_m40C_eol        15.766       0.000       0.083       0.000
    flat: PASS

The four-state reset simulation passed on the RTL and on the final netlists
(``no control output unknown after reset, every AHB response as expected``).
These are the figures of the same checks on ``release_1_3_a`` and
``top_power_2`` in run record ``power_1_3``.

The worst grid segment lies on the top row's ``VSS`` Metal1 rail at the
north edge, between the ``VSS`` pins of two ``sg13g2_inv_1`` cells
(``_16845_`` and ``_16833_``), which sign-off's power gives 12 and 14 nW. The
0.117 mA through the segment is therefore not the current of a load beside
it, and the final database has no ``VSS`` via or strap within 6 um of it but
the rail itself. The current file of sign-off's IR analysis was read as
written; whether the figure is an artefact of that analysis was not settled.
Release 1.2's worst segment, 30.4%, lay on the same rail at x = 1,553.6 um.

Hand-off
--------

``make handoff HANDOFF_BUILD=`` (the clone's build folder) in the working
checkout at the release commit 96c94e7 with a clean tree wrote 82 files in
132 seconds; ``make handoff-bad`` saw the view check fail on an empty shift
model, a missing SDC and a model without its cell, each with its own message,
and ``make handoff-check`` passed on the result. ``scripts/lef_tables.py`` on
that hand-off left the integration notes' pin and strap tables unchanged.
From the manifest::

    commit	96c94e710bf2624946e38fcb629706b52b2feb8c
    tree	clean
    psr_part	sign-off inputs	4 build and constraint files agree by SHA-256 with the report
    psr_part	sources since sign-off	none differ
    psr_part	run log	runs/signoff.csv: all 18 figures of psr_part agree with the report
    psr_top	sign-off inputs	11 build and constraint files agree by SHA-256 with the report
    psr_top	sources since sign-off	none differ
    psr_top	run log	runs/signoff.csv: all 18 figures of psr_top agree with the report
    psr_part	trunk report	trunk: 1 nets passed (exit 0)
    psr_top	trunk report	trunk: 6 nets passed (exit 0)

The manifest's own ``not checked`` lines stand: the SPEF and SDC files carry
no checksum in the sign-off report, the partition abstract is matched to its
database only through the top's sign-off, and the top's models read the
grade libraries, which sign-off does not record.
