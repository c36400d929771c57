power_1_3
=========

Power recovery, first attempt, 2026-12-24: the clock tree's largest buffers
taken down where they drive light loads, and the ECO changes that the trials
of that showed to be needed. The breakdown before the change is run record
``power_1_2``.

The change
----------

The breakdown of release 1.2 put 18.96 of the router's 40.98 mW in clock tree
buffers, nearly all ``sg13g2_buf_16``. The tree stage's own database of the
partition (release 1.2) shows why: the tree builder takes the largest cell of
the buffer list for almost every tree buffer, light loads too. Load of each
tree buffer at ``slow_1p08V_125C_eol`` on placement estimates, 20 fF bins
(``5_cts.odb`` of ``release_1_2``)::

    probe: sg13g2_buf_16 0 fF+ 146
    probe: sg13g2_buf_16 20 fF+ 146
    probe: sg13g2_buf_16 40 fF+ 98
    probe: sg13g2_buf_16 60 fF+ 28
    probe: sg13g2_buf_16 80 fF+ 33
    probe: sg13g2_buf_16 100 fF+ 2
    probe: sg13g2_buf_16 140 fF+ 3
    probe: sg13g2_buf_16 160 fF+ 16
    probe: sg13g2_buf_16 180 fF+ 5
    probe: sg13g2_buf_16 200 fF+ 1
    probe: sg13g2_buf_16 220 fF+ 1

From the kit's Liberty at ``slow_1p08V_125C`` (input slew 0.15 ns), a
``sg13g2_buf_8`` is 13 ps slower than a ``sg13g2_buf_16`` at 40 fF and 24 ps
at 80 fF, draws half its internal power, and has half its input capacitance
(8.0 against 15.9 fF), which speeds the buffer that drives it::

    sg13g2_buf_8  20fF d0.162 s0.042 | 40fF d0.175 s0.056 | 80fF d0.199 s0.085 | 150fF d0.242 s0.135
    sg13g2_buf_16 20fF d0.156 s0.035 | 40fF d0.162 s0.042 | 80fF d0.175 s0.057 | 150fF d0.196 s0.082

So the tree stage (``flow/cts.tcl``) now takes each ``sg13g2_buf_16`` tree
buffer that drives less than 80 fF (``clock_downsize_load``) down to
``sg13g2_buf_8`` (``clock_downsize_cell``) before the leaf balance, which
evens out the change in delay. Trunk, tap, leg and root buffers keep their
size. Both levels set it.

Tree-stage estimate
-------------------

``scripts/clock_power_estimate.tcl`` (new) gives the clock network's power
on a stage's database at ``typ_1p20V_25C`` with placement parasitics and the
workload activity of a sign-off run (``activity/activity.tcl``); new cells
take the activity propagated from their inputs. On the final database of
release 1.2's partition it gave 3.691 mW against sign-off's 3.71 mW for the
clock network. On the tree stage of the release and of the trial
``part_power_trial_2`` and ``top_power_trial_1`` (each from the release's
placed database, in a separate work tree; the top on the release's partition
views), with the activity of ``release_1_2``::

    psr_part release_1_2:        estimate: clock network 910 cells (479 sg13g2_buf_16), 3.640 mW; every cell 5.547 mW
    psr_part part_power_trial_2: estimate: clock network 923 cells (69 sg13g2_buf_16), 2.493 mW; every cell 4.398 mW
    psr_top release_1_2:         estimate: 5_cts.odb clock network 2328 cells, 10.808 mW; every cell 17.213 mW
    psr_top top_power_trial_1:   estimate: 5_cts.odb clock network 2351 cells, 7.564 mW; every cell 13.955 mW

