B stepping: the near-threshold split
====================================

The B stepping adds one 4-bit margin in ``THRESH1[31:28]``. At 32x32 and
16x16 nodes a score may split when it reaches ``max(0, lo[d] - m)``, and the
ID reads "HMPB". The change lives in ``eco/b_stepping.patch``, which
``make b-tree`` applies to a copy of the RTL, model, bench, cases and
documents in ``build/b``. The frozen RTL and the A stepping's scripts stay as
they are.

Function
--------

``make test-b`` runs sign-off's design, bench, coverage and mutant checks on
the patched copy (``signoff/hint_mapper_b.toml``):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - design
     - 14 of 14 items pass
   * - bench
     - 16 of 16 items pass; the twelve A runs at margin zero, with the
       workload trace reproduced cycle for cycle (87.1 cycles a CTU); the
       margin phases of ``thresholds``, ``registers`` and ``resets``
   * - coverage
     - 7 of 7 items pass
   * - mutants
     - pass; the one survivor is in the A logic (``regrid_lane.sv:92``, a
       constant bit)

The same bench with ``+stepping=a`` passed all 16 items on the A RTL, and
with the B expectation on the A RTL it failed in ``thresholds``, ``resets``,
``registers`` and ``reset_phases``, so the margin phases do test the change.
Draws of mutants on ``axi_regs`` and ``core_ctrl`` alone caught four margin
mutants and left none in the changed logic. Those two runs used scratch
configurations and are not part of ``make test-b``.

Synthesized with the A stepping's script, B has 110,536 cells and 17,435
flops against A's 110,456 and 17,423.

Layout ECO
----------

``make eco-b`` synthesizes the patched RTL, proves which registers changed
by one miter of the A and B netlists with registers cut
(``flow/eco_b_compare.tcl``), copies their fan-in cones into the A
stepping's final database, reusing A gates that compute the same function
(``flow/eco_b_cones.py``), and places, stitches and routes them
(``flow/eco_b.tcl``).

On the first full pass's routed database, with both steppings synthesized
by the current script, the comparison found ``thr_lo[14..41]`` and
``s_axi_rdata[28..31]`` changed and 20 new flops (``stage_margin[0..7]``,
``u_core_ctrl.new_margin[0..7]``, ``u_axi_regs.write_data[28..31]``), and no
changed output, SRAM input or clock-gate enable. The patch added 251 cells
(231 logic cells and the 20 flops), moved or resized none and removed 96.
The new flops went onto the clock leaf of the nearest flop of their own
clock gate and into its scan chain (the AXI4-Lite flops into chain 15, now
259 flops). That database came from an older synthesis, in which some
registers of the same name differ (``u_core_ctrl.state`` was one-hot), so
the patch was functionally wrong there, and the stage now refuses a layout
that differs from the A netlist at a register that the cones read.

The route did not finish. A plain incremental detailed route grew to
34.6 GB within its first pass and was stopped. Routing only the touched
nets, with the others held as special wiring, stayed at 21.8 GB and reached
37 markers after seven iterations, which did not fall further in nine more.
Its estimated slack was -342 ps at SS on copied command logic that reads
``u_core_ctrl.state`` (a consequence of the mismatched layout), and hold
missed by up to 46 ps on ``write_data[28..31]``.

Open: a clean route, the repair of the new cells' timing within the 300-cell
budget, the scan shift on B, and the B stepping's sign-off, all on the A
database of the current flow.
