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

On the run of record's layout (ECO in three rounds): routed
------------------------------------------------------------

The B stepping was taken through route, fill, extraction and GDS on the
run of record's final database (the third pass with the routed ECO in
three rounds), by the stages of ``make eco-b`` run one at a time by hand
in that record's build folder, from the project's checkout.

First patch: joined at the roots, no setup repair. With the patch stage
of commit 5e2f652 (260 cells added, 18 of them hold buffers; 126 cells
removed by the sweep), the incremental route was tried with three
attempts allowed (``ECO_ROUTE_ATTEMPTS=3`` on make's command line). The
first attempt stopped with DRT-1231 in its third iteration on
``u_regrid_sched.g_lane[1].u_lane.energy[0][34]/SE``, the same pin that
had stopped the third pass's ECO route; the script removed the wire of its
net (net24318, 28 pins) and the second attempt went past the third
iteration, but its marker count stood at 982 from the fifth iteration to
the 64th (6,485 s for the stage), shorts and spacing against the supply
rails and between signal nets, spread over the block. The route script
then took that as routed, since it checked for unrouted nets and not for
markers; it now routes the block again on the kept guides when an
incremental route ends with markers (commit 23f3191). Fill
and extraction of that layout, the flow's own report::

    worst slack max  -1198.6   (thr_lo[40]/D)
    worst slack min     +4.2
    tns max         -92306.3
    max slew: eco_b_59/B 1443.0 ps;  max capacitance: _174368_/Y 89.2 fF (46.1)

The paths (read in a session of their own on that database and its
SPEF): the patch had joined its new loads at the root of each A signal,
so that ``_174368_`` (INVx1, at x = 33 um) drove 28 new loads at x = 245
to 280 um and ``u_core_ctrl.refused/QN`` six more there (its net read
5.4 fF in A and 60.0 fF in the patched layout), while the A layout's
buffered copies of both signals run to that region. The patch stage had
repaired hold only. It had also read the base's SPEF: read_spef left
every net that the SPEF does not hold without parasitics (the patched
``_000243_`` read 38.9 fF of wire estimated, 0.00 fF once the SPEF was
read), and a net whose pins the patch changed kept its old network.

Second patch (commit 0231c46). The patch stage now moves each input of a
new cell that sits on an A net to the copy of that signal behind the A
layout's non-inverting buffers that has a pin nearest to the cell (126
inputs moved), places the new cells again, and repairs their setup on
placement estimates with every A cell dont_touch except the drivers of
the nets that the patch changed (repair_design left out: with all cells
free it buffered 130 A nets that miss only on estimates, 394 cells added
in all, over the 300 allowed). The hold repair reads the base's SPEF
without the changed nets (``flow/spef_drop_nets.py``). Its log::

    ECO B: 126 inputs of new cells moved to a nearer buffered copy of their signal
    ECO B: Before the patch's repair: worst setup slack through the new
      cells -378.4 ps at SS (placement estimates), 34 load pins of their nets over 320 ps of slew
    [ERROR RSZ-3006] Failed to insert buffer before loads for net net18809
    ECO B: setup repair with buffering stopped (RSZ-3006); sizing only
    ECO B: After it: worst setup slack through the new cells -40.2 ps at SS
      (placement estimates), 13 load pins of their nets over 320 ps of slew
    ECO B: Hold before repair -30.6 ps on 12 endpoints, after 4.5 ps on 0
    ECO B: 268 cells added, 21 resized, 0 moved, 0 removed, 520 nets to route again
    ECO B: 123 cells left without loads removed

289 of the 300 cells that the B stepping may touch (230 cone cells, 12
flops, 26 hold buffers; 21 A drivers resized). Routed on the kept guides
(``ECO_ROUTE_ATTEMPTS=0``): 5,566 s on 8 threads, markers 41,074, 5,771,
3,839, 137, 29 and 0 after the first six iterations, peak 41.0 GB. Fill
and extraction (171 s), the flow's own report::

    worst slack max  -200.7   (thr_lo[40]/D; 73 endpoints)
    worst slack min    -8.9
    tns max         -4313.7
    max slew: eco_b_104/B 663.6 ps

The worst paths run from the new margin registers through the margin's
subtraction (16 levels of new cells, ``u_core_ctrl.new_margin[0]`` to
``thr_lo[40]``, -200.7 ps), from ``new_margin[3]`` to ``thr_lo[19]``
(-153.7 ps), and from ``u_core_ctrl.new_lo[41]`` to
``u_core_ctrl.refused`` (-143.6 ps), an A path whose start register's QN
now drives 26.9 fF with 418 ps of slew; the slew misses are on the nets of
``thr_lo`` QN outputs and new cells that joined them. The placement
estimates of the patch stage read these paths some 160 ps better than the
extraction. A routed repair of the B layout (sizing of the new cells
against the extracted parasitics, which costs no cells of the budget, and
the few buffers left) has not been written.

