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

``part_final_1`` gives sign-off's figures (extracted, maximum RC). The flow's
own extraction of the same database read a WNS of 0.512 ns and a hold of
-0.614 ns. ``top_route_1`` ran on the abstract of the placed partition, whose
timing model has no clock latency, so its hold figure shows only that the
abstract was stale.

The routed partition:

.. image:: psr_part.png
   :width: 400
