Runs
====

Each row is one run of the flow that decided something. Timing is at
``slow_1p08V_125C_eol`` (setup) and the worse of the two aged corners (hold),
in ns, from the flow's own reports unless the run went through sign-off. Area
is the design area with the SRAMs. A dash means that the run did not reach
the figure.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area (um2)
     - Date
   * - ``part_place_1``
     - psr_part
     - placement
     - 0.177
     - 0.000
     - -
     - -
     - -
     - 547,097 (60%)
     - 2026-12-22
   * - ``part_place_2``
     - psr_part
     - placement (trace banks read into their own registers)
     - -0.035
     - -0.069
     - -
     - -
     - -
     - -
     - 2026-12-22
   * - ``top_place_2``
     - psr_top
     - placement (``XBAR_DEPTH`` 6, partition abstract)
     - 0.219
     - 0.000
     - -
     - -
     - -
     - -
     - 2026-12-22
   * - ``part_cts_1`` (:doc:`part_cts_1`)
     - psr_part
     - clock tree
     - 0.067
     - 0.000
     - 0.024
     - -
     - -
     - -
     - 2026-12-22
   * - ``part_route_1`` (:doc:`part_route_1`)
     - psr_part
     - global route, stopped
     - -
     - -
     - -
     - 666
     - -
     - -
     - 2026-12-22
   * - ``part_route_2``
     - psr_part
     - global route, stopped
     - -
     - -
     - -
     - 627
     - -
     - -
     - 2026-12-22
   * - ``part_route_3``
     - psr_part
     - global route repair, stopped (GRT-0232)
     - -1.123
     - -9.890
     - -0.030
     - 573
     - -
     - -
     - 2026-12-22
   * - ``part_cts_2`` (:doc:`part_cts_1`)
     - psr_part
     - clock tree
     - 0.004
     - 0.000
     - 0.030
     - -
     - -
     - -
     - 2026-12-22
   * - ``part_route_4`` (:doc:`part_route_4`)
     - psr_part
     - detailed route, stopped
     - -0.751
     - -16.900
     - -0.110
     - 532
     - 696
     - -
     - 2026-12-22
   * - ``part_final_1`` (:doc:`part_final_1`)
     - psr_part
     - GDS, sign-off
     - -1.222
     - -33.43
     - -0.145
     - 0
     - 0 (router)
     - 547,097 (60%)
     - 2026-12-22
   * - ``part_final_2`` (:doc:`part_final_2`)
     - psr_part
     - GDS, sign-off
     - -0.556
     - -
     - 0.023
     - 0
     - 0 (router)
     - 571,644 (62%)
     - 2026-12-22
   * - ``part_final_3`` (:doc:`part_final_3`)
     - psr_part
     - ECO, GDS, sign-off
     - -0.236
     - -0.733
     - -0.040
     - 0
     - 0 (router)
     - 572,734 (62%)
     - 2026-12-22
   * - ``top_route_1``
     - psr_top
     - global route repair, stopped (GRT-0232)
     - -0.361
     - -4.792
     - -1.551
     - 0
     - -
     - -
     - 2026-12-22
   * - ``top_route_2`` (:doc:`top_route_2`)
     - psr_top
     - global route, stopped
     - -
     - -
     - -
     - 3,980
     - -
     - -
     - 2026-12-22
   * - ``top_final_1`` (:doc:`top_final_1`)
     - psr_top
     - ECO, GDS
     - -0.085
     - -0.085
     - 0.044
     - 0
     - 1 (router, 2 markers)
     - 4,464,625 (87%)
     - 2026-12-22
   * - ``part_final_4`` (:doc:`part_final_4`)
     - psr_part
     - sign-off, FAIL
     - -0.490
     - -3.169
     - 0.022
     - 0
     - 0
     - 563,536 (60.7%)
     - 2026-12-23
   * - ``top_final_2`` (:doc:`top_final_2`)
     - psr_top
     - sign-off, FAIL
     - -0.096
     - -0.332
     - -0.293 (shift)
     - 0
     - 1
     - 4,458,563
     - 2026-12-23
   * - ``part_final_5`` (:doc:`part_final_5`)
     - psr_part
     - sign-off, OPEN
     - 0.138
     - 0.000
     - 0.068
     - 0
     - 0
     - 566,749 (61.2%)
     - 2026-12-23
   * - ``top_final_3`` (:doc:`top_final_3`)
     - psr_top
     - sign-off stopped in DRC
     - 0.088 (flow)
     - 0.000
     - 0.098 (flow)
     - 0
     - -
     - -
     - 2026-12-23
   * - ``top_final_4`` (:doc:`top_final_4`)
     - psr_top
     - sign-off, OPEN
     - 0.089
     - 0.000
     - 0.098
     - 0
     - 0
     - 4,460,026 (86.9%)
     - 2026-12-23
   * - ``part_place_3`` (:doc:`part_place_3`)
     - psr_part
     - placement and scratch routes (decay stage trials)
     - 0.390 to 1.342 (decay stage)
     - -
     - -
     - 1,239 (region trial)
     - -
     - -
     - 2026-12-23
   * - ``part_final_6`` (:doc:`part_final_6`)
     - psr_part
     - sign-off, FAIL (a pending row with nothing under it), clocks open
     - 0.136
     - 0.000
     - 0.076
     - 0
     - 0
     - 570,088 (61.6%)
     - 2026-12-23
   * - ``part_final_7`` (:doc:`part_final_7`)
     - psr_part
     - sign-off, OPEN (release 1.0)
     - 0.073
     - 0.000
     - 0.045
     - 0
     - 0
     - 570,432 (61.6%)
     - 2026-12-23
   * - ``top_final_5`` (release 1.0)
     - psr_top
     - sign-off, FAIL (routing, DRC, LVS, clocks)
     - 0.078
     - 0.000
     - 0.081
     - 1,116
     - 68 router markers, 11 DRC
     - 4,464,137 (87.0%)
     - 2026-12-23
   * - ``part_final_8`` (:doc:`part_final_8`)
     - psr_part
     - sign-off, PASS
     - 0.095
     - 0.000
     - 0.091
     - 0
     - 0
     - 570,536 (61.7%)
     - 2026-12-23
   * - ``top_final_6`` (:doc:`top_final_6`)
     - psr_top
     - sign-off stopped in DRC; electrical open
     - 0.069 (flow)
     - 0.000
     - 0.091 (flow)
     - 156
     - 0 router markers
     - -
     - 2026-12-23
   * - ``top_route_7`` (:doc:`top_final_6`)
     - psr_top
     - global route (region adjustment beside the maps), stopped
     - -1.192 (global route)
     - -1.358
     - -0.265
     - 690
     - -
     - -
     - 2026-12-23
   * - ``top_final_8`` (:doc:`top_final_8`)
     - psr_top
     - sign-off, PASS
     - 0.039
     - 0.000
     - 0.096
     - 0
     - 0
     - 4,483,526 (87.3%)
     - 2026-12-23
   * - ``part_final_9`` (release 1.1)
     - psr_part
     - sign-off, PASS, from a clean clone of commit 15dbb72
     - 0.095
     - 0.000
     - 0.091
     - 0
     - 0
     - 570,536 (61.7%)
     - 2026-12-23
   * - ``top_final_9`` (release 1.1)
     - psr_top
     - sign-off, PASS, from a clean clone of commit 15dbb72
     - 0.039
     - 0.000
     - 0.096
     - 0
     - 0
     - 4,483,526 (87.3%)
     - 2026-12-23
   * - ``part_final_10`` (:doc:`part_final_11`)
     - psr_part
     - ECO and final stage, the flow of ``part_final_8`` rebuilt (flow's figures)
     - 0.095
     - 0.000
     - 0.100
     - -
     - 0
     - -
     - 2026-12-24
   * - ``part_trial_1`` (:doc:`part_final_11`)
     - psr_part
     - clock tree stage (separate build folder)
     - -
     - -
     - -
     - -
     - -
     - -
     - 2026-12-24
   * - ``part_trial_2`` (:doc:`part_final_11`)
     - psr_part
     - routing (separate build folder, flow's figures)
     - 0.043
     - 0.000
     - -0.258
     - -
     - -
     - -
     - 2026-12-24
   * - ``part_trial_3`` (:doc:`part_final_11`)
     - psr_part
     - routing (separate build folder, flow's figures)
     - 0.069
     - 0.000
     - -0.255
     - -
     - -
     - -
     - 2026-12-24
   * - ``part_trial_4`` (:doc:`part_final_11`)
     - psr_part
     - final stage (separate build folder, flow's figures)
     - 0.097
     - 0.000
     - 0.239
     - -
     - 0
     - -
     - 2026-12-24
   * - ``part_final_11`` (:doc:`part_final_11`)
     - psr_part
     - sign-off, PASS
     - 0.087
     - 0.000
     - 0.100
     - 0
     - 0
     - 568,433 (61%)
     - 2026-12-24
   * - ``top_final_10`` (:doc:`top_final_12`)
     - psr_top
     - routing, stopped in the ECO (flow's figures)
     - -0.602
     - -3.363
     - -0.652
     - -
     - -
     - -
     - 2026-12-24
   * - ``top_trial_1`` (:doc:`top_final_12`)
     - psr_top
     - ECO on ``part_final_10``'s partition, five pins over the slew limit left (separate build folder, flow's figures)
     - 0.040
     - 0.000
     - 0.100
     - -
     - 0
     - -
     - 2026-12-24
   * - ``top_final_11`` (:doc:`top_final_12`)
     - psr_top
     - routing, stopped in the ECO (flow's figures)
     - -0.256
     - -0.512
     - -0.387
     - -
     - -
     - -
     - 2026-12-24
   * - ``top_final_12`` (:doc:`top_final_12`)
     - psr_top
     - sign-off, PASS, after the trim stage
     - 0.153
     - 0.000
     - 0.092
     - 0
     - 0
     - 4,469,147 (87%)
     - 2026-12-24
   * - ``release_1_2`` (:doc:`release_1_2`)
     - psr_part
     - sign-off, PASS, and ``--release`` PASS; clean clone
     - 0.087
     - 0.000
     - 0.100
     - 0
     - 0
     - 947,427 die
     - 2026-12-24
   * - ``release_1_2`` (:doc:`release_1_2`)
     - psr_top
     - sign-off, PASS; clean clone
     - 0.153
     - 0.000
     - 0.092
     - 0
     - 0
     - 4,469,147 (87%)
     - 2026-12-24
   * - ``part_power_trial_2`` (:doc:`power_1_3`)
     - psr_part
     - final stage, ECO trial 3; sign-off timing and clock checks PASS
     - 0.139
     - 0.000
     - 0.102
     - 0
     - 0
     - -
     - 2026-12-24
   * - ``top_power_trial_1`` (:doc:`power_1_3`)
     - psr_top
     - routing, on release 1.2's partition views (flow's figures)
     - -0.331
     - -0.672
     - -0.506
     - -
     - -
     - -
     - 2026-12-24
   * - ``release_1_3_a`` (:doc:`power_1_3`)
     - psr_part
     - sign-off, PASS; clean clone; 4.552 mW
     - 0.139
     - 0.000
     - 0.102
     - 0
     - 0
     - 947,427 die
     - 2026-12-24
   * - ``release_1_3_a`` (:doc:`power_1_3`)
     - psr_top
     - ECO, stopped: the ECO kept the routed database (flow's figures)
     - -0.019
     - -0.026
     - -0.202
     - -
     - -
     - -
     - 2026-12-24
   * - ``top_power_2`` (:doc:`power_1_3`)
     - psr_top
     - sign-off, PASS, on the partition of ``release_1_3_a``; 36.458 mW
     - 0.126
     - 0.000
     - 0.085
     - 0
     - 0
     - 4,478,574 (87%)
     - 2026-12-24
   * - ``release_1_3`` (:doc:`release_1_3`)
     - psr_part
     - sign-off, PASS, and ``--release`` PASS; clean clone; 4.552 mW
     - 0.139
     - 0.000
     - 0.102
     - 0
     - 0
     - 947,427 die
     - 2026-12-25
   * - ``release_1_3`` (:doc:`release_1_3`)
     - psr_top
     - sign-off, PASS, and ``--release`` PASS; clean clone; 36.458 mW
     - 0.126
     - 0.000
     - 0.085
     - 0
     - 0
     - 4,478,574 (87%)
     - 2026-12-25
   * - ``top_tree_1`` (:doc:`top_tree_1`)
     - psr_top
     - sign-off, FAIL: power 36.942 mW over the 36.88 mW goal; on the partition of ``release_1_3``
     - 0.142
     - 0.000
     - 0.070
     - 0
     - 0
     - 4,470,819 (87%)
     - 2026-12-25
   * - ``top_tree_2`` (:doc:`top_tree_2`)
     - psr_top
     - final database, not signed off; slews read on the flow's extraction; flow's figures
     - 0.244
     - 0.000
     - 0.315
     - 0
     - 0
     - 4,471,593 (87%)
     - 2026-12-25
   * - ``part_slew_1`` (:doc:`part_slew_1`)
     - psr_part
     - routed ECO, not kept; 51 pins over 1 ns before the ECO; flow's figures
     - 0.048
     - 0.000
     - 0.040
     - -
     - 0
     - -
     - 2026-12-25
   * - ``top_tree_3`` (:doc:`top_tree_3`)
     - psr_top
     - final database; sign-off, PASS, of the same databases in ``release_1_4``; 36.087 mW
     - 0.104
     - 0.000
     - 0.096
     - 0
     - 0
     - 4,461,497 (87%)
     - 2026-12-25
   * - ``release_1_4`` (:doc:`release_1_4`)
     - psr_part
     - sign-off, PASS, and ``--release`` PASS; clean clone; 4.552 mW
     - 0.139
     - 0.000
     - 0.102
     - 0
     - 0
     - 947,427 die
     - 2026-12-25
   * - ``release_1_4`` (:doc:`release_1_4`)
     - psr_top
     - sign-off, PASS, and ``--release`` PASS; clean clone; 36.087 mW
     - 0.104
     - 0.000
     - 0.096
     - 0
     - 0
     - 4,461,497 (87%)
     - 2026-12-25
   * - ``repair_1`` (:doc:`repair_1`)
     - psr_part
     - sign-off, PASS; and ``--release`` PASS; Metal5 straps over the logic; 4.560 mW
     - 0.174
     - 0.000
     - 0.099
     - 0
     - 0
     - 947,427 die
     - 2026-12-25
   * - ``repair_1`` (:doc:`repair_1`)
     - psr_top
     - sign-off, PASS; and ``--release`` PASS; AHB slave's reset repair; 36.026 mW
     - 0.168
     - 0.000
     - 0.095
     - 0
     - 0
     - 4,461,033 (87%)
     - 2026-12-25

``part_final_1`` to ``part_final_9``, ``part_final_11``, ``top_final_2``,
``top_final_4`` and the later top runs that reached sign-off give sign-off's
figures (extracted, maximum RC), hold at the worst corner and mode. Rows
marked flow's figures give the flow's last report of that run. The flow's own extraction of
``part_final_1`` read a WNS of 0.512 ns and a hold of -0.614 ns, because it
wrote the SPEF without reading it back. ``top_final_1`` gives the flow's
figures after its ECO, on the partition's abstract views, which are
estimates. ``top_route_1`` ran on the abstract of the placed partition, whose
timing model has no clock latency, so its hold figure shows only that the
abstract was stale.

The routed partition and top:

.. image:: psr_part.png
   :width: 400

.. image:: psr_top.png
   :width: 400