Sign-off of that layout. A clean checkout of commit bcb3113 beside the
project's checkout, its build folder holding the A run of record's final
database, GDS, netlists and SPEF (``build/flow``), this B layout's
(``build/flow_b``) and the patched copy (``build/b``); ``signoff run -j 8
signoff/hint_mapper_b.toml --record`` (about 2,100 s, beside the A stepping's
fourth-round route). Verdict **SIGNOFF FAIL**: 26 checks pass; slack,
clocks and electrical fail, and that checkout's pending list had no row
for them (the rows are in ``signoff/pending`` now). The tool's lines::

    PASS  frozen       6 of 6 items passed
            note: clock_tree: frozen.except allows 12 changes
    PASS  equiv        6 of 6 items passed
    PASS  rtl          6 of 6 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  bench        16 of 16 items passed
    PASS  goals        3 of 3 items passed   (eco_cells_touched 296, at most 300)
    FAIL  slack        42 of 45 items passed
      fail setup/func/SS: -0.20068 ns, u_core_ctrl.new_margin[0]/QN to thr_lo[40]/D;
        123 of 36699 endpoints miss, by 4.618 ns in all
      fail hold/func/FF: -0.00666 ns, s_axi_wdata[28] to u_axi_regs.write_data[28]/D;
        3 of 36697 endpoints miss
    FAIL  clocks       14 of 16 items passed
      fail slew/func/TT: 93.019 ps (at most 60), stage_margin[3]/CLK; 4 of 17435 pins over
    FAIL  electrical   0 of 13 items passed
      fail slew/func/SS: 171 pins over; worst eco_b_104/B 0.6636 ns (at most 0.32)
      fail capacitance/func/SS: 1 pins over; worst eco_b_197/Y 25.63 fF (at most 23.04)
      (19 slew pins at TT, 3 at FF; the same in shift mode)
    PASS  routing, drc, lvs, ir (1.29 % / 1.37 %), power (130.0 mW), parasitics, grid, macros
    figures: setup_slack_ns=-0.20068 hold_slack_ns=-0.00666 eco_cells_touched=296
      wire_length_um=1.3112e+06 cell_area_um2=18978 synth_cells=1.1054e+05

The frozen check's figures: cells_added 268, cells_resized 21,
cells_moved 7, cells_removed 123, nets_rerouted 66,034 (the route on the
kept guides routes every net again). The cycle-exact workload trace holds
on the B netlist (``gatesim`` 24 of 24, ``bench`` 16 of 16 with the A runs
at margin zero). The project's scan shift simulation on the B netlist
(``scripts/scan_shift_sim.py build/flow_b/6_final.v`` in the same
checkout): PASS, 16 chains, 17,431 flops (the A stepping's 17,419 and the
twelve new registers), 17,687 shift cycles.

Left open, with their causes:

- setup: the margin's subtraction runs combinationally from the committed
  margin into the per-bank capture (``thr_lo``), 16 levels of the cells
  that synthesis chose; the patch stage sized them on placement
  estimates, which read about 160 ps better than the extraction. A routed
  repair stage for the B layout (sizing of the new cells against the
  extraction, which costs no cell of the budget, and the four cells left
  for buffers) is the next step; it has not been written.
- hold: three endpoints, the worst ``u_axi_regs.write_data[28]`` from
  ``s_axi_wdata[28]``, miss by up to 6.7 ps at FF, after the patch stage's
  hold repair had read +4.5 ps; the paths have not been read yet.
- clocks: the four new ``stage_margin`` registers stand at the centre of
  their logic, away from their clock leaf; the patch should place new
  flops by their leaf, since the tree is frozen.
- electrical: the ``thr_lo`` outputs and the new cells on their nets.

Trials after that sign-off (not routed):

- A routed repair of the B layout by the A stepping's ECO script with
  ``ECO_ONLY_CELLS`` (commit 1e01e47): the cells that the patch added
  or resized (``flow/eco_b_changed_cells.py`` on the two final netlists:
  268 added, 21 resized, 123 removed, as sign-off counted) may change and
  every other cell is dont_touch; sizing on the B layout's extraction, the
  slew sizing of their drivers, and hold repair. Its report: setup -200.7
  to -144.0 ps at SS before the route (74 to 42 endpoints), hold -8.9 to
  +4.4 ps at FF with 4 buffers, 55 cells resized (all among the 289), 163
  slew misses left (the ``thr_lo`` registers' outputs, which the slew
  sizing leaves since they are registers). That would bring the cells
  touched to 300, the limit. Sizing alone does not close the margin's
  logic: its subtraction is 16 levels deep between the committed margin and
  the per-bank capture, so the next step is in the B RTL (the bank's
  lowered threshold computed when the margin is committed, a cycle ahead of
  its capture), which needs the change review of the B stepping again.
  The first attempt of this repair stopped with EST-0104 (inconsistent
  parasitics state) at the first ``replace_cell`` before any repair; it now
  sizes by ``repair_timing`` first.
- The patch stage now moves each new register four fifths of the way to the
  centre of its clock leaf's other sinks once its leaf is chosen (commit
  after ff1bd97). On the same A layout the four ``stage_margin`` registers
  then stand 23.5 to 24.4 um from their leaf's driver, where they stood 103
  to 105 um from it in the signed-off patch; ``u_axi_regs.write_data[28]``
  went from 16.2 to 28.2 um. 269 cells added (one more hold buffer), 21
  resized. Its clock-pin slew has not been measured on a route.

On the run of record's layout (threshold swap): two-cycle path
--------------------------------------------------------------