The tree stage's own lines::

    psr_part release_1_2:        cts: clk_router round 3, mean 1.650 ns, late end 1.791 ns, 0 of 334 leaves delayed
    psr_part part_power_trial_2: cts: 410 tree buffers under 80 fF taken to sg13g2_buf_8
    psr_part part_power_trial_2: cts: clk_router round 3, mean 1.623 ns, late end 1.778 ns, 0 of 334 leaves delayed
    psr_part release_1_2:        cts: WNS 0.735 ns, TNS 0.000 ns, hold 0.014 ns at slow_1p08V_125C_eol and fast_1p32V_m40C_eol
    psr_part part_power_trial_2: cts: WNS 0.778 ns, TNS 0.000 ns, hold 0.015 ns at slow_1p08V_125C_eol and fast_1p32V_m40C_eol
    psr_top release_1_2:         cts: clk_router round 5, mean 2.419 ns, late end 2.648 ns, 6 of 1116 leaves delayed
    psr_top top_power_trial_1:   cts: 1365 tree buffers under 80 fF taken to sg13g2_buf_8
    psr_top top_power_trial_1:   cts: clk_router round 5, mean 2.431 ns, late end 2.650 ns, 6 of 1116 leaves delayed
    psr_top release_1_2:         cts: WNS 0.008 ns, TNS 0.000 ns, hold -0.473 ns at slow_1p08V_125C_eol and fast_1p32V_m40C_eol
    psr_top top_power_trial_1:   cts: WNS 0.056 ns, TNS 0.000 ns, hold 0.029 ns at slow_1p08V_125C_eol and fast_1p32V_m40C_eol

The late ends stay within 0.013 ns of the release's, so the latency that the
top expects from the partition holds. The estimate falls by 1.15 mW in the
partition (4.6 mW for the four) and 3.24 mW in the top's own network, against
the 4.1 mW that the goal asks.

Route stage of the trials::

    psr_part release_1_2:        route: global route WNS -0.310 ns, TNS -0.439 ns, hold -0.125 ns
    psr_part part_power_trial_2: route: global route WNS -0.534 ns, TNS -0.534 ns, hold -0.080 ns
    psr_part release_1_2:        route: WNS 0.024 ns, TNS 0.000 ns, hold -0.276 ns at slow_1p08V_125C_eol and fast_1p32V_m40C_eol
    psr_part part_power_trial_2: route: WNS -0.115 ns, TNS -0.115 ns, hold -0.223 ns at slow_1p08V_125C_eol and fast_1p32V_m40C_eol
    psr_top release_1_2:         route: WNS -0.666 ns, TNS -1.498 ns, hold -0.462 ns at slow_1p08V_125C_eol and fast_1p32V_m40C_eol
    psr_top top_power_trial_1:   route: WNS -0.331 ns, TNS -0.672 ns, hold -0.506 ns at slow_1p08V_125C_eol and fast_1p32V_m40C_eol

The partition's one miss is the trace unit's decay stage
(``u_trace.decayed_sum[3]``), which the routed ECO repairs in the release too.

Partition ECO trials
--------------------

The routed ECO and final stage of ``part_power_trial_2`` ran three times on
the same routed database.

1. With the release's ECO: the final stage read WNS 0.000 ns on
   ``u_trace.decayed_sum[3]``. The ECO's leaf balance had put a
   ``sg13g2_buf_4`` (0.209 ns) in front of the leaf of the trace read gate
   ``u_trace.g_read[1]`` that launches the path, since the leaf came more than
   0.2 ns before the late end. Launch and capture clock arrivals on the path
   (``report_checks -format full_clock_expanded`` on each final database,
   ECO wires, maximum RC)::

       release_1_2:        launch 1.716 ns (g_read[0] leaf), capture 10.054 - 8.5 = 1.554 ns, slack 0.087 ns
       part_power_trial_2: launch 1.814 ns (g_read[1] leaf, after clock_eco_delay_2_12_06787), capture 1.500 ns, slack 0.000 ns

   The ECO now delays a leaf whose cells launch a path with little setup
   slack only as far as the slack allows, keeping ``eco_leaf_setup_slack``
   (0.15 ns, set in the partition only; the top balances as before).
2. With that change: the ECO kept its third round at WNS 0.135 ns and hold
   0.100 ns, and the final stage read WNS 0.126 ns. Two pins of one net
   stayed over the slew limit on the extracted wires through three rounds,
   since the repair judges slews on the global routes. Sign-off's timing
   checks on that database (``signoff run --only
   parasitics,electrical,slack``)::

       FAIL  electrical   27 of 31 items passed, 48 s
               fail slew/func/slow_1p08V_125C: 2 pins over; worst crossing_buffer_106148/A 1.004 ns (at most 1), _09758_/Y 1.002 ns (at most 1)
       PASS  slack        65 of 65 items passed, 49 s
       figures: period_ns=8.5 setup_slack_ns=0.12567 hold_slack_ns=0.076155

   The ECO now takes the driver of each pin over 0.95 ns on the extracted
   wires (``eco_data_pin_slew``, both levels) to the next larger size of its
   cell, once any pin is over the limit.
