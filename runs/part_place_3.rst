Decay stage structure and placement trials
==========================================

These runs looked for a decay stage that keeps, at placement, the 1.06 ns that
run ``part_final_5`` lost on it from placement to routing (0.362 ns placed,
0.196 ns after the tree, -0.700 ns routed, before the late clock of its ECO).
Each was judged with ``scripts/stage_paths.tcl`` at the stage named, at
``slow_1p08V_125C_eol``.

.. code-block:: text

   paths: decay stage    0.390 ns   Booth radix-4 array, final add in the stage, placement (ideal clocks)
   paths: decay stage    0.984 ns   carry-save form, carry into bit 12 in the stage, placement
   paths: decay stage    0.907 ns   carry-save form, group generates and propagate, placement, margin 0 ns
   paths: decay stage    1.108 ns   the same after a setup repair with a 1.1 ns margin
   paths: decay stage    1.342 ns   the same after a setup repair with a 1.3 ns margin

The Booth array spent about 1.2 ns of its path in a buffer tree that carried
the binary age to 96 multiplexer selects, and it has no room for its final
add. The carry-save form registers the two vectors and leaves the final add to
the add stage, which had 1.4 to 2.3 ns to spare. The age is then decoded to one
select per factor in the decay stage. The flow's setup repair works only on
paths below its margin, so the placement margin was set to 1.3 ns.

Two placements were tried to keep the decay stage off bank 0, since every net
across a bank is split beside it and detours through the open column at its
east side (route stage, ``nets split beside the SRAMs``).

.. list-table::
   :header-rows: 1

   * - Trial
     - Result
   * - Factor, decayed, result and stage-3 registers held between the banks
       during global placement (scratch ``exp_pin``)
     - 1.261 ns placed, -1.370 ns routed: a third of the multiplier (118 of
       373 XOR cells) still settled above bank 0, so its nets crossed the bank
       twice
   * - An exclusive region between the banks for the trace unit's registers
       and their logic cones, 5,218 cells, during global placement only
     - 392 nets split beside the SRAMs, global route stopped with overflow
       1,239 (Metal4 785), GRT-0116

Both were dropped. Run ``part_final_6`` places the partition with no
constraint on the trace pipeline.
