Partition detailed route across the first bank
==============================================

Run ``part_route_4`` sent the global routes of ``part_route_3``, overflow
included, to the detailed router, on the view that the SRAM's Metal4
obstruction leaves upright channels that the global router counts as
blocked. The router did not converge and was stopped in its ninth pass:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 708.
   [INFO DRT-0199]   Number of violations = 696.
   Viol/Layer      Metal4 Metal5
   Metal Spacing       46     40
   Short              593     17

The shorts lay over trace bank 0, where the bank's Metal4 supply and
obstruction leave no channel. The guides are therefore wrong and the
placement has to change.

The fix, in run ``part_route_5``, splits each net whose driver and load lie
on opposite sides of an SRAM, within its width, at a ``sg13g2_buf_4`` placed
20 um beside the SRAM on its open side. 182 nets were split. Each half then
fits a route through the open column, and the global route had no overflow.
