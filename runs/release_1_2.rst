release_1_2
===========

The release run of Pelister-SR release 1.2, 2026-12-24.

What was run
------------

- ``git clone`` of the working repository at commit 2d11329 into an empty
  folder, with a copy of the locked files beside it, and ``make -j2 signoff
  CORES=6`` there: grade set-up, both levels' flows from synthesis to the
  final stream, the partition's abstract (one corner a session), both
  sign-off runs with ``--record`` and ``make own-checks``. Started 10:32,
  ended 13:18 (166 minutes). The clone's working tree stayed clean:
  ``runs/signoff.csv`` was rewritten by ``--record`` with the same values, and
  ``git status --ignored`` lists only ``build/``.
- ``signoff run signoff/psr_part.toml --release -j 4 --out
  build/signoff/psr_part.release`` in the clone, after the partition's
  sign-off.
- ``signoff run signoff/psr_top.toml --release -j 6 --out
  build/signoff/psr_top.release`` in the clone, after the whole run.
- ``scripts/compare_builds.py`` between the clone's build folder and the build
  folder of runs ``part_final_11`` and ``top_final_12``.
- ``make handoff``, ``make handoff-bad`` and ``make handoff-check`` in the
  clone at commit 938def0, and again in the working checkout at the release
  commit f2ecdcc with a clean tree, reading the clone's build folder
  (``HANDOFF_BUILD``). Both wrote 82 files.
- ``scripts/port_budget.sh``, ``scripts/lef_tables.py``,
  ``scripts/budget_table.py`` and ``scripts/levels_table.py`` for the
  integration notes' tables.

Comparison with part_final_11 and top_final_12
----------------------------------------------

``scripts/compare_builds.py`` (excerpt)::

    compare: psr_part/1_synth.v same eb1274d5fd35...
    compare: psr_part/4_place.odb same 15c50a2c39b9...
    compare: psr_part/5_cts.odb same a11c391314ad...
    compare: psr_part/6_route.odb same a62fb79a431b...
    compare: psr_part/6_final.odb same 77fe2950cad5...
    compare: psr_part/6_final.gds differs only in the dates of its BGNLIB and BGNSTR records (d8a59c203b00ed1d without them)
    compare: psr_part every database and view agrees
    compare: psr_top/5_cts.odb same 840d09ad6ace...
    compare: psr_top/6_trim.odb same 470c3f17aae7...
    compare: psr_top/6_final.odb same 439d86ef9a4a...
    compare: psr_top/6_final.gds differs only in the dates of its BGNLIB and BGNSTR records (f4855b03b1c29243 without them)
    compare: psr_top every database and view agrees
    compare: PASS

No stage differs, so the build stamps left stale by comment edits after the
partition's tree stage did not matter here: the clone started with no build
folder and rebuilt every stage, and each came out equal. All 106 partition and
112 top sign-off figures equal those of the earlier runs but the RTL
simulation's run time. The layout pictures of both levels have the same
SHA-256 as ``runs/psr_part.png`` and ``runs/psr_top.png`` had at the release
commit f2ecdcc (release 1.3 replaced both pictures).

Sign-off
--------

From the run's log::

    SIGNOFF PASS psr_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS psr_top: 30 passed; not applicable: frozen, rebuilt, faults, record
    PASS  lock         3 of 3 items passed, 0 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    signoff: {'psr_part': 'PASS', 'psr_top': 'PASS'}

Release bars, partition::

    SIGNOFF PASS psr_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
    note: all: 86.7% by the design's own bench alone, which is what binds at a release
    note: survivor 9 (all): rtl/psr_clock_gate.sv:9: u_clu_tx.g_out_ring[0].u_entry_gate.clk inverted at pin CLK of u_cfg.u_rev_gate.u_cell