The signed-off B patch missed setup by 200.7 ps through the margin's
subtraction, which sits between the copy of the staged setting
(``new_lo``, ``new_margin``) and the active ``thr_lo``. That path is in
fact a two-cycle path: the copy loads only when a command starts, in
``IDLE``, and ``thr_lo`` takes the lowered value only with ``accept``, in
``DECIDE``, four or more ``clk`` edges later. The B stepping's functional
constraints now say so (``constraints/func_b.sdc``, read after
``func.sdc`` by the B sign-off and the B flow), an assertion in the B
``core_ctrl`` states the condition in every RTL run, and
``tests/cases/b_two_cycle`` proves it by k-induction on ``core_ctrl`` from
reset (``make proof-b``, in CI; the same proof fails on a copy whose commit
goes from ``IDLE`` straight to ``DECIDE``). The change was reviewed as the
plan was (the design review, section Two-cycle path of the lowered
threshold). Synthesis reads the RTL without assertions, so the helper
register of the assertion has no load and is removed: the A netlist is
byte for byte the same, and the B netlist has no ``copy_loaded``.

The patch stage changed in four ways (commit ae1e9f8), each from the
paths of the signed-off patch and of trial patches read on placement
estimates:

- the subtraction's cells, whose inputs all come from ``new_lo`` and
  ``new_margin`` (65 cells), are placed by their inputs alone, beside the
  copy, and their loads are placed without them, so that the long wire is
  the one on the two-cycle side;
- each copy register of the A layout that drives new cells gets one buffer
  beside it that takes all of them (23 buffers), so that its single-cycle
  loads keep a short net. The signed-off patch had hung 26.9 fF on
  ``u_core_ctrl.new_lo[41]/QN``, whose path into ``refused`` then missed by
  143.6 ps;
- the 28 cells that drive a ``thr_lo`` data pin are placed beside that
  register, by their output, and every input moves to the nearest buffered
  copy of its signal, in three rounds;
- the drivers of the nets that the new cells drive are sized up for slew
  on placement estimates, with 30 ps in hand.

On estimates (the placed patch alone, every net estimated, the A layout's
own paths reading about 70 ps worse than extracted) the path into
``refused`` went from -35.3 to +32.8 ps and the worst new ``thr_lo`` path
from ``accept`` from -89.7 to -70.6 ps, the A layout's own level on
estimates. The patch on the run of record's block: 254 cells added, 25
resized, 482 nets to route again, hold +2.9 ps after its repair on the
base's SPEF. It was routed on the kept guides (8 threads).

Route on the kept guides: 5,893 s on 8 threads, no marker after the last
iteration. Fill and extraction, the flow's own report, and the threshold
swap of the patch's cells that follows (``VT_SWAP = 1``: the 282 cells that
``flow/eco_b_changed_cells.py`` lists, 259 added and 23 resized, and 12
cells of the A layout, ``VT_EXTRA_CELLS``, for 294 of the 300)::

    routed, extracted   ss setup WNS -129.2  TNS -1723.1  46 endpoints
                        ff hold  WNS  -12.5  4 endpoints; slew misses 61
    threshold swap      32 cells (12 of the A layout), 0 undone
                        ss setup WNS -129.2  TNS  -256.4  13 endpoints
                        ff hold  WNS  -12.5; slew misses 40

The two-cycle path is gone from the misses, and the path into ``refused``
with it; the worst paths now are of three kinds:

- ``s_axi_rdata[0]`` (-129.2 ps) and ``[1]``, whose read multiplexer the new
  ``ID`` changes. The patch's last two cells of that multiplexer,
  ``eco_b_2`` (OA21x2) and ``eco_b_0`` (AO21x2), replace the A layout's
  buffered wire from the register read-out in the east (OR4 cells at 313 to
  339 um) to the read data register at the west edge (x = 1.5 um), and
  drive about 140 um each unbuffered (41.9 fF, 192.7 ps of slew at
  ``eco_b_2/Y``). The patch's setup repair may not buffer (RSZ-3006 at the
  A layout's dont_touch loads), so it only sized them.
- ``thr_lo`` from ``accept`` (-79.4 ps at ``thr_lo[32]``): a shared node of
  the new multiplexer (``eco_b_111``, 7 loads, 22.7 fF) between the accept
  buffer tree and the registers.
- ``refused`` from ``new_lo[27]`` (-78.0 ps): the A layout's inverter of
  that copy register (``_195545_``, INVx2) drives 33.3 fF once the new cells
  join it; only the registers' own outputs got isolation buffers.

Hold misses at FF on ``u_axi_regs.write_data[28]`` to ``[31]`` (-12.5 ps),
from ``s_axi_wdata[28]`` to ``[31]``, which have no hold buffers in the A
layout, where those bits are unread: the patch's hold repair read +2.9 ps
on the base's SPEF without the changed nets.

