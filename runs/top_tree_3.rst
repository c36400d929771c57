top_tree_3
==========

The top of release 1.4: run ``top_tree_2`` with the branch delays of the
tree stage taken off the branches' loads and put in front of each branch
driver's clock input, as chains of ``sg13g2_buf_4``, and with no branch
delayed that carries an SRAM clock. The partition is that of ``release_1_3``.

What was run
------------

The top's stages from ``5_cts`` to ``6_final`` in a build folder of their
own, from the placed database of ``top_tree_2``, with the flow of commit
4cc7c95. Its placed and tree databases have the same SHA-256 as those of the
release run ``release_1_4`` (``ca3729b8...`` and ``dcd57c5a...``), and
``scripts/compare_builds.py`` compares the rest in run record
``release_1_4``, whose sign-off and own checks read the same data.

Why the branches moved
----------------------

In ``top_tree_1`` the 237 ``sg13g2_buf_16`` copies that delayed whole
branches drew 1.622 mW, since each drove the branch's whole load at the full
clock rate, and the router came to 36.942 mW. A buffer in front of the
driver's input switches only that input. Its delay is measured on each
level's buffers for the next level, 0.124 to 0.227 ns. A first trial delayed
the north tap's whole subtree by nine buffers, which carries the maps' clock
buffers, and left the outbound map's clock 0.112 ns before its earliest read
register (0.3 ns asked); a net that carries an SRAM clock is no longer
delayed as a branch. Delay buffers by stage::

    cts: branch level 11, late end 2.130 ns, 65 branches delayed by 115 buffers so far, 0.167 ns a buffer
    cts: clk_router round 0, mean 2.048 ns, late end 2.130 ns (own 2.120 ns), 18 of 1116 leaves delayed by 21 buffers
    cts: clk_router round 1, mean 2.050 ns, late end 2.130 ns (own 2.120 ns), 5 of 1116 leaves delayed by 5 buffers
    cts: u_chiplink.u_outbound_map.u_macro clocked at 1.638 ns after 9 delay buffers, its earliest read register at 2.011 ns
    cts: u_chiplink.u_inbound_map.u_macro clocked at 1.643 ns after 9 delay buffers, its earliest read register at 2.014 ns
    eco: round 1, 0 early leaves delayed, 1 delay buffers, 0 held back for setup

The routed ECO adds one delay buffer, to the inbound map's clock, and
delays no leaf.

Data pin slew
-------------

