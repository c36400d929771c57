top_tree_1
==========

The top rebuilt from its power grid with three changes against release 1.3
(run ``release_1_3``): a slew margin of 35% for the placement repair, a tree
stage that balances the top's registers against the partitions' registers,
and a ``VSS`` strap in the east channel. The partition is the one of
``release_1_3``, unchanged.

What was run
------------

- The top's stages from ``1_floorplan`` to ``6_final``, the stream and the
  picture, as ``flow/flow.mk`` runs them, in the working checkout. The flow
  was that of the commit that adds this record, except in two places that
  runs ``top_tree_2`` and ``top_tree_3`` changed: the repairs after placement
  kept a slew margin of 20%, and the branches were delayed by copies of their
  drivers in front of their loads. The partition's place and tree stages were also run again
  with the changed scripts in a folder of their own, and their databases have
  the same SHA-256 as those of ``release_1_3`` (``15c50a2c...`` and
  ``f6f180ec...``).
- ``signoff run signoff/psr_top.toml -j 8`` on the result, with the bench of
  commit f4c63c1.
- ``make clock-tree`` and ``make grid-current`` on the result and the
  partition of ``release_1_3``, and ``scripts/slew_report.tcl`` on sign-off's
  parasitics of both runs.

Data pin slew
-------------

In ``release_1_3`` the top's worst data pin was the input of
``crossing_buffer_20916575`` at 0.998 ns, on a net of the chip-link port's
reset tree. Placement's repair had left that net on an ``sg13g2_buf_1``
(``place10661``), which drove six registers beside it and two read registers
of the inbound map that placement moves to the map's halo edge, 375 um north
across the map. At the repair's 20% margin the net was fine on placement
estimates (0.766 ns against 0.8 ns). The route stage then split it beside the
map (0.776 ns on the routed wires), and the ECO rerouted it among 2,923 nets
of its first round, which took it to 0.998 ns. The ECO strengthens drivers
over 0.95 ns only once some pin is over 1 ns, so it left the net alone.

The repair now keeps a margin of 35% at the top's placement
(``repair_slew_margin``). The net's driver comes out as ``sg13g2_buf_2`` at
0.396 ns on placement estimates, and 16 ``sg13g2_buf_1`` of 1,971 became
``sg13g2_buf_2``. Placement WNS stayed at +0.647 ns.

Ten worst data pins at ``slow_1p08V_125C_eol`` on sign-off's parasitics
(``scripts/slew_report.tcl``), before and after:

.. list-table::
   :header-rows: 1

   * - ``release_1_3`` top
     - ns
     - ``top_tree_1`` top
     - ns
   * - ``crossing_buffer_20916575/A``
     - 0.998
     - ``ANTENNA_13/A``
     - 0.957
   * - ``u_chiplink.link_errors[9]/RESET_B``
     - 0.996
     - ``place11853/A``
     - 0.957
   * - ``u_chiplink.in_rdata[11]/RESET_B``
     - 0.996
     - ``ANTENNA_11/A``
     - 0.957
   * - ``u_chiplink.in_rdata[9]/RESET_B``
     - 0.996
     - ``place11854/A``
     - 0.956
   * - ``u_chiplink.in_rdata[10]/RESET_B``
     - 0.996
     - ``ANTENNA_14/A``
     - 0.956
   * - ``u_chiplink.link_errors[10]/RESET_B``
     - 0.996
     - ``ANTENNA_12/A``
     - 0.956
   * - ``u_chiplink.in_rdata[12]/RESET_B``
     - 0.995
     - ``u_xbar...g_slot[1].value[13]/D``
     - 0.955
   * - ``place10661/X``
     - 0.995
     - ``u_xbar...g_slot[2].value[13]/D``
     - 0.955
   * - ``place11768/A``
     - 0.964
     - ``fanout16130/X``
     - 0.955
   * - ``antenna_block_851/A``
     - 0.964
     - ``crossing_buffer_615550/A``
     - 0.864

The reset nets are gone from the list, but the new worst net misses the
0.95 ns aim by 7 ps. Its driver ``fanout16130`` is an ``sg13g2_buf_1`` that
the ECO's own repair put in front of two buffers, two crossbar registers and
four antenna diodes; the ECO's repair still kept the 20% margin. The margin is
therefore taken to every design repair of the top, placement to ECO, in run
``top_tree_2``.

The partition is unchanged, with its worst pin at 0.869 ns
(``crossing_buffer_106148/A``). It does rely on the ECO's strengthening: its
routed database has 66 pins over 1 ns, up to 1.327 ns, mostly register
outputs (``sg13g2_sdfrbpq_1``) into crossing buffers beside the trace banks,
and the ECO took 19 drivers up a size.

The top's clock tree
--------------------

The partition's timing views carry its clock latency: ``min_clock_tree_path``
and ``max_clock_tree_path`` of ``clk_router`` read 0.899 and 1.385 ns at
``slow_1p08V_125C_eol``. The tree stage takes the partitions' clock pins off
the clock net before ``clock_tree_synthesis`` and drives them from its own
legs, so the tree builder never sees that latency, and its leaf balance
skipped hardened blocks. It balanced the top's leaves against the top's own
late end, one buffer a round, within 0.3 ns. The routed ECO then aimed them at
the partitions' late end (clock pin arrival plus the partition's 1.738 ns)
within 0.2 ns, which left 290 leaves to delay.

