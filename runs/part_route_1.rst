Partition global route against the first bank
=============================================

Run ``part_route_1`` was the first global route of the partition after the
clock tree, with the layer adjustments of 0.65 on Metal2, 0.5 on Metal3 and
0.15 on Metal4 and Metal5. It stopped with overflow:

.. code-block:: text

   Metal2           52660         22780           43.26%             0 /  1 / 133
   Metal4          128872         30531           23.69%             0 /  1 / 532
   Total           429214        127812           29.78%             1 /  2 / 666
   [ERROR GRT-0116] Global routing finished with congestion.

Every overflow marker lay inside trace bank 0 (x 0 to 700 um, y 440 to
580 um), on nets such as ``u_trace.bank_data[9]``, whose register sits above
the bank and whose multiplexer sits below it. Nothing can run upright over an
SRAM below Metal5, and the global router took no detour through the 210 um
column east of the bank.

Run ``part_route_2`` lowered the adjustments to 0.5, 0.5, 0.1 and 0.1. The
overflow stayed on the same nets, so the layers were not the cause. Run
``part_route_3`` let the global router keep the overflow for the detailed
router, which stopped in the first repair (GRT-0232, congestion too high in
the incremental route). Run ``part_route_4`` skipped that repair and reached
detailed routing, which did not converge (see the record of that run).

.. list-table::
   :header-rows: 1

   * - Run
     - Adjustments (Metal2 to Metal5)
     - Overflow
   * - ``part_route_1``
     - 0.65, 0.5, 0.15, 0.15
     - 666
   * - ``part_route_2``
     - 0.5, 0.5, 0.1, 0.1
     - 627
   * - ``part_route_5``
     - 0.5, 0.5, 0.1, 0.1, with crossing nets split
     - 0