Sign-off in a clean checkout of commit ff49e27 beside the project's
checkout, its build folder holding the A record's final database and the B
block (``signoff run -j 12 signoff/hint_mapper_b.toml --record``). A first
run in a checkout of commit 2261fd5 gave the same figures and ended in
SIGNOFF FAIL only because the pending row for clocks had nothing left to
cover. The tool's lines::

    OPEN  slack  42 of 45 items passed
      fail setup/func/SS: -0.13119 ns, s_axi_araddr[9] to s_axi_rdata[0]_reg/D;
        14 of 36699 endpoints miss
      fail hold/func/FF: -0.010991 ns, s_axi_wdata[31] to u_axi_regs.write_data[31]/D;
        4 of 36697 endpoints miss (the same in shift mode)
    OPEN  electrical  6 of 13 items passed
      fail slew/func/SS: 40 pins over; worst eco_b_178/B 0.501 ns
      fail slew/func/TT: 4 pins over; worst eco_b_154/B 0.3782 ns
      fail slew/func/FF: 3 pins over
      fail port_buffers: 4 ports meet logic with no buffer or pad between:
        s_axi_wdata[28], s_axi_wdata[29], s_axi_wdata[30], s_axi_wdata[31]
    PASS  clocks  16 of 16 items passed
    PASS  exceptions  (the multicycle paths at constraints/func_b.sdc:10 and :12
      need the project's proof or assertion)
    PASS  frozen, equiv, rtl, gatesim 24 of 24, goals (eco_cells_touched 299),
      routing, drc, lvs, ir, power
    figures: setup_slack_ns=-0.13119 hold_slack_ns=-0.010991 eco_cells_touched=299
      wire_length_um=1.3054e+06 power_mw=130.03 multicycles=3

The scan shift simulation on the B netlist passes (16 chains, 17,431
flops, 17,687 shift cycles), and ``make proof-b`` passes in the same
checkout.

=================================== ===================== =====================
figure                              three-round layout    threshold-swap layout
                                    (commit 0231c46)      (commit ae1e9f8)
=================================== ===================== =====================
setup WNS at SS                     -200.7 ps (123)       -131.2 ps (14)
hold WNS at FF                      -6.7 ps (3)           -11.0 ps (4)
clock-pin slew at TT                93.0 ps (fail)        pass
slew pins over 320 ps at SS         171                   40
cells touched                       296                   299
=================================== ===================== =====================

A trial patch after it, not routed, buffered the inverters of the copy
registers as well (38 isolation buffers) and placed the cells that drive
the read data registers beside them. On placement estimates the path into
``refused`` went from -35.3 to +101.7 ps, but ``s_axi_rdata[0]`` stayed at
-145.5 ps, the read data cells' inputs then read up to 642 ps of slew, and
the patch came to 298 cells before any swap or hold buffer, so it was not
kept. What is left needs cells that the 300-cell budget barely holds: the
read multiplexer of ``s_axi_rdata[0]`` and ``[1]`` wants repeaters on its
two long new nets, the four new write data bits want hold buffers at their
ports, and the ``thr_lo`` outputs drive the new multiplexer's feedback
inputs across the aggregator. A patch that reused the A layout's buffered
read-out wire for the ``ID`` bits, rather than replacing its last cells,
would spend fewer cells; the cone copy does not do that yet.

Patch stage trial: weighted places, reused wires, port buffers
--------------------------------------------------------------

Three changes to the patch stage were written from the B record's paths
(``flow/eco_b.tcl``, each behind its own setting, all off by default so that
the B record's patch is made again as it was; with them off the stage's
report on the threshold-swap layout repeats the record's lines: 143 inputs
moved, 23 isolation buffers, -425.5 ps before and -164.6 ps after the
repair, 259 cells added, 23 resized, 488 nets):

- ``ECO_B_PLACE_WEIGHTED = 1``: each new cell at the weighted median of
  the pins that it joins, each pin weighted by the inverse of its net's
  drive strength, since the new cells of the ``thr_lo`` hold path
  (``eco_b_178``, ``eco_b_146``, ``eco_b_76``, AO21x2) stood at x = 268 to
  272 um, by the A cells that feed them, while the register whose output
  they read (``thr_lo[41]`` and others, SDFHx1) stands at 377 to 386 um:
  480 to 501 ps of slew at SS on those ``QN`` nets in sign-off.
- ``ECO_B_REUSE_WIRES = 1``: chains of the A layout's buffers that the patch
  leaves without loads, from replaced logic toward a target of the patch,
  carry the new net of that target's cone whose driver reads a signal that
  the chain's old source read. The A layout's read path of
  ``s_axi_rdata[0]`` runs through four buffers from the OR4 at x = 339 um
  to the AO32 at the register (x = 2 um); the patch had swept them and
  driven about 140 um twice unbuffered.
- ``ECO_B_PORT_BUFFER``: a buffer at an input port that the A layout left
  unread (``s_axi_wdata[28]`` to ``[31]``), at the port's pin.

All three on, on the threshold-swap record's layout (not the slew round's),
scratch folder, not routed::

    ECO B: eco_b_net_1 of eco_b_2 reuses 4 buffers place15548 to place15546 (271 um)
      toward s_axi_rdata\[0\]_reg/D
    ECO B: eco_b_net_4 of eco_b_4 reuses 4 buffers place15880 to place15878 (206 um)
      toward s_axi_rdata\[1\]_reg/D
    (and s_axi_rdata[28] to [31]: 2, 4, 5 and 4 buffers)
    ECO B: 6 buffered wires of the layout reused, 23 buffers
    ECO B: 25 isolation buffers at source registers
    ECO B: Before the patch's repair: worst setup slack through the new cells
      -823.9 ps at SS (placement estimates), 57 load pins of their nets over 320 ps of slew
    ECO B: After it: worst setup slack through the new cells -258.6 ps at SS
      (placement estimates), 16 load pins of their nets over 320 ps of slew
    ECO B: Hold before repair -48.3 ps on 6 endpoints, after 0.7 ps on 0
    ECO B: 287 cells added, 23 resized, 0 moved, 0 removed, 531 nets to route again
    [ERROR FLW-0075] eco_b: 310 cells added, resized or moved, over 300

