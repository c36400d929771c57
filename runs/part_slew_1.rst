part_slew_1
===========

A trial of the partition with the top's placement slew margin, to see whether
the partition's ECO could stop strengthening drivers of slow pins. It was not
kept.

What was run
------------

The partition's stages from ``4_place`` to ``6_eco`` from the placed power
grid of ``release_1_3``, in a folder of its own, with the flow of run
``top_tree_1`` and ``set place_slew_margin 35`` added to the partition's
settings (the placement repair's margin, 20% in ``release_1_3``; the route
stage and the ECO kept 20%). ``scripts/slew_report.tcl`` on the routed
database and its extracted wires. No sign-off was run.

Result
------

The routed database still had 51 pins over the 1 ns limit, against 66 in
``release_1_3``, and the worst rose from 1.327 to 1.415 ns::

    slew: crossing_buffer_616208/A                                     1.415 ns  driver sg13g2_buf_1
    slew: place3405/X                                                  1.408 ns  driver sg13g2_buf_1
    slew: crossing_buffer_26149/A                                      1.277 ns  driver sg13g2_nor2_2
    slew: crossing_buffer_746221/A                                     1.271 ns  driver sg13g2_buf_1
    slew: crossing_buffer_416188/A                                     1.257 ns  driver sg13g2_sdfrbpq_1

    eco: routed, 0 router markers: slew 51, load 0, fanout 3, setup 8, hold 75, sram 0, clock 21, skew 54; WNS -0.778 ns, hold -0.118 ns
    eco: round 1, 0 SRAM inputs and 0 outputs buffered, 5 clock drivers strengthened or split, 14 drivers of slow pins strengthened, 933 nets rerouted

Nearly every pin over the limit is the input of a crossing buffer that the
route stage puts in the open column beside a trace bank, or the driver of
one. The route stage repairs those nets on placement estimates right after
the split, at its own 20% margin, and they reach the limit only on the
extracted wires. How far the estimate of each such net was off was not
measured. A margin at placement cannot reach nets that do not exist yet, so
the partition's cause lies in the route stage's split and repair, and the
partition still relies on its ECO for these pins.