Worst data pins at ``slow_1p08V_125C_eol`` on the routed wires, before the
ECO (``scripts/slew_report.tcl`` on the flow's extraction)::

    slew: place11482/A                                                 1.053 ns  driver sg13g2_sdfrbpq_1
    slew: u_chiplink.link_errors[4]$_DFFE_PN0P_/SCD                    1.051 ns  driver sg13g2_sdfrbpq_1
    slew: sram_pin_driver_10613046/A                                   1.051 ns  driver sg13g2_sdfrbpq_1
    slew: u_top_bist.map_bist_bm[5]$_DFF_PN0_/Q                        1.051 ns  driver sg13g2_sdfrbpq_1
    slew: u_part0/seq_step[2]                                          0.998 ns  driver sg13g2_buf_1
    slew: antenna_block_315/A                                          0.998 ns  driver sg13g2_buf_1
    slew: place11522/X                                                 0.994 ns  driver sg13g2_buf_1
    slew: u_part1/cfg_wdata[7]                                         0.992 ns  driver sg13g2_buf_1
    slew: antenna_block_602/A                                          0.992 ns  driver sg13g2_buf_1
    slew: place10222/X                                                 0.990 ns  driver sg13g2_buf_1

The routed database still has four pins over 1 ns. One net is the output
of the BIST register ``u_top_bist.map_bist_bm[5]``, which feeds a buffer, a
scan input in the chip-link strip and the outbound map's pin driver at the
halo edge; the flop has no larger size. The others are partition inputs
driven by ``sg13g2_buf_1`` from placement, whose antenna diodes the route
stage adds beside the partition's pins. The routed ECO's pin rule took four
drivers a size up over its two rounds, and its repair at the 35% margin
took the rest::

    eco: routed, 0 router markers: slew 4, load 0, fanout 0, setup 0, hold 55, sram 0, clock 0, skew 1; WNS 0.116 ns, hold -0.162 ns
    eco: place11522 from sg13g2_buf_2 to sg13g2_buf_4 for u_part0/seq_step[2] at 0.277 ns
    eco: place10222 from sg13g2_buf_2 to sg13g2_buf_4 for u_part1/cfg_wdata[7] at 0.272 ns
    eco: round 1, 0 router markers: slew 3, load 0, fanout 0, setup 0, hold 0, sram 0, clock 0, skew 0; WNS 0.109 ns, hold 0.096 ns
    eco: round 2, 0 SRAM inputs and 0 outputs buffered, 0 clock drivers strengthened or split, 2 drivers of slow pins strengthened, 76 nets rerouted
    eco: kept round 2 with 0 router markers, slew 0, load 0, fanout 0, setup 0, hold 0, sram 0, clock 0, skew 0

So the top's slews still rely on the ECO for these nets: the placement
margin removed the reset nets of ``release_1_3``, but not nets whose load
the route stage adds or whose driver cannot grow. On the final database the
worst pin is 0.768 ns on the flow's extraction, at a crossing buffer behind
a hold delay cell (sign-off's figures are in Results).

Results
-------

Sign-off of the same databases in the release run (``release_1_4``)::

    SIGNOFF PASS psr_top: 30 passed; not applicable: frozen, rebuilt, faults, record
    figures: ... cell_area_um2=5.7281e+05 wire_length_um=2.2734e+06 power_mw=36.087 period_ns=8.5 setup_slack_ns=0.10351 hold_slack_ns=0.095892 ...

Ten worst data pins at ``slow_1p08V_125C_eol`` on sign-off's parasitics
(``make slew-report``)::

    slew: crossing_buffer_815365/A                                     0.768 ns  driver sg13g2_dlygate4sd3_1
    slew: sram_pin_driver_14313083/A                                   0.767 ns  driver sg13g2_dlygate4sd3_1
    slew: hold16098/X                                                  0.766 ns  driver sg13g2_dlygate4sd3_1
    slew: crossing_buffer_515362/A                                     0.673 ns  driver sg13g2_dlygate4sd3_1
    slew: _10218_/A                                                    0.672 ns  driver sg13g2_a221oi_1
    slew: _10214_/Y                                                    0.672 ns  driver sg13g2_a221oi_1
    slew: sram_pin_driver_13713077/A                                   0.671 ns  driver sg13g2_dlygate4sd3_1
    slew: hold16103/X                                                  0.671 ns  driver sg13g2_dlygate4sd3_1
    slew: crossing_buffer_9815455/A                                    0.656 ns  driver sg13g2_buf_1
    slew: ANTENNA_51/A                                                 0.656 ns  driver sg13g2_buf_1

Sign-off's worst pin is the same 0.768 ns at both slow corners, and no pin
of either level is over 0.95 ns at any corner.

Clock network of the top by group (``scripts/power_breakdown.py``):

.. list-table::
   :header-rows: 1

   * - Group
     - ``release_1_3`` cells
     - mW
     - ``top_tree_1`` cells
     - mW
     - ``release_1_4`` cells
     - mW
   * - Clock: tree buffers
     - 1,458
     - 7.785
     - 1,458
     - 8.439
     - 1,458
     - 8.618
   * - Clock: delay buffers, tree stage
     - 995
     - 0.906
     - 325
     - 2.584
     - 192
     - 1.545
   * - Clock: delay buffers, routed ECO
     - 305
     - 1.907
     - 1
     - 0.006
     - 1
     - 0.006
   * - Clock: dummy loads, trunk, taps, legs and gates
     - 532
     - 1.008
     - 542
     - 1.010
     - 542
     - 1.010
   * - Router, sign-off ``power_mw``
     -
     - 36.458
     -
     - 36.942
     -
     - 36.087

The router draws 0.371 mW less than in release 1.3, against the goal of
36.88 mW. The tree stage's 192 delay buffers are the 115 branch buffers, 26
leaf buffers, three buffers behind the taps, 18 SRAM clock delay buffers, 11
fabric clock delay buffers and the tree builder's own 19.

Figures beside ``release_1_3`` (sign-off and ``make clock-tree``):

.. list-table::
   :header-rows: 1

   * - Figure
     - ``release_1_3``
     - ``release_1_4``
   * - Setup at ``slow_1p08V_125C_eol`` (ns)
     - +0.126
     - +0.104
   * - Hold, worst corner and mode (ns)
     - +0.085
     - +0.096
   * - Port register skew (ns)
     - 0.145
     - 0.101
   * - Clock pin slew at typical (ps, at most 150)
     - 81.4
     - 113.8
   * - Top registers across the levels (ns)
     - 2.320 to 2.571
     - 2.375 to 2.552
   * - Skew across both levels (ns)
     - 0.503
     - 0.488
   * - Worst data pin slew (ns)
     - 0.998
     - 0.768
   * - Static IR drop (%)
     - 0.266
     - 0.238
   * - Grid current, worst segment
     - 44.9%
     - 40.4%

The top's clock pin slew at typical rose from 81.4 to 113.8 ps, within the
150 ps limit; where on the tree it lies was not traced.

What was not checked
--------------------

The run itself went to the final database only; its sign-off, own checks
and stream are those of the release run, whose databases equal it.

.. image:: top_tree_3.png
   :width: 400