The stage stopped at its budget check, and setup through the new cells read
worse than the record's patch on the same estimates (-258.6 against
-164.6 ps). Each change alone, on the same layout (scratch folders, not
routed; worst setup through the new cells before and after the patch's
repair, on placement estimates; hold after its repair; cells):

=========================== ============ ============ ========= ===============
setting alone               before       after        hold      added, resized
=========================== ============ ============ ========= ===============
none (the record's patch)   -425.5 ps    -164.6 ps    +2.9 ps   259, 23
ECO_B_REUSE_WIRES = 1       -385.8 ps    -251.9 ps    +4.6 ps   257, 24
ECO_B_PLACE_WEIGHTED = 1    -823.9 ps    -168.3 ps    +0.1 ps   281, 23
ECO_B_PORT_BUFFER           -425.5 ps    -164.7 ps    +2.9 ps   267, 23
=========================== ============ ============ ========= ===============

The reused chains take the read path off the long unbuffered nets but leave
a worse path through the new cells after the repair, and the weighted
places cost 22 cells of repair. The reuse trial's worst path, read after
the patch stage on placement estimates (``report_checks`` on its placed
database), is ``s_axi_araddr[7]`` to ``s_axi_rdata[0]_reg`` at -252.0 ps:
``eco_b_2`` (OA21x2) now stands in the east by its OR inputs, and its third
input, the late address decode of the ``ID`` register (``_173033_``,
AND3x4 at x = 103 um, through ``rebuffer52769``), crosses the block
eastward to it before the reused chain brings the result back west. The
cone copy keeps the B netlist's gates, so the decode and the OR terms meet
in one cell; reusing the chain needs the OR terms combined in the east and
the decode joined at the register, which the copy does not do. The weighted
places' 22 cells were not read. The port buffers alone cost 8 cells more
than the record's patch, 4 of them the buffers themselves (the other 4
were not read). Not kept: the settings stay off.

The patch stage on the slew round's layout
------------------------------------------

The B stepping is made again on the A run of record (the slew round's
block, SIGNOFF PASS). The cones that the patch copies are the same as on
the threshold swap's layout: ``make .../flow_b/eco_b/patch.tcl`` on the
slew round's database wrote a patch identical to the earlier one (58 changed
points, 12 new flops, 210 cells copied). The earlier stage on it, unchanged
(commit deec315 settings), read::

    ECO B: Before the patch's repair: worst setup slack through the new cells
      -364.6 ps at SS (placement estimates), 46 load pins of their nets over 320 ps of slew
    [ERROR RSZ-3006] Failed to insert buffer before loads for net net18802
    ECO B: setup repair with buffering stopped (RSZ-3006); sizing only
    ECO B: After it: worst setup slack through the new cells -164.5 ps at SS
      (placement estimates), 17 load pins of their nets over 320 ps of slew
    ECO B: Hold before repair -32.1 ps on 11 endpoints, after 3.1 ps on 0
    ECO B: 259 cells added, 22 resized, 0 moved, 0 removed, 483 nets to route again

Read on that stage's placed database (``report_checks`` on placement
estimates, a probe that is not a flow stage), the worst paths were:

- ``s_axi_rdata[0]_reg`` -164.8 ps: ``_173033_`` (AND3x4, the A layout's
  decode at x = 104 um) drives ``eco_b_2`` (OA21x2) at x = 204 um, which
  drives ``eco_b_0`` (AO21x2) at x = 60 um beside the register (x = 2 um):
  the path crosses 100 um twice, where the A path ran west through four
  buffers (+71.1 ps in A on the extraction). A new cell is placed at the
  median of all its pins, and ``eco_b_2``'s two early inputs come from the
  east.
- Placement estimates also fail the A layout's own paths (the lane
  registers ``weight_low`` -73.9 ps, ``thr_lo`` -70.6 ps) that meet on
  the extraction, and the repair spends its moves on them.
- The setup repair stops at its first split-load move on a net with held A
  loads (RSZ-3006) and falls back to sizing alone, so the long new nets get
  no buffer.
- Slew: the new registers' ``QN`` nets (``stage_margin[0]/QN`` 366.9 ps)
  and ``thr_lo`` ``QN`` nets, which the sizing leaves because they are
  registers.

Changes (flow/eco_b.tcl, commit f1dec49, all settings of flow/config.mk):

- ``ECO_B_MERGED_PARASITICS = 1``: both repairs read the A block's extraction
  for every net that the patch left alone and the placement estimate of each
  net that it changed, written by ``estimate_parasitics -placement
  -spef_file`` and appended to the base's SPEF without those nets
  (flow/spef_merge_nets.py, scaled to the base's units; self-test
  ``tests/cases/spef_merge``, seen to fail with the capacitance scaling
  removed). The SPEF filter now matches names without their SPEF escapes:
  it had kept the section of ``clknet_4_5__leaf_u_axi_regs.stage_clk``,
  the leaf of the four new write data registers, whose name the SPEF
  writes with an escaped dot.