3. With that change and the constraints read again on each round's wires
   (below): the ECO kept its third round, with four leaves held back for
   setup, and the final stage read WNS 0.139 ns and hold 0.329 ns::

       eco: round 1, 61 early leaves delayed, 89 delay buffers, 1 held back for setup
       eco: round 1, 0 SRAM inputs and 0 outputs buffered, 6 clock drivers strengthened or split, 16 drivers of slow pins strengthened, 994 nets rerouted
       eco: round 3, 0 router markers: slew 0, load 0, fanout 0, setup 0, hold 0, sram 0, clock 0, skew 4; WNS 0.139 ns, hold 0.101 ns
       final: 98% of the registers clocked by 1.738 ns, written to build/psr_part/clock_late_end.tcl
       final: WNS 0.139 ns, TNS 0.000 ns, hold 0.329 ns at slow_1p08V_125C_eol

   Sign-off's timing and clock checks on that database (``signoff run --only
   parasitics,electrical,slack,clocks``)::

       PASS  electrical   31 of 31 items passed, 55 s
       PASS  parasitics   5 of 5 items passed, 56 s
       PASS  slack        65 of 65 items passed, 56 s
       PASS  clocks       14 of 14 items passed, 113 s
       figures: period_ns=8.5 setup_slack_ns=0.13867 hold_slack_ns=0.10181
       clock_skew_ns 0.246, port_skew_ns 0.103, clock_slew_ps 117.7 (report.json)

   The estimate on its final database, with release 1.2's activity, against
   3.691 mW on release 1.2's final database::

       estimate: 6_final.odb clock network 1045 cells, 2.565 mW; every cell 4.520 mW

   This is the partition that the release run below builds from the same
   commit.

The ECO's reading of the chip-link path
---------------------------------------

Release 1.2's known weakness: the routed ECO read the top's chip-link input
path from ``chiplink_out_ready`` 0.07 ns more optimistic than sign-off, and a
trim stage shortened hold delay cells to cover it. On the top's ECO database
of ``top_final_12`` with its own wires (separate sessions, the same database
and SPEF files)::

    one corner loaded (slow_1p08V_125C_eol), constraints read before the wires:  WNS -0.021 ns
    both aged corners loaded, as the ECO does:                                   WNS -0.021 ns
    both corners, the routed wires read first and then the ECO's:                WNS -0.021 ns
    constraints read again on the ECO's wires:                                   u_chiplink.out_buffer_data[61] -0.02 ns
    given the reference register chosen on the routed database without wires:    u_chiplink.out_buffer_data[61] 0.05 ns
    given the reference register chosen on the routed wires:                     u_chiplink.out_buffer_data[61] 0.02 ns

The ECO itself read +0.048 ns at its last round. Each port budget refers to
the register nearest the mean clock arrival (``-reference_pin``), which is
chosen when the constraints are read; the ECO read them once, at the start of
its session, before any wires. So the cause was the budgets' reference
register, not the corners in one session. The ECO and the trim stage now
read the constraints again on each round's wires. The trim stage stays as a
guard on the setup margin; its header says so.

SRAM reads whose data is used
-----------------------------

