Top global route at the cluster link edges
==========================================

Run ``top_route_2`` took the top from its clock tree into global routing,
which did not end: after the tree the router ran out of its 30 extra
iterations and took the non-default rule off the clock trunk. A second
global route of the same database, stopped after five extra iterations,
wrote the congestion map:

.. code-block:: text

   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clock_trunk_branch
   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          110210         58849           53.40%             2 / 10 / 1245
   Metal3          188191         91938           48.85%             8 /  1 / 1364
   Metal4          269973        118590           43.93%             1 / 13 / 669
   Metal5          328720         42162           12.83%             4 /  5 / 365
   TopMetal1        73172         10395           14.21%             0 /  3 / 337
   Total           970266        321934           33.18%            15 / 32 / 3980

Of the 1,978 congested cells of the map, 1,870 lay within 100 um of the
west and east die edges, at the heights of the cluster link pins (y 400 to
700 um and 1,400 to 1,600 um). The spine held only 29, at the inner edge
of the partitions beside their configuration and BIST pins. The partition
placed its 68 cluster output pins at the minimum pitch of 1.26 um, in 85 um
of its 300 um region, and the top put a port, a port buffer and an antenna
diode in front of each. The 20 um channel between the partition and the die
edge has five rows, and 63 port buffers already filled it over that
length before the diodes came. The legalizer spread them along the
channel, so each net ran along the edge, and the router detoured the rest,
the clock trunk among them, over the partitions.

The fix is in the partition's floorplan: every pin group is now spread
evenly over its region in the order that the pin placer chose (cluster
outputs 4.46 um apart, cluster inputs 7.30 um, configuration 2.94 um and
BIST 1.68 um), and the top's ports follow the partition's pin span. The
port buffers and diodes then stand one to a pin, and each cluster link net
crosses the channel straight.

.. list-table::
   :header-rows: 1

   * - Run
     - Cluster output pitch (um)
     - Overflow
     - Extra iterations
   * - ``top_route_2``
     - 1.26
     - 3,980
     - 30, not converged
   * - ``top_final_1``
     - 4.46
     - 0
     - converged