- ``ECO_B_SETUP_SEQUENCE = sizeup,buffer``: the repair's moves without the
  split-load move, so that it buffers; ``ECO_B_FREE_LOADS = 1`` frees the A
  cells that load a new cell's net. ``ECO_B_SETUP_MARGIN = 15`` ps.
- ``ECO_B_SLEW_BUFFER = BUFx4f_ASAP7_75t_R``: a net with a new cell on it
  that is still over 290 ps after sizing gets a buffer halfway between its
  driver and the centre of its loads.
- ``ECO_B_PATH_PLACE = 20``: each new cell on the 20 worst paths through
  the patch moves once to the midpoint of its neighbours on the path, the
  parasitics are read again and the setup repair runs once more.
- ``ECO_B_PORT_BUFFER = BUFx2_ASAP7_75t_R`` (a buffer at each input port
  that A left unread) and ``ECO_B_NEW_HOLD_MARGIN = 12`` ps: a buffer
  before a new register's data pin while its hold slack reads less.
- ``ECO_B_SOURCE_REGISTERS`` empty: no isolation buffers and no placement
  of the subtraction by its inputs (23 cells saved; with the merged
  parasitics the repair sees those registers' A paths, and the trials read
  the same worst path through the new cells with and without them).
- ``ECO_B_LATE_SIGNAL = pin _174368_ Y`` (flow/eco_b_late.py, run by make
  after the cone copy): in the B netlist the active thresholds' load signal
  L (``_174368_``, the A layout's inverter that drives ``thr_lo``'s
  multiplexers) is ORed into the margin term (``eco_b_36`` AO21,
  ``eco_b_111`` AO21) and reaches ``thr_lo`` through four or five gates,
  where A's cone had one OA21: -27.0 ps at ``thr_lo[23]`` in the trials,
  against +37.3 ps in A. The script takes L out of the merge cell, gates
  the other input of each select gate (the gate near the register that
  takes the new value when L is 1) with not-L from one new inverter
  (``eco_b_late_0``), and ORs L back in where a merged term reaches a
  register without a select gate; it simulates each register's cone on
  every value of its free inputs before and after (up to 7 inputs, 25
  cones) and leaves a merge cell whose cones differ. Two merge cells were
  rewritten, two left (``eco_b_176``: no select gate; ``eco_b_179``: an
  AOI21 reads the merged term). Self-test ``tests/cases/eco_b_late``, seen
  to fail with the simulation removed. Sign-off's ``equiv`` proves the
  result against the B RTL.

Trials on the slew round's layout (scratch folders, patch stage alone, not
routed; worst setup slack through the new cells and of all paths at SS
after the stage, hold at FF after it, cells added and resized; the first
two rows read placement estimates, the rest the merged parasitics):

===================================================== ========== ========== ======== =========
settings                                              new cells  all paths  hold     cells
===================================================== ========== ========== ======== =========
earlier settings                                      -164.5 ps             +3.1 ps  259, 22
sequence, slew buffers, port buffers (1)              -138.1 ps             +1.9 ps  295, 22
the same, merged parasitics                           -78.6 ps              +3.5 ps  288, 20
the same, no isolation buffers                        -78.6 ps              +3.7 ps  261, 21
and placement by paths                                +3.3 ps    +2.7 ps    +3.7 ps  263, 22
and the late signal rewrite                           +5.3 ps    +2.3 ps    +3.7 ps  256, 22
and a 15 ps repair margin                             +15.3 ps   +11.6 ps   +3.7 ps  265, 25
and the 12 ps hold margin at new registers (kept)     +15.3 ps   +11.6 ps   +3.7 ps  269, 25
the same with a 25 ps repair margin                   +15.3 ps   +10.3 ps   +3.7 ps  271, 27
===================================================== ========== ========== ======== =========