``make sram-use`` (``scripts/sram_use.sh`` with the monitor
``tb/psr_sram_use_monitor.sv``, bound into the RTL so that the locked bench
stays unchanged) runs the bench test ``workload`` over the whole run, 14,276
router cycles, and counts each macro port's reads, the reads that the
register behind the macro loads, and those whose data is then used. A read
is discarded where the looked-up word is dropped for an empty mask, or where
a forwarded result replaces the trace read. Every read is loaded. Partition
0 and the top (the other partitions read within 1% of these rates)::

    sram_use: u_chiplink.u_inbound_map port A cycles 14276 reads 120 (0.0084 per cycle) loaded 120 used 120 (1.0000 of reads) discarded 0 writes 32 bist 0
    sram_use: u_chiplink.u_outbound_map port A cycles 14276 reads 383 (0.0268 per cycle) loaded 383 used 383 (1.0000 of reads) discarded 0 writes 84 bist 0
    sram_use: u_part0.u_lookup.u_fwd_table port A cycles 14276 reads 1442 (0.1010 per cycle) loaded 1442 used 1430 (0.9917 of reads) discarded 12 writes 110 bist 0
    sram_use: u_part0.u_lookup.u_rev_table port A cycles 14276 reads 55 (0.0039 per cycle) loaded 55 used 55 (1.0000 of reads) discarded 0 writes 32 bist 0
    sram_use: u_part0.u_trace.u_bank0 port A cycles 14276 reads 1729 (0.1211 per cycle) loaded 1729 used 1698 (0.9821 of reads) discarded 31 writes 0 bist 0
    sram_use: u_part0.u_trace.u_bank0 port B cycles 14276 reads 0 (0.0000 per cycle) loaded 0 used 0 (- of reads) discarded 0 writes 1981 bist 0
    sram_use: u_part0.u_trace.u_bank1 port A cycles 14276 reads 1669 (0.1169 per cycle) loaded 1669 used 1654 (0.9910 of reads) discarded 15 writes 0 bist 0
    sram_use: u_part0.u_trace.u_bank1 port B cycles 14276 reads 0 (0.0000 per cycle) loaded 0 used 0 (- of reads) discarded 0 writes 1921 bist 0

Across all ports 94.4% (the reverse table of partition 1) to 100% of the
reads are used, so reads whose data is not used cost at most 6% of a
partition's 0.36 mW of SRAM power. Config reads are counted as used at the unit's answer
register and not followed to the bus. The workload runs no BIST, so the BIST
count is untested.

Skipped, with the reason from the breakdown of ``power_1_2``: SRAM accesses
(0.36 mW in a partition, 0.01 mW at the top), hold delay cells (0.013 and
0.031 mW) and the sizing of other logic (0.27 and 0.25 mW) together cannot
give the 4.1 mW.

Release run ``release_1_3_a``
-----------------------------

A clean clone of commit 61cf610 beside a copy of the locked files, built
with an empty build folder by ``make -j2 signoff CORES=6`` from 17:22. The
partition reproduced the third ECO trial exactly (the same ECO and final
lines) and passed sign-off (29 checks; not applicable: frozen, rebuilt,
levels, faults, record)::

    figures: bench_fwd_accept_per_kcycle=1000 bench_trace_update_per_kcycle=2000 bench_cycles=14276 bench_fwd_latency_cycles=8 bench_rev_latency_cycles=12 synth_cells=8183 die_area_um2=9.4743e+05 core_area_um2=9.2535e+05 cell_area_um2=2.0798e+05 wire_length_um=1.0417e+06 power_mw=4.5518 period_ns=8.5 setup_slack_ns=0.13867 hold_slack_ns=0.10181 timed_endpoints=8829 exceptions=5 excepted_endpoints=1132 max_delays_ns=24.25
    SIGNOFF PASS psr_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Partition breakdown (``scripts/power_breakdown.py`` on that sign-off
folder), against ``power_1_2``:

.. list-table::
   :header-rows: 1

   * - Group
     - release 1.2 (mW)
     - ``release_1_3_a`` (mW)
   * - Clock: tree buffers
     - 2.765
     - 1.764
   * - Clock: delay buffers, tree stage
     - 0.499
     - 0.351
   * - Clock: trunk, taps and legs
     - 0.283
     - 0.264
   * - Clock: clock gates
     - 0.117
     - 0.114
   * - Clock: delay buffers, routed ECO
     - 0.034
     - 0.081
   * - Clock: dummy loads
     - 0.013
     - 0.013
   * - Registers
     - 1.331
     - 1.328
   * - SRAMs
     - 0.362
     - 0.362
   * - Other combinational logic
     - 0.265
     - 0.264
   * - Hold delay cells
     - 0.013
     - 0.010
   * - Total (sign-off ``power_mw``)
     - 5.682
     - 4.552

Partition figures beside release 1.2's (sign-off ``report.json``): setup
+0.139 against +0.087 ns, hold +0.102 against +0.100 ns, port register skew
0.103 against 0.154 ns, clock pin slew 117.7 against 124.7 ps, IR drop
0.083% against 0.095%, cell area 207,981 against 216,460 um2, mutants
96.7%.

