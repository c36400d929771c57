Top with drawn legs, first whole run
====================================

Run ``top_final_6`` is the first whole top run with the clock legs drawn on
double-width TopMetal1 (half-legs, cut straps), the crossing buffers of the
maps on the side nearer each net's pins, the clock branches across a map
hung on a trunk tap, and the routed ECO judged on router markers first. It
ran on the partition of ``part_final_8``. Its sign-off run (``signoff run
signoff/psr_top.toml -j 5``, no record) was a diagnosis: it started while
the partition's second sign-off run was rewriting the partition's report,
and it was stopped in DRC once the next run had its fixes.

The flow's lines:

.. code-block:: text

   cts: 6 tree buffers across an SRAM moved to a tap
   GRT-0096 total overflow 156 (TopMetal1 143), from 1,116 in top_final_5
   route: WNS -0.174 ns, TNS -1.176 ns, hold -0.142 ns   (0 router markers)
   eco: routed, 0 router markers: slew 100, load 4, fanout 5, setup 9, hold 32, sram 1, clock 0; WNS -0.190 ns
   eco: round 1, 0 router markers: slew 57, load 0, fanout 2, setup 0, hold 0, sram 0, clock 0; WNS 0.051 ns
   eco: round 2, 0 router markers: slew 61, load 0, fanout 1, setup 0, hold 0, sram 0, clock 0; WNS 0.069 ns
   eco: kept round 1 with 0 router markers, slew 57, load 0, fanout 2, ...

Sign-off items read before the run was stopped:

.. code-block:: text

   FAIL  routing      6 of 7 items passed
           fail pending/*: nothing fails under the pending row psr_top:routing: remove the row
   OPEN  lvs          11 of 12 items passed
           error inside/psr_part: nothing shows that this macro is clean (the partition's report was being rewritten)
   FAIL  electrical   slew 57 pins over; worst place12097/A 2.034 ns; fanout clock_trunk_centre/X 10 (at most 8)
   PASS  slack        65 of 65 items passed
   FAIL  clocks       19 of 20 items passed
           fail pending/*: nothing fails under the pending row psr_top:clocks: remove the row

Routing, LVS inside the top and the port register skew were clean: the
drawn legs removed the shorts at the partitions' clock pins, and the ECO no
longer added router markers. Of the DRC decks that had finished when the
run was stopped (front end, wells and four of the six extra decks), none had
a marker; the back end and two extra decks had not finished.

Two causes were left:

- The centre trunk buffer drove ten inputs, four taps short of the plan
  once the legs were split into four half-legs (six taps and four half-leg
  buffers). The tree now has four taps.
- The slews were on nets from the spine to the north partitions'
  configuration and BIST pins beside the maps (``u_part0/cfg_write``,
  ``cfg_wdata``, ``cfg_rdata``) and on crossing nets of the maps. Such a net
  ran from x 1,205 um round the whole partition by the die's west edge
  (net ``net10225``, wire from x 6.7 to 1,210.6 um and y 1,064 to 2,098 um),
  since the channels beside the maps had too few upright tracks. The
  global router's overflow sat at the die's west edge, where these nets
  went.

Run ``top_route_7`` tried a region adjustment of Metal2 0.2 and Metal4 0.05
in 70 um channels beside the maps. With it the global router counted 4.8
million Metal2 and 5.0 million Metal4 resources, against 0.11 and 0.27
million without, and still overflowed (690). The command can only take
tracks away, so the figure is not a real resource; the run was stopped at
global route and the region adjustment dropped. Run ``top_final_8`` sets the
level's Metal2 and Metal4 adjustments to 0.5 and 0.1 instead.