(1) The slew buffers of this row include a second buffer on some nets (a
driver's own pin stood in the list of pins over the bar, and after the first
buffer it stood on the buffer's input net); fixed before the later rows.

The placement by paths moved two cells (``eco_b_2`` and ``eco_b_0`` of the
``s_axi_rdata[0]`` path); the second repair then closed the ``thr_lo``
paths on estimates as well. Without the hold margin, the four write data
registers read +4.1 to +6.7 ps of hold at FF (``s_axi_wdata[31]`` +3.2 ps
on the stage's database, read by a probe); one buffer each took them over
12 ps. The budget's count in the last two rows is before the sweep of
the A cells that the patch leaves without loads, which removes cells and
counts none.

Route and sign-off on the slew round's layout
---------------------------------------------

``make .../flow_b/6_final.odb`` with those settings (scripts of commit
f06d26d, the A stages given as done with ``-o``), in a scratch build folder
whose ``flow`` holds copies of the slew round's A database:

- patch stage 485 s: +15.3 ps through the new cells and +11.6 ps on all
  paths at SS before the route (merged parasitics), hold +3.7 ps, four
  hold buffers before ``u_axi_regs.write_data[28]`` to ``[31]``; 269 cells
  added and 25 resized; the sweep removed 101 cells of A left without loads;
- route on the kept guides, 8 threads: 5,657 s, no marker;
- fill and extraction: setup +4.5 ps, hold +4.0 ps; one slew pin,
  ``eco_b_2/A1`` 657.1 ps at SS;
- threshold swap of the patch's cells (1 cell, ``_173911_`` to SLVT),
  fill and extraction again: the same figures.

``signoff run -j 6 signoff/hint_mapper_b.toml --record`` in a clean
checkout of commit 12eee9d beside the project's checkout (build folder
linked to those databases): **SIGNOFF FAIL**, 26 checks passing, among them
frozen, equiv (the late-signal rewrite proved against the B RTL), rtl,
gatesim (24 of 24, workload trace cycle-exact), clocks (port skew 38.9 ps
``clk`` and 62.8 ps ``s_axi_aclk`` at SS), corners, routing (1,304,550 um),
drc, lvs, power (130.0 mW) and ir (1.29 % / 1.37 %). Slack passes every
item (setup +2.1 ps at SS, ``s_axi_araddr[9]`` to ``s_axi_rdata[17]_reg``,
an A path that the route moved; hold +4.0 ps at FF) and failed only on the
stale pending row for the old layout's slack, which is removed. Open or
failing:

- electrical: 5 pins over 320 ps at SS, 1 at TT and 1 at FF. The worst,
  ``eco_b_2/A1`` (657.1 ps), is the early input of the ID multiplexer's
  OA21 that the placement by paths moved about 120 um west of its driver,
  the A layout's ``_173556_`` (OR4x2, its family's largest size); the
  patch stage checked slew before that move and not after it. The other
  four (``_156713_/A`` 342.8 ps and three others) are on A nets that the
  route on the kept guides moved.
- goals: ``eco_cells_touched`` 301 of 300, the sum of the frozen check's
  figures: 268 added, 25 resized and 8 moved. The 8 moved are cells of A
  that the patch resized (``_172972_`` AND4x1 to AND4x2, ``place16287``
  BUFx3 to BUFx12f and six others) and whose legalization then moved them
  by up to one row: they count as resized and as moved, and the patch
  touched 293 distinct cells. The patch stage's own check counts each cell
  once.

Slew round on the B block (not the record)
------------------------------------------