The top did not close. Its tree stage read WNS 0.083 ns and hold -0.010 ns,
but on the routed wires its registers reached 98% of their clock arrivals
0.13 ns later than in release 1.2 while the median moved 0.05 ns (the same
probe on each routed top, ``slow_1p08V_125C_eol``)::

    release 1.2:    top registers q0.50 2.158, q0.90 2.208, q0.98 2.276, q1.00 2.350; partition pins 0.566 to 0.592
    release_1_3_a:  top registers q0.50 2.208, q0.90 2.265, q0.98 2.403, q1.00 2.460; partition pins 0.565 to 0.591

The top's late end thus came from its own tail (2.403 ns) rather than from
the partitions (0.591 + 1.738 = 2.329 ns), and the ECO delayed 483 leaves
where release 1.2's delayed 197. The reroute of its first round took one net
of the configuration master round the maps (``wire17250``, 0.93 pF, 3.6 ns)
to the inbound map's write enable::

    eco: routed, 0 router markers: slew 7, load 0, fanout 6, setup 2, hold 61, sram 0, clock 0, skew 484; WNS -0.019 ns, hold -0.202 ns
    eco: round 1, 483 early leaves delayed, 502 delay buffers, 0 held back for setup
    eco: round 1, 0 router markers: slew 89, load 17, fanout 4, setup 1, hold 0, sram 0, clock 0, skew 232; WNS -2.023 ns, hold 0.065 ns
    eco: round 1 gained nothing
    eco: kept the routed database with 0 router markers, slew 7, load 0, fanout 6, setup 2, hold 61, sram 0, clock 0, skew 484

The run was stopped there, before the top's sign-off, since that database
holds 61 hold misses. The partition's ``signoff run --release`` was started
on the clone's data beside it.

Top run ``top_power_2``
-----------------------

The top's tree buffers now keep the tree builder's sizes, and the partition
keeps the smaller ones (commit 9367a08). The top is built in the working
checkout from the partition of ``release_1_3_a``, whose build folder was
copied: the partition's stages are up to date there, so only the top is
rebuilt. With the top's own power at release 1.2's 18.25 mW and four
partitions at 4.552 mW, the router would draw 36.46 mW against the goal's
36.88 mW.

Flow lines of the top (``slow_1p08V_125C_eol`` and ``fast_1p32V_m40C_eol``;
release 1.2's routed top read WNS -0.666 ns and hold -0.462 ns, and its ECO
delayed 197 leaves with 214 buffers)::

    cts: clk_router round 5, mean 2.444 ns, late end 2.676 ns, 6 of 1116 leaves delayed
    cts: WNS 0.114 ns, TNS 0.000 ns, hold 0.003 ns at slow_1p08V_125C_eol and fast_1p32V_m40C_eol
    route: WNS 0.021 ns, TNS 0.000 ns, hold -0.677 ns at slow_1p08V_125C_eol and fast_1p32V_m40C_eol
    eco: routed, 0 router markers: slew 4, load 0, fanout 3, setup 0, hold 70, sram 0, clock 1, skew 291; WNS 0.047 ns, hold -0.266 ns
    eco: round 1, 290 early leaves delayed, 305 delay buffers, 0 held back for setup
    eco: round 1, 0 router markers: slew 0, load 0, fanout 0, setup 0, hold 0, sram 0, clock 0, skew 4; WNS 0.131 ns, hold 0.082 ns
    eco: kept round 1 with 0 router markers, slew 0, load 0, fanout 0, setup 0, hold 0, sram 0, clock 0, skew 4
    trim: WNS 0.131 ns, hold 0.082 ns on the ECO's wires
    trim: 0 delay cells shortened; WNS 0.131 ns, hold 0.082 ns before routing
    final: 98% of the registers clocked by 2.324 ns, written to build/psr_top/clock_late_end.tcl
    final: WNS 0.126 ns, TNS 0.000 ns, hold 0.261 ns at slow_1p08V_125C_eol

The trim stage now reads the ECO's last figure (0.131 ns) and shortens no
cell. The ECO delayed 290 leaves, 93 more than in release 1.2, since the
partition's late end is 0.029 ns later (1.738 against 1.709 ns). The clock
estimate on the ECO's database, with release 1.2's activity, against 11.648
and 18.022 mW on release 1.2's final top::

    estimate: 6_eco.odb clock network 3290 cells, 11.637 mW; every cell 18.177 mW

