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

On the run of record's layout
-----------------------------

The patch stage ran on the run of record's final database (the third
pass with its routed ECO of commit c22e203, copied aside so that the A
stepping's next ECO run could go on), in the third pass's checkout with
``flow/eco_b.tcl`` of this record's commit given as the script
(``make build/flow_b/eco_b/patch.tcl`` with that database as
``ECO_B_BASE``, then the stage scripts by hand):

- Register comparison of the B synthesis against that layout: 58 changed
  points, 12 new flops (``stage_margin[0..3]``, ``u_core_ctrl.new_margin[0..3]``,
  ``u_axi_regs.write_data[28..31]``), 230 cone cells copied (269 before 32
  proved matches with gates of the layout), 117 layout gates joined, 46 pins
  connected.
- Hold of the new paths: -19.1 ps on 16 endpoints before repair, +2.7 ps
  after it (19 hold buffers).
- 261 cells added (230 cone cells, 12 flops, 19 hold buffers), none resized
  or moved, against the goal of at most 300; 480 nets to route again.
- The new flops went onto existing clock leaves of their own clocks and
  into chains 11, 12 and 15 (chains 0 to 14 of 1,144 to 1,147 flops,
  chain 15, the s_axi_aclk chain, of 257).
- The first two attempts stopped with a heap corruption abort
  (``malloc_consolidate(): unaligned fastbin chunk detected``), once in the
  legalization after the removal of the logic that the patch leaves without
  loads, and once after that removal when it was moved behind the
  incremental global route. The removal now runs in a session of its own on
  the saved database (``flow/eco_b_sweep.tcl``, no timing or global route
  loaded); there it removed 126 cells and the stage finished.
- The B stepping's incremental global route is resistance-aware, as the A
  stepping's ECO.

Not run: the B stepping's detailed route, fill, extraction, GDS, sign-off
and scan shift, since they belong on the A stepping's next ECO, which was
routing when this was written.

On the resistance-aware ECO's layout
------------------------------------

The patch stage ran again on the third pass's block with the
resistance-aware routed ECO (commit 0e9ffdc), from the project's checkout
at commit 98022ea with that block's final database, netlist and SPEF
copied into a folder of their own, given as ``FLOW_DIR`` (make's target
``$(FLOW_DIR)_b/eco_b/patch.tcl``, then ``flow/eco_b.tcl`` and
``flow/eco_b_sweep.tcl`` by hand):

- The same 58 changed points, 12 new flops, 230 cone cells, 117 layout
  gates joined and 46 pins connected.
- Hold of the new paths: -19.9 ps on 14 endpoints before repair, +0.7 ps
  after it (20 hold buffers).
- 262 cells added, none resized or moved; 479 nets to route again; the
  sweep removed 126 cells in its own session (4 s), without an abort.

Sign-off's ``frozen`` check on that patched, unrouted database against the
A database (``signoff run`` with a scratch copy of the B configuration that
names those two databases, ``--only frozen``): the first runs failed
``listed`` and ``clock_tree``, since the ``except`` names matched none of
the twelve new registers. The check printed them as ``stage_margin[0]``
and the like, and matched neither ``stage_margin?[0-3]?`` nor
``stage_margin???``; only ``*`` is a wildcard there. With
``stage_margin*``, ``u_core_ctrl.new_margin*`` and
``u_axi_regs.write_data*28]*`` to ``*31]*`` it passed 6 of 6 items
(``clock_tree``: 12 changes allowed). Its figures: cells_added 262,
cells_removed 126, cells_resized 0, cells_moved 0, nets_rerouted 305; the
filler cells that the patch stage removes are not counted.

Not run on this layout either: the B route, fill, extraction, GDS,
sign-off and scan shift. The A stepping's second ECO round was routing.

On the run of record's layout (ECO in two rounds)
-------------------------------------------------

The patch stage ran once more on the run of record's final database
(the third pass with the routed ECO in two rounds), from the project's
checkout at commit 08d5de6 in that record's build folder: the same 58
changed points, 12 new flops and 230 cone cells; hold of the new paths
-18.4 ps on 13 endpoints before repair, +3.4 ps after it (18 hold
buffers); 260 cells added, none resized or moved, 476 nets to route
again; the sweep removed 126 cells. Its route, fill, extraction, GDS,
sign-off, scan shift and views have not run: the machine's router was
busy with the A stepping's third ECO round.