The slew round of the A stepping (flow/6_3_eco.tcl with only the drivers
of nets over the limit free) cannot size ``_173556_``, so it now buffers a
miss that sizing leaves (``ECO_SLEW_ROUND_BUFFERS = 1``, commit 0dc6455).
On a copy of the B block: at a 300 ps limit it sized 6 cells of A and added
10 buffers (16 cells, over the budget with the patch's 293); at 320 ps it
added 6 buffers and sized nothing (``eco_b_2/A1`` twice: at its driver
and midway, ``_156713_/A``, ``eco_b_7/A2`` and two ``u_field_store`` scan
nets), then routed on the kept guides. By sign-off's count that is 307
touched cells, so the round is off by default (``B_SLEW_ROUND = 0``).

Its run (scripts of commit 0dc6455 on a copy of the record's B block): route
on the kept guides 5,852 s (8 threads, beside the local CI run), no marker;
the patch's cells swapped again; flow extraction setup +2.0 ps, hold
+1.3 ps, worst slew 319.8 ps at SS (``eco_b_106/A1``). ``signoff run -j 12
signoff/hint_mapper_b.toml --only frozen,goals,slack,electrical`` in the
same checkout (commit 12eee9d, its own output folder), not a record:
frozen passes; electrical passes (no pin over the slew limit in any mode and
corner; it failed only on the pending row); setup -0.26 ps at SS on one
endpoint (``s_axi_araddr[9]`` to ``s_axi_rdata[17]_reg``, the A path that
the record's route had left at +2.1 ps and this route moved again), hold
+1.3 ps at FF; ``eco_cells_touched`` 307. It mends the slew pins and loses
setup on an A path by 0.26 ps and the budget by 7 cells, so the record stays
the block without the round.

Patch stage: slew step after the placement by paths, resized cells in place
---------------------------------------------------------------------------

Two changes to ``flow/eco_b.tcl`` (commit 5633177) answer the record's
electrical miss at ``eco_b_2/A1`` and the double count of the goal:

- ``ECO_B_SLEW_AFTER_PATHS = 1``: the slew step (sizing of the patch's
  drivers, then a buffer on a net that sizing leaves) runs again after the
  placement by paths and its repair. On the slew round's layout it found
  the net from ``_173556_`` to the moved ``eco_b_2`` and buffered it
  (``eco_b_slew_13``), then sized that buffer to BUFx6f.
- ``ECO_B_RESIZE_IN_PLACE = 1``: a cell of A that the repairs resize keeps
  its place. Where the new cell is wider than the room to its right (up to
  the next cell of A, a macro, a blockage or the end of the row), it takes
  the largest cell of its family at the repair's threshold voltage that
  fits, or its old cell; those cells are then held, and the setup repair
  and the slew step run again (up to three rounds). All cells of A are
  locked in the legalization. In the trial, the 8 cells that the record's
  legalization had moved had no room at all (each abutted its right
  neighbour): 4 went back to their old cell (``place16287`` BUFx3 among
  them, which the slew step had taken to BUFx12f), 4 to a same-width
  cell at SLVT or one size up. The fit alone lost 14.3 ps on estimates
  (worst of all +9.9 to -4.4 ps); the repair after it (2 buffers, sizing)
  and the slew step (1 buffer) brought it back to +9.9 ps.

Trial on the slew round's layout (scratch folder, patch stage alone, not
routed; the same patch as the record's):

=========================================== ========== ========== ======== ================
patch stage                                 new cells  all paths  hold     added, resized,
                                                                           moved
=========================================== ========== ========== ======== ================
record (commit f06d26d)                     +15.3 ps   +11.6 ps   +3.7 ps  269, 25, 0 (1)
slew step again, cells of A in place        +15.4 ps   +9.9 ps    +3.7 ps  273, 21, 0
=========================================== ========== ========== ======== ================

(1) The patch stage's own count; sign-off's ``frozen`` check counted 8 of
the 25 as moved too, after the stage's legalization.

Route and sign-off with the slew step after the paths and cells in place
------------------------------------------------------------------------

``make .../flow_b3/6_final.odb`` with the scripts of commit 5633177 (the A
stages given as done with ``-o``, the same cone copy as the record's), in
a scratch build folder whose ``flow`` holds copies of the slew round's A
database:

- patch stage: +15.4 ps through the new cells and +9.9 ps on all paths at
  SS before the route (merged parasitics), hold +3.7 ps; 273 cells added,
  21 resized, 0 moved; the sweep removed 100 cells of A left without loads;
- route on the kept guides, 8 threads: 5,916 s, no marker, peak 40.1 GB;
- fill and extraction: setup +0.3 ps, hold +4.6 ps; slew: one net of A,
  ``_010095_`` (``_156713_/A`` 341.7 ps at SS);
- threshold swap of the patch's cells (10 cells to SLVT), fill and
  extraction again: setup +0.5 ps, hold +4.6 ps, the same slew net.

``signoff run -j 8 signoff/hint_mapper_b.toml --record`` in a clean
checkout of commit a08c1a3 beside the project's checkout (build folder
linked to those databases and the patched copy): **SIGNOFF FAIL**, 27
checks passing. Its only failure is the stale pending row of the goal,
which is removed: ``eco_cells_touched`` is 293 (272 added, 21 resized,
0 moved; 100 removed, not counted). Passing: frozen (6 of 6), equiv, rtl,
gatesim (24 of 24, workload trace cycle-exact), slack (setup +0.024 ps at
SS, ``s_axi_araddr[11]`` to ``s_axi_rdata[17]_reg``, the A path that each
route on the kept guides moves; hold +4.6 ps at FF), clocks (port skew
38.1 ps ``clk`` and 63.4 ps ``s_axi_aclk`` at SS, clock-pin slew 50.2 ps),
routing (1,304,512 um, no marker), drc, lvs, power (130.0 mW), ir
(1.37 %). Open (pending row): electrical, 3 pins of one net of A at SS in
both modes, ``_010095_``: ``u_field_store.stat_window1[221]/QN`` (SDFHx1)
drives ``stat_window1[169]/SI`` and ``_156713_/A``, 67 um away; the A
block read under 280 ps there (a probe on its extraction at a 280 ps bar),
and both B routes on the kept guides took it to 338 to 342 ps. TT and FF
pass. ``eco_b_2/A1``, the record's worst pin, is mended by the slew step
after the placement by paths (its buffer, sized to BUFx6f and swapped to
SLVT). The scan shift simulation passes on this B netlist (16 chains,
17,431 flops, ``make scan-shift`` in the same checkout).

This run replaces the earlier B record (``runs/signoff.csv``; the patch
stage of commit f06d26d, 301 touched cells and 5 slew pins).

B views were written for this block (``make views FLOW_DIR=build/flow_b``
in the same checkout, each corner's Liberty in a session of its own): the
LEF check fails on the old grid's M5 supply pins as A's does, and its LEF is
identical to the previous B record's; the Liberty and GDS checks
(``scripts/check_views.py``, run by hand on the same views, since the stage
stops at the first failing check) pass.

Slew round with an incremental route (stopped)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The open net is a register's ``QN``, which sizing cannot mend. The slew
round (``flow/6_3_eco.tcl`` at 320 ps, the Makefile's B slew stages run by
hand on a copy of this block, scripts of commit 5633177) added 3 buffers
(one before each of the net's three pins over the bar), resized and moved
nothing: 296 cells touched in all. A route on the kept guides routes every
net again, and each such route has moved the A path
``s_axi_araddr`` to ``s_axi_rdata[17]_reg`` by a few ps (+2.1, -0.26 and
+0.024 ps in the three B routes so far), so the round tried an incremental
route of its 4 changed nets first (``ECO_ROUTE_ATTEMPTS = 2``,
``ECO_ROUTE_ITERATIONS = 20``, new in commit 5633177). The router worked
over the whole die: its first pass took 19.7 minutes (peak 41.0 GB) and
left 426 markers, the first optimisation iteration 18 minutes and left 401.
At that rate the 20 iterations would take about six hours, so the run was
stopped; the markers were not read. The incremental attempt is now off by
default (``ECO_B_SLEW_ROUTE_ATTEMPTS = 0``), and the round with its route on
the kept guides was not run on this block in this session.