So the smaller partition tree is not paid back at the top, and the top's own
cells draw about 0.16 mW more.

The layout pictures of this partition and top are ``power_1_3_part.png`` and
``power_1_3_top.png`` in this folder.

Top sign-off of ``top_power_2``
-------------------------------

``signoff run signoff/psr_top.toml -j 8 --record`` in the working checkout
(flow at commit 9367a08), with the partition of ``release_1_3_a``::

    PASS  goals        6 of 6 items passed, 0 s
    figures: bench_fwd_accept_per_kcycle=1000 bench_trace_update_per_kcycle=2000 bench_cycles=14276 bench_fwd_latency_cycles=8 bench_rev_latency_cycles=12 synth_cells=14560 die_area_um2=5.1564e+06 core_area_um2=5.134e+06 cell_area_um2=5.8989e+05 wire_length_um=2.3107e+06 power_mw=36.458 period_ns=8.5 setup_slack_ns=0.12601 hold_slack_ns=0.084512 timed_endpoints=25786 exceptions=9 excepted_endpoints=2846 max_delays_ns=32.75
    SIGNOFF PASS psr_top: 30 passed; not applicable: frozen, rebuilt, faults, record

The router draws 36.458 mW against the goal's 36.88 mW, 11.0% under release
1.2. Top breakdown (``scripts/power_breakdown.py``), against ``power_1_2``:

.. list-table::
   :header-rows: 1

   * - Group
     - release 1.2 (mW)
     - ``top_power_2`` (mW)
   * - Partitions, each at its own run's power
     - 22.728
     - 18.208
   * - Clock: tree buffers
     - 7.904
     - 7.785
   * - Registers
     - 6.353
     - 6.346
   * - Clock: delay buffers, routed ECO
     - 1.700
     - 1.907
   * - Clock: delay buffers, tree stage
     - 1.039
     - 0.906
   * - Clock: dummy loads
     - 0.397
     - 0.446
   * - Clock: trunk, taps and legs
     - 0.290
     - 0.290
   * - Clock: clock gates
     - 0.272
     - 0.272
   * - Other combinational logic
     - 0.253
     - 0.242
   * - Hold delay cells
     - 0.031
     - 0.044
   * - SRAMs
     - 0.012
     - 0.012
   * - Total (sign-off ``power_mw``)
     - 40.980
     - 36.458

Other top figures beside release 1.2's: setup +0.126 against +0.153 ns,
hold +0.085 against +0.092 ns, port register skew 0.145 against 0.160 ns,
clock pin slew 81.4 against 76.8 ps, IR drop 0.266% against 0.264%, mutants
90.0%. The whole saving comes from the partitions (4 x 1.130 mW); the top's
own 18.25 mW is unchanged, its ECO delay buffers up 0.21 mW against its tree
stage's down 0.13 mW.

The project's own checks on this pair (``make own-checks``, after the top's
sign-off) all passed::

    flat: func/slow_1p08V_125C_eol          0.139       0.000       0.256       0.000
    flat: shift/fast_1p32V_m40C_eol        15.766       0.000       0.083       0.000
    flat: PASS
    clock: insertion 2.571 ns at u_top_bist.map_dout_in[17]$_DFF_PN0_/CLK against 5.100 ns: met
    clock: skew 0.503 ns against 0.700 ns: met
    clock: transition 0.279 ns at clkbuf_leaf_124_clk_router_regs/A against 0.500 ns: met
    clock: SRAM read capture over 26 SRAM clock pins with read data, worst margin 0.171 ns against 0.000 ns: met
    grid:     44.9%  psr_top VSS Metal1 0.449 mA/um on 0.26 um against 1 mA/um at (1470.090, 2105.460) to (1470.135, 2105.955)
    scan: PASS on psr_part psr_top

The flat check's worst hold is +0.083 ns and its worst setup +0.139 ns, both
above the goal's +0.05 ns. The densest grid segment rose from 30.4% to 44.9%
of its limit, on the same top VSS Metal1 rail near the north edge; the cause
was not looked into. The reset simulations, trunk report and floorplan
check passed as well.

Not done in this record: the partition's ``signoff run --release``
(a first run failed its coverage check because its compile was stopped from
outside while other runs were stopped; a second was running), and release
1.3 itself, which needs a clean clone of the current commit.