Release bars, top (started 14:27, ended 15:27 beside other runs)::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  coverage     3 of 3 items passed, 2932 s
    PASS  mutants      2 of 2 items passed, 3273 s
    note: survivor 5 (all): rtl/psr_part_bist.sv:45: u_part1.u_bist.port is never reset
    note: survivor 23 (all): rtl/psr_lookup.sv:85: 'rx_type == TYPE_SPIKE' stuck at 1 in 'issue && rx_type == TYPE_SPIKE', in the logic of u_part3.u_lookup.fwd_men
    note: survivor 29 (all): rtl/psr_part_cfg.sv:134: u_part0.u_cfg.register_write stuck at 0 in 'register_write && index == INDEX_MARKER_ERR', in the logic of u_part0.u_cfg.marker_clear
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS psr_top: 31 passed; not applicable: frozen, rebuilt, faults

Worst paths at ``slow_1p08V_125C_eol`` in mode ``func`` (``scripts/port_budget.sh``)::

    budget: psr_part worst max slack of the whole level 0.087 ns at slow_1p08V_125C_eol
    budget: psr_top worst max slack of the whole level 0.153 ns at slow_1p08V_125C_eol
    budget: chiplink in 34 slow_1p08V_125C_eol max 9.855 10.008 0.153 chiplink_out_ready u_chiplink.out_buffer_data[93]$_DFFE_PN0P_/D
    budget: psr_top worst min slack of the whole level 0.092 ns at fast_1p32V_m40C_eol

Own checks
----------

From the run's log::

    clock: insertion 2.628 ns at u_part1/u_trace.decayed_carry[10]$_SDFF_PP0_/CLK against 5.100 ns: met
    clock: skew 0.519 ns against 0.700 ns: met
    clock: transition 0.306 ns at u_part3/sram_clock_delay_0_05914/A against 0.500 ns: met
    clock: SRAM read capture over 26 SRAM clock pins with read data, worst margin 0.077 ns against 0.000 ns: met
    flat: func/slow_1p08V_125C_eol          0.087       0.000       0.222       0.000
    flat: shift/fast_1p32V_m40C              16.085       0.000       0.083       0.000
    flat: PASS
    grid:     30.4%  psr_top VSS Metal1 0.304 mA/um on 0.26 um against 1 mA/um at (1553.625, 2105.775) to (1553.790, 2105.245)
    grid: PASS
    scan: PASS on psr_part psr_top
    trunk: 6 nets passed
    check: scan coverage: ok, 5028 of 5028 scan flip-flops on 4 chains []
    grade: PASS

The grid-current figure is 30.4%, not the 24.8% that the README gave for
``top_final_12``; ``make grid-current`` on the build folder of
``top_final_12`` also gives 30.4% at the same segment, so the README's figure
came from older data.

Hand-off
--------

``make handoff`` wrote 82 files: both levels' GDS, LEF, netlists with and
without supplies, synthesized netlists, five SPEF, ten effective SDC files,
five Liberty models of mode ``func`` and five of mode ``shift`` each, and the
trunk reports. The manifest of the hand-off at the release commit begins::

    commit	f2ecdcc515b097ab425b3f3263df23844b4daf96
    tree	clean
    sources	/var/cache/pelister-sr/rel12/main/build, sign-off results from /var/cache/pelister-sr/rel12/main/build/signoff

and gives, for each level, that
every build and constraint file that sign-off read agrees by SHA-256 and that
all 18 figures of ``runs/signoff.csv`` agree with the report. ``make
handoff-bad``::

    handoff: empty_shift_lib failed as expected (build/handoff_bad/psr_part/lib/psr_part_shift_fast_1p32V_m40C_eol.lib is missing or empty)
    handoff: missing_sdc failed as expected (build/handoff_bad/psr_top/sdc/psr_top_shift_slow_1p08V_125C_eol.sdc is missing or empty)
    handoff: wrong_cell failed as expected (build/handoff_bad/psr_top/lib/psr_top_typ_1p20V_25C.lib has no cell psr_top)
