Top to GDS
==========

Run ``top_final_1`` took the top from the floorplan to GDS on the abstract
of the routed partition of ``part_final_2``. With the partition's pins
spread (:doc:`top_route_2`), the global route ended without overflow:

.. code-block:: text

   Metal2          111035         62713           56.48%             0 /  0 /  0
   TopMetal1        73871          9202           12.46%             0 /  0 /  0
   Total           978554        316687           32.36%             0 /  0 /  0

It still needed extra iterations, in which it took the non-default rule off
``clock_trunk_branch`` and both legs (GRT-0273). The legs are horizontal,
and TopMetal1 is the top's upright layer, so the router can only take them
on Metal5. The TopMetal1 legs of the plan, over gaps in the spine's supply
straps, need pre-routed wires, which this run does not have.

The tree stage now balances the top's own registers against the
partitions' registers. The legs reach the partition clock pins first, and
the partition adds its own mean latency (1.39 ns for the views of
``part_final_2``), so one buffer at a time goes in after every tap until the
top's mean meets it:

.. code-block:: text

   cts: top registers at 3.733 ns, partition registers at 3.910 ns
   cts: top registers at 3.896 ns, partition registers at 3.910 ns

The SRAM maps hang on their nearest taps as in the partition. The detailed
route ended on one short that it could not remove:

.. code-block:: text

   violation type: Short
   	srcs: inst:u_part3 net:clock_trunk_leg_0
   	bbox = (1497.1200, 304.7200) - (1497.8000, 304.7600) on Layer Metal5

The leg's 0.4 um wire reaches the partition's clock pin (y 304.76 to
306.76 um) on a track that clips the abstract's obstruction just below the
pin by 0.04 um. The partition's clock pin has to sit on a Metal5 track of
the top's grid with room for the double-width wire, in both the plain and
the mirrored copies.

The top's ECO then ran on the views of ``part_final_3``, whose registers'
mean latency is 1.51 ns, so the top's registers now lead the partitions'
by about 0.12 ns. The settings carry 1.51 ns for the next build. The top's
stages before the ECO were built on the earlier views, so a later ``make``
rebuilds the top from its floorplan.

The final database (``6_final.odb``) and its GDS, with the partition's
layout merged, were written, and the flow's own timing of them at
``slow_1p08V_125C_eol`` read:

.. code-block:: text

   eco: routed WNS -0.372 ns, TNS -0.753 ns, hold -0.107 ns
   final: 2 router markers, 0 antenna violations
   final: mean register clock arrival 2.453 ns
   final: WNS -0.085 ns, TNS -0.085 ns, hold 0.093 ns at slow_1p08V_125C_eol

The tree stage had measured the top's registers at 3.90 ns on placement
parasitics, against 2.45 ns on the routed wires. The two figures are not
yet reconciled, and the balance above rests on the first.

The trunk report fails. The trunk from the root to the centre buffer runs
on TopMetal1 at double width, but the branch and both legs lost their rule
in global routing and were routed on Metal2 to Metal5 at single width, the
legs with long detours:

.. code-block:: text

   trunk: clock_trunk_leg_1 2114.0 um, 0.0 um on TopMetal1 at double width
   trunk: clock_trunk_leg_0 2058.1 um, 0.0 um on TopMetal1 at double width
   trunk: clock_trunk_branch 2792.5 um, 0.0 um on TopMetal1 at double width
   trunk: clock_trunk 1057.2 um, 1050.8 um on TopMetal1 at double width
   trunk: 4 nets, 33 segments, 23 via landings under 5.0 um
   trunk: FAILED, 32 segments off TopMetal1 or under double width

The branch and legs have to be drawn as fixed TopMetal1 wires, with the
spine's TopMetal1 straps cut at the leg heights and fed from TopMetal2, as
the plan describes, before the router sees the rest.

The routed top:

.. image:: psr_top.png
   :width: 400

Sign-off of the timing and layout groups
----------------------------------------

The whole sign-off run of this database did not complete, so the groups
timing and layout were run alone (``signoff run signoff/psr_top.toml --only
timing,layout``), and structure and crossings apart. Placement, antennas,
grid, parasitics, corners, macros, exceptions, constraints, power (39.8 mW)
and IR drop (0.170%) pass. The misses:

.. code-block:: text

   setup/func/slow_1p08V_125C_eol -0.012134 ns, chiplink_in_valid to u_chiplink.chiplink_in_ready
   hold/func/fast_1p32V_m40C_eol -0.010924 ns, u_part3/cfg_rdata[7] to u_cdc_bridge.fabric_rdata[7]; 7 endpoints
   hold/shift/slow_1p08V_125C_eol -1.572 ns, u_ahb_slave.bridge_addr[12] to u_cfg_master.addr_q[12]; 51 endpoints
   slew/typ_1p20V_25C 167.22 ps (at most 150), u_chiplink.out_buffer_valid[0]/CLK
   slew/func/slow_1p08V_125C_eol 31 pins over; worst crossing_buffer_10315673/A 1.934 ns

The shift-mode hold misses are the bridge's crossing fields: in ``shift``
both clock ports carry ``clk_scan``, so the fabric-to-router fields become
paths of one clock with no hold repair behind them. The checks drc and lvs,
run alone, gave a clean LVS and one DRC marker:

.. code-block:: text

   fail rule/M2.b: 1 of '5.17. M2.b: Min. Metal2 space or notch: 0.21 um.' at (953.57, 0.41) in psr_top

The function group has not run on the top's layout.