The tree stage's estimates were also off. Before the trunk is drawn, the
platform's clock wire model reads the TopMetal1 trunk, branch and legs as
ordinary wires of 2.49 ohm/um, which put the top's registers about 0.5 ns late
in the stage's own session (2.574 ns, against 2.073 ns in a fresh session of
the saved database). The six leaves that every round delayed hang straight on
a tap (the tree buffers moved across the inbound map), 1.0 ns before the
others; one ``sg13g2_buf_4`` a round raised them, but six rounds could not
close the gap.

On the ``5_cts`` database of ``release_1_3``, against its routed wires, each
wire model was read relative to the partitions' clock pins:

.. list-table::
   :header-rows: 1

   * - Clock wire model in the estimate
     - Leaves' error, mean (ns)
     - Spread (ns)
   * - Platform's (2.49 ohm/um, 0.145 fF/um)
     - -0.090
     - 0.054
   * - Metal4 (0.63 ohm/um, 0.166 fF/um)
     - -0.014
     - 0.018
   * - Metal5 (0.68 ohm/um, 0.086 fF/um)
     - +0.097
     - 0.020

The routed clock nets below the trunk lie 65% on Metal2 and Metal3 and 25% on
Metal5 and TopMetal1, so Metal4's model is a fit, not a layer choice. The tree
stage now:

- times its clock nets on Metal4's model (``clock_wire_layer``);
- adds the taps' delay and draws the trunk and legs first, so that the
  balance sees the drawn nets as the later sessions do;
- aims at the later of the top's own late end and each partition's clock pin
  arrival plus 1.738 ns, within 0.15 ns (``leaf_balance_to_blocks``);
- delays whole branches first, level by level from the taps, with copies of
  each branch's driver up to the least gap below it, and then the leaves that
  remain, with the buffers for the whole gap in one round;
- balances the fabric clock after the router clock, aimed 0.1 ns after the
  router registers on this estimate (``fabric_balance_offset``), since the
  drawn TopMetal1 nets read as ideal wires.

A first trial that delayed leaves alone put 1,463 buffers into 1,044 leaves
and was stopped before routing. Delay buffers by stage::

    release_1_3  cts: clk_router round 0, mean 2.333 ns, late end 2.676 ns, 846 of 1116 leaves delayed
                 cts: clk_router round 1, mean 2.432 ns, late end 2.676 ns, 81 of 1116 leaves delayed
                 cts: clk_router round 5, mean 2.444 ns, late end 2.676 ns, 6 of 1116 leaves delayed
                 eco: round 1, 290 early leaves delayed, 305 delay buffers, 0 held back for setup
    top_tree_1   cts: branch level 11, late end 2.130 ns, 221 branches delayed by 243 buffers so far
                 cts: clk_router round 0, mean 2.038 ns, late end 2.130 ns (own 2.098 ns), 20 of 1116 leaves delayed by 35 buffers
                 cts: clk_router round 1, mean 2.042 ns, late end 2.130 ns (own 2.119 ns), 10 of 1116 leaves delayed by 10 buffers
                 eco: round 1, 0 early leaves delayed, 1 delay buffers, 0 held back for setup

The ECO's one buffer delays the inbound map's clock. On the routed wires,
before the ECO, no leaf lay more than 0.2 ns before the partitions' late end
of 2.328 ns (290 in ``release_1_3``), and the leaves' gaps ran from 0.041 to
0.184 ns (2nd to 98th percentile), against 0.057 to 0.258 ns.

Clock network of the top by group, from sign-off's power
(``scripts/power_breakdown.py``):

.. list-table::
   :header-rows: 1

   * - Group
     - ``release_1_3`` cells
     - mW
     - ``top_tree_1`` cells
     - mW
   * - Clock: tree buffers
     - 1,458
     - 7.785
     - 1,458
     - 8.439
   * - Clock: delay buffers, tree stage
     - 995
     - 0.906
     - 325
     - 2.584
   * - Clock: delay buffers, routed ECO
     - 305
     - 1.907
     - 1
     - 0.006
   * - Clock: dummy loads of the tree builder
     - 373
     - 0.446
     - 383
     - 0.448
   * - Clock: trunk, taps and legs
     - 10
     - 0.290
     - 10
     - 0.290
   * - Clock: clock gates
     - 149
     - 0.272
     - 149
     - 0.272
   * - Clock network together
     -
     - 11.606
     -
     - 12.039
   * - Router, sign-off ``power_mw``
     -
     - 36.458
     -
     - 36.942

