Top sign-off on the frozen RTL
==============================

Run ``top_final_4`` rebuilt the top from its clock tree stage on the
database of ``top_final_3``, with two changes: the tree stage buffers a
register clock pin that hangs far out on an inner tree net, and the ECO
judges the map pins against lower bars (0.35 ns and 40 fF on placement
estimates).

.. code-block:: text

   tree: clk_fabric registers at 2.219 ns, aimed at 2.189 ns
   tree: buffered u_chiplink.out_buffer_valid[0]$_DFFE_PN0P_/CLK beside its register
   cts: top registers at 2.639 ns, partition registers at 2.622 ns
   route: global route WNS 0.012 ns, TNS 0.000 ns, hold -0.012 ns
   eco: routed WNS 0.058 ns, TNS 0.000 ns, hold -0.081 ns
   eco: 29 SRAM pins buffered
   eco: 1797 nets rerouted
   eco: WNS 0.094 ns, TNS 0.000 ns, hold 0.100 ns at slow_1p08V_125C_eol and fast_1p32V_m40C_eol
   final: 0 router markers, 0 antenna violations

Global routing ended without overflow:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          110912         60731           54.76%             0 /  0 /  0
   Metal3          189612         91523           48.27%             0 /  0 /  0
   Metal4          271207        111221           41.01%             0 /  0 /  0
   Metal5          331034         38999           11.78%             0 /  0 /  0
   TopMetal1        73638         10652           14.47%             0 /  0 /  0

The whole sign-off run (``signoff run signoff/psr_top.toml -j 8 --record
--out build/signoff/psr_top``) gave ``SIGNOFF OPEN`` with 28 checks
passed, and electrical and levels open, both listed in ``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``top_final_2``
     - ``top_final_4``
   * - Setup at ``slow_1p08V_125C_eol`` (ns)
     - -0.096
     - +0.089
   * - Hold, worst corner and mode (ns)
     - -0.293 (shift)
     - +0.098
   * - Register clock pin slew at typical (ps, at most 150)
     - 100
     - 77
   * - Top register skew / port register skew (ns)
     - 0.680 / 0.516
     - 0.566 / 0.401
   * - Mean register clock latency (ns)
     - 2.91 (fabric)
     - 2.26
   * - DRC markers
     - 1 (M2.b)
     - 0
   * - Router shorts
     - 1 (Metal5)
     - 0
   * - Static IR drop
     - 0.290%
     - 0.162%
   * - Power (mW)
     - 41.5
     - 41.9

LVS, antennas, grid, macros, equivalence, gate-level simulation, coverage
(100% of lines, 99.3% of branches), mutants (90%, control 100%), crossings
and constraints pass. The open items:

.. code-block:: text

   slew/func/slow_1p08V_125C_eol 13 pins over; worst crossing_buffer_5415255/A 1.226 ns (at most 1)
   slew/func/typ_1p20V_25C u_chiplink.u_inbound_map.u_macro/A_DIN[1] 0.5279 ns (at most 0.476)
   capacitance/func/slow_1p08V_125C_eol u_chiplink.u_inbound_map.u_macro/A_DOUT[5] 73.36 fF (at most 64)
   levels psr_part: build/signoff/psr_part/report.json says OPEN

The ECO's reroute after 29 new map pin buffers lengthened nets that its
repair had already judged, so the split nets beside the maps now break the
1.0 ns data slew limit. The flow's own extraction after the ECO showed them
(up to 1.43 ns), but the stage has no second repair round. The trunk report
reads the branch at 1,802.0 of 1,834.1 um and the root trunk at 1,093.6 of
1,203.2 um on TopMetal1 at double width; the legs run on Metal5.

Checks across the levels
------------------------

The project's own checks ran on the sign-off data of ``part_final_5`` and
``top_final_4`` (both netlists and their extracted parasitics in one STA
session, the partition in all four places):

.. code-block:: text

   flat: mode/corner                  setup WNS   setup TNS    hold WNS    hold TNS
   flat: func/slow_1p08V_125C              0.345       0.000       0.306       0.000
   flat: func/slow_1p08V_125C_eol          0.136       0.000       0.269       0.000
   flat: func/fast_1p32V_m40C_eol          2.493       0.000       0.068       0.000
   flat: shift/slow_1p08V_125C_eol         9.170       0.000       0.269       0.000
   flat: shift/fast_1p32V_m40C_eol        15.790       0.000       0.068       0.000
   flat: PASS
   clock: insertion 3.512 ns against 5.100 ns: met
   clock: skew 1.580 ns against 0.700 ns: FAILED
   clock: transition 0.307 ns at u_part2/clkbuf_leaf_13_clk_router/A against 0.500 ns: met
   grid: all 532892 segments and via arrays within their DC limits
   scan: PASS, all 20 chains shift
   reset_sim: passed (final netlists of both levels)

The skew runs from 1.932 ns at a BIST register of the partition to 3.512 ns
at the trace unit's decay stage, which the partition's ECO clocks nine
buffers late for its setup. The top's own registers span 2.258 to
2.856 ns.

The routed top:

.. image:: psr_top.png
   :width: 400
