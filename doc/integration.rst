Pelister-SR integration notes
=============================

These notes are for the chip team that places ``psr_top`` in the neuromorphic
sensor processor. The router's behaviour is given in the specification and its
ports and registers in the interface document.

Views
-----

``make handoff`` builds every hand-off view into ``build/handoff`` from a clean
checkout.

.. list-table::
   :header-rows: 1

   * - View
     - Files
   * - GDS
     - ``psr_top.gds``, ``psr_part.gds``
   * - Abstract
     - ``psr_top.lef``, ``psr_part.lef``
   * - Timing models
     - ``psr_part_<corner>.lib`` for the five corners
   * - Netlists
     - ``psr_top.v``, ``psr_part.v`` (final, with scan)
   * - Parasitics
     - ``psr_top_<corner>.spef``, ``psr_part_<corner>.spef``
   * - Constraints
     - ``psr_top.sdc``, ``psr_part.sdc`` (both modes, chosen by ``SIGNOFF_MODE``)
   * - Grade rules
     - ``scripts/grade_setup.tcl`` and what it builds in ``build/grade``
   * - Trunk report
     - ``trunk_report_psr_top.txt``, ``trunk_report_psr_part.txt``

The grade set-up script reads the installed kit and writes the aging derate,
the transition limits and the clock trunk rule into ``build/grade``. The
constraints source these files, so you must run it (``make grade``) before you
read the constraints in your own tools.

Clocks and resets
-----------------

``clk_router`` and ``clk_fabric`` enter on the south edge and must be
asynchronous to each other. The router clock shares its root with the clusters,
and the router's insertion delay from the ``clk_router`` port to any sink is
at most 5.1 ns, so you can balance the clusters to it. In mode ``shift`` both
clock ports carry the 25 MHz scan clock.

Both resets are asserted asynchronously and must stay low for at least
53.3 ns. Release them in any order. ``ts_ready`` rises about 265 router cycles
after the router reset is released, once every partition has cleared its
trace banks.

``bist_mode`` may change only while ``rst_router_n`` is low. ``test_mode`` is a
static strap, low in functional operation.

Pins
----

The cluster links of partitions 0 and 2 leave the west edge and those of
partitions 1 and 3 the east edge, each group in front of its partition. The
chip link leaves the north edge. AHB-Lite, timestep, BIST, scan, clock and reset
pins leave the south edge. Signal pins are on the top's routing layers, up to
TopMetal1. TopMetal2 carries power only, and the supply is taken from the
TopMetal2 straps.

External timing
---------------

Input and output delays are counted from the mean clock arrival at the port
registers. Each port leaves from or arrives at a register.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - External delay
   * - ``cluC_*``
     - ``clk_router``
     - 3.4 ns
   * - ``chiplink_*``, ``ts_*``, ``bist_*``
     - ``clk_router``
     - 4.25 ns
   * - ``ahb_*``
     - ``clk_fabric``
     - 6.0 ns

Each input is driven by an ``sg13g2_buf_4`` and each output loaded with 20 fF.

Software
--------

After a router reset, software must wait for ``STATUS`` bit 0, load the forward
and reverse tables of every partition and both chip-link maps, program
``TRACE_INC`` and the decay factors if their reset values do not suit, and write
``CTRL`` to enable the chip link. The tables and maps are undefined after a
router reset. Traces start at zero.

A cluster must accept its spike output and trace write-back output whatever
the state of its own input, and must send its words in the order of the
specification, or its partition cannot close a phase until a router reset.