The ECO's delay buffers had driven the registers of free-running leaves, so
their switching moves back to the tree buffers (+0.654 mW) once the leaves
need no ECO buffer. The 237 ``sg13g2_buf_16`` copies that delay whole
branches draw 1.622 mW, and the 45 leaf buffers 0.326 mW: most branches run at
the full clock rate, where a copy of a tree buffer in front of the branch's
load is costly, while in ``release_1_3`` the tree stage's 950 leaf buffers sat
mostly behind clock gates (0.284 mW). The router drew 0.484 mW more than in
``release_1_3``, over the goal. Run ``top_tree_3`` puts small buffers in front
of each branch driver's clock input instead.

Skew and insertion across both levels (``make clock-tree``, flat, at
``slow_1p08V_125C_eol``):

.. list-table::
   :header-rows: 1

   * - Figure
     - ``release_1_3``
     - ``top_tree_1``
   * - Top registers, earliest to latest (ns)
     - 2.320 to 2.571
     - 2.349 to 2.583
   * - Insertion, any sink (ns)
     - 2.571
     - 2.583
   * - Skew, registers and SRAM clock pins (ns)
     - 0.503
     - 0.512
   * - Skew, registers alone (ns)
     - 0.329
     - 0.341
   * - SRAM read capture margin (ns)
     - 0.171
     - 0.171
   * - Clock transition (ns)
     - 0.279
     - 0.289

The skew across the levels did not come down: its ends are the partitions'
trace bank clocks (2.071 ns) and the top's chip-link output registers, which
the tree now puts at the partitions' late end rather than below it.

The grid's north rail
---------------------

The ``VSS`` Metal1 rail of the top's north row had no supply via for 998 um,
from x = 1,441.4 um to its east end. The TopMetal1 pair pattern puts the east
channel's ``VSS`` strap 2.9 um from the east partitions, where pdngen drops
it, and pdngen's channel repair strap that stands in for it ends at the rail
below, at y = 2,098.5 um. The cells of the row east of the spine therefore
return their current along the rail to the last spine via. In ``release_1_3``
the worst segment, 28.8 um east of that via, carried 0.1167 mA, the sum of
the 41 drawing cells east of it to within 0.1 uA, 0.086 mA of it from five
clock leaf buffers. The rail's eight supply vias carried 0.7 to 67.1 uA, and
the row's cells drew 0.199 mA in all. The instance powers in sign-off's IR
input equal those of its power report. Sign-off's solver joins a cell's
``VSS`` pin shapes through its terminal links, so the rail current shows on
the 0.26 um pin finger of ``_16833_`` there, which the check judges: on the
0.44 um rail the same current is 26.5% of the limit, not 44.9%.

``flow/pdn_top.tcl`` now adds the east channel's ``VSS`` strap by itself,
mirrored from the west one, which feeds both end rails.
``scripts/grid_current.py --trace`` prints a net's worst segment with its
rail, the rail's supply vias and their currents, and the cells on either
side.

``make grid-current`` on this run::

    grid:     40.0%  psr_top VSS Metal1 0.400 mA/um on 0.26 um against 1 mA/um at (1470.090, 2105.460) to (1470.135, 2105.955)
    grid: VSS: 8 supply vias on the rail: 4.96 (0.0006 mA), 987.76 (0.0056 mA), 1063.36 (0.0111 mA), 1138.96 (0.0161 mA), 1290.16 (0.0314 mA), 1365.76 (0.0405 mA), 1441.36 (0.0596 mA), 2435.36 (0.0124 mA)
    grid: VSS: 994.0 um of the rail from 1441.36 to 2435.36 has no via
    grid: VSS: 41 drawing cells on the rail east of the segment take 0.1164 mA

The new strap takes 0.012 mA at the rail's east end, and the worst segment
falls from 44.9% to 40.0% of its limit (23.6% on the rail's width). The load
sits 30 to 260 um east of the spine and 770 um or more from the east channel,
so most of it still returns to the spine. Supply straps in the north channel
over the east partitions would feed it where it is; they were not tried.

Sign-off
--------

``signoff run signoff/psr_top.toml -j 8``::

    FAIL  goals        5 of 6 items passed, 0 s
            fail power_mw: 36.942 (at most 36.88)
    FAIL  record       19 of 20 items passed, 0 s
            fail excepted_endpoints: 2842, recorded as 2846 (within 0.02)
    figures: ... cell_area_um2=5.8214e+05 wire_length_um=2.2793e+06 power_mw=36.942 period_ns=8.5 setup_slack_ns=0.14172 hold_slack_ns=0.069657 ...
    SIGNOFF FAIL psr_top (not signed off): 29 passed; failed: goals, record; not applicable: frozen, rebuilt, faults

Every timing, electrical, layout and function check passed. The record check
compares the figures with those recorded by the last run with ``--record``,
which this run was not; four fewer end points are excepted, since the ECO and
repairs changed the netlist. Setup is +0.142 ns (+0.126 ns in
``release_1_3``) and hold +0.070 ns (+0.085 ns).

What failed or was not checked
------------------------------

- The router draws 36.942 mW, over the 36.88 mW goal, so the run is not
  signed off.
- The worst data pin is 0.957 ns, over the 0.95 ns aim (see above).
- The own checks other than ``clock-tree`` and ``grid-current`` were not run
  on this run, nor the partition's sign-off.

.. image:: top_tree_1.png
   :width: 400
