=======================================
Quilotoa-HMP hint mapper: integration
=======================================

The hint mapper is one flat hard macro in ASAP7 that sits between the
decoder's side information output and the encoder's hint input. It takes
128-bit block records on its west edge and sends 256-bit hint records from
its east edge, on a core clock of 1.06 GHz (943 ps at the slow corner). Its
registers sit behind an AXI4-Lite slave on the west edge. The long north and
south edges abut the reconstruction store and motion search and carry no
pins. The ports and registers are specified in the interface document
(Quilotoa-HMP hint mapper: interface), and the record order that the decoder
must keep is in the plan (Quilotoa-HMP hint mapper: the plan, section Block
records).

Both steppings' layouts are signed off, and release 1.0 is declared (Quilotoa-HMP hint
mapper, section Release). Layout
figures here are from the run of record, the third pass with its routed
ECO in four rounds, a threshold swap and a slew round (run record Third
pass: fixed outline, node SRAM grid, routed ECO in sessions, section Slew
round after the threshold swap), unless another run is named. That layout
meets setup (+5.0 ps at the slow corner), hold (+3.7 ps at the fast
corner) and the slew limit (worst pin 298.9 ps at the slow corner against
320 ps). Its supply pins are its M7 straps alone (section Supply pins on
M7 of the run of record, in the same run record). Its views serve for floorplanning and chip timing.

The sources have since been mended (four RTL faults, README section
Status), and those mends are not in the release 1.0 layouts or views. The
mended A stepping is laid out and signed off (run record Layout pass of the
mended sources: setup +5.7 ps at the slow corner, hold +4.2 ps at the fast
corner, port registers within 35.5 ps of the mean clock arrival) on the same
outline, and its views have been written and pass
the project's view checks. Its B stepping is not laid out yet, so the
figures and views below are those of release 1.0.

The macro
=========

The outline is a 4:1 rectangle. The rows stop short of the die edges, so
that the rails and straps stay inside the die.

==================== ===================================================
item                 value
==================== ===================================================
die                  499.824 x 124.740 um (62,348 um2)
core (rows)          498.744 x 124.200 um, inset 0.54 um on the west and
                     east edges and 0.27 um on the north and south edges
orientation          R0, with records and AXI4-Lite on the west edge and
                     hints on the east edge (the LEF states no symmetry)
signal routing       M2 to M7, clock nets on M4 to M7
obstruction          M1 to M7 over the whole outline, so chip wires cross
                     the block on M8 and M9 only
SRAMs                12 of 256x128 in six pairs on the south edge, and 2
                     of 128x64 on the north and south edges of the east
                     zone, all fixed
==================== ===================================================

Hand-off views
--------------

``make views`` writes the views from the final database into
``build/flow/views/`` of the checkout. Each Liberty corner comes from a
separate OpenROAD session, because a session with several corners loaded gives the
fast model the slow clock-to-output.

============================== ==================================================
file                           contents
============================== ==================================================
``hint_mapper.gds``            layout, with the SRAMs as empty cells
``hint_mapper.lef``            abstract: outline, pins and obstructions
``hint_mapper_ss.lib``         timing model at ss (0.63 V, 100 C)
``hint_mapper_tt.lib``         timing model at tt (0.70 V, 25 C)
``hint_mapper_ff.lib``         timing model at ff (0.77 V, 0 C)
``hint_mapper.v``              netlist for simulation and timing, without tap,
                               fill and decap cells
``hint_mapper_pg.v``           netlist with supply pins and every cell, for LVS
                               and power
``hint_mapper_ss.spef`` and    extracted parasitics, one file a corner
``_tt``, ``_ff``
``hint_mapper.sdc``            the functional mode, as the clock tree set its
                               port budgets, with propagated clocks and the
                               stepping's timing exceptions
============================== ==================================================

Some details of these views need care at the chip level:

* The kit's SRAMs are abstract models with no layout and a typical timing view
  only. The GDS holds them as empty cells named ``fakeram_256x128`` and
  ``fakeram7_128x64``, and every timing figure that passes through an SRAM is
  an estimate.
* The kit has one extraction rule set, so the three SPEF files of the first
  full pass differ only in their date line.
* The Liberty models list ``VDD`` and ``VSS`` as plain input pins, not as
  supply pins.
* The SDC view holds the functional mode only. The scan shift mode is
  ``constraints/shift.sdc`` in the repository.
* The SDC view and the Liberty models come from the constraints that the
  stepping was signed off against: ``constraints/func.sdc`` for A, and that
  file with ``constraints/func_b.sdc`` for B. The models' own copy of them
  has no ``set_driving_cell``, because the chip times its own drivers.

The views of the first full pass passed the project's checks (pins on the
short edges, supplies on M7, one Liberty cell a corner, the GDS inside the
LEF outline). ``make views`` also checks that the SDC view and the models'
SDC hold every timing exception of the stepping's constraint files, the
view's written out on the netlist's own objects.

The views of the run of record were written again after its final stage
made the supply pins from the M7 straps alone (``make views`` on the A
final database in a clean checkout of commit 3e4a8b4: GDS, LEF, Liberty at
ss, tt and ff, each in an OpenROAD session of its own, both netlists, SPEF,
SDC), and every check that ``scripts/check_views.py`` then made passes on
them: each supply pin has 23 shapes, all on M7, and the 538 signal pins
match the netlist's ports. Before that the LEF check failed on 39 shapes a
supply pin, 32 of them on M5, left by the layout's older power grid. The
SDC check has not run on these views.

Pins
====

Every signal pin is a 0.192 x 0.024 um shape on M4 at the die edge. The pins
are spread evenly along each short edge at a pitch of 0.432 um, 264 on the
west edge and 274 on the east edge. The order is fixed by the floorplan
stage. The coordinates below are the pin centres in the LEF of the first
full pass, from north to south, with y counted from the south edge.

The west edge is at x = 0:

================ ============================================== ==================
interface        pins, north to south                           y (um)
================ ============================================== ==================
AXI4-Lite write  ``s_axi_awvalid``, ``s_axi_awready``,          119.196 to 94.140
                 ``s_axi_awaddr[11:0]``, ``s_axi_awprot[2:0]``,
                 ``s_axi_wvalid``, ``s_axi_wready``,
                 ``s_axi_wdata[31:0]``, ``s_axi_wstrb[3:0]``,
                 ``s_axi_bvalid``, ``s_axi_bready``,
                 ``s_axi_bresp[1:0]``
block records    ``rec_valid``, ``rec_ready``                   93.708, 93.276
block records    ``rec_data[127:64]``                           92.844 to 65.628
clocks, resets   ``clk``, ``rst_n``, ``s_axi_aclk``,            65.196 to 63.900
                 ``s_axi_aresetn``
block records    ``rec_data[63:0]``                             63.468 to 36.252
AXI4-Lite read   ``s_axi_arvalid``, ``s_axi_arready``,          35.820 to 13.356
                 ``s_axi_araddr[11:0]``, ``s_axi_arprot[2:0]``,
                 ``s_axi_rvalid``, ``s_axi_rready``,
                 ``s_axi_rdata[31:0]``, ``s_axi_rresp[1:0]``
test             ``scan_en``, ``test_mode``                     12.924, 12.492
scan             ``scan_in[15:0]``                              12.060 to 5.580
================ ============================================== ==================

The east edge is at x = 499.824 um:

================ ============================================== ==================
interface        pins, north to south                           y (um)
================ ============================================== ==================
scan             ``scan_out[7:0]``                              121.356 to 118.332
hints            ``hint_data[255:128]``                         117.900 to 63.036
hints            ``hint_valid``, ``hint_ready``                 62.604, 62.172
hints            ``hint_data[127:0]``                           61.740 to 6.876
scan             ``scan_out[15:8]``                             6.444 to 3.420
================ ============================================== ==================

Supply pins
-----------

The block has one supply, ``VDD`` and ``VSS``. Its pins are the top straps of
its grid, vertical M7 straps 0.544 um wide that run from y = 0.261 to
124.479 um. Each net has 23 straps at a pitch of 21.6 um, and the two nets
alternate 10.8 um apart. In the LEF of the first full pass the first ``VSS``
strap starts at x = 5.668 um and the first ``VDD`` strap at x = 16.468 um.
The chip grid connects to them from M8. Below M7 the block has M5 and M6
straps at 5.4 um and M1 and M2 rails on the 0.54 um row pitch.

Clocks
======

========================== ===================================================
clock port                 use
========================== ===================================================
``clk``                    core clock, 943 ps
``s_axi_aclk``             AXI4-Lite clock, ``clk`` divided by two outside the
                           block, 1886 ps
========================== ===================================================

The two clocks are synchronous. ``s_axi_aclk`` must come from ``clk``
through a divider outside the block, with its rising edges aligned to rising
edges of ``clk``. Paths between the two clocks are timed and have no
synchronizer. The block's timing allows the chip to skew the two clock ports
by at most 20 ps either way, at every corner. The SDC adds these 20 ps to the
uncertainty between the clocks (50 ps for setup and 28 ps for hold, against
30 and 8 ps within a clock). A larger skew needs the block's timing to be
run again.

Inside the block each clock has a tree of its own. Buffers between the
``s_axi_aclk`` port and its tree's root bring its arrival at the registers
close to that of ``clk``. The insertion delay that the chip must balance
against is in the Liberty views, as the
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs of ``clk`` and
``s_axi_aclk`` at each corner, and the chip should take it from the views
that it builds with. For reference, the previous run of record (the ECO in two rounds) measured a
mean clock arrival of 478.8 ps at the 17,172 ``clk`` registers at the slow
corner and 326.4 ps at the fast corner, and 475.6 ps and 321.8 ps at the
251 ``s_axi_aclk`` registers (the project's clock skew script). In the run
of record the fast corner's means are 326.5 ps and 320.2 ps, and within each
clock the arrivals spread over 135.7 ps (``clk``, widened by the third
round's skew buffers on lane 2's registers) and 83.8 ps (``s_axi_aclk``) at
the slow corner.

The port budgets below count from the mean clock arrival at the block's
registers, not from the clock port. The chip's registers that exchange data
with the block should therefore see their clock at about the same time as
the block's registers do.

Resets
======

Both resets are active low and asserted asynchronously. Each is released
through a two-flop synchronizer in its clock domain. A reset must be held
for its minimum length with its clock running, because the length also
covers one edge through each clock gate.

=================== ======================== =====================================
reset               minimum length           effect
=================== ======================== =====================================
``rst_n``           4 ``clk`` cycles         clears the core (pipeline, buffers,
                                             active setting, counters, errors).
                                             The staging registers keep their
                                             values, and AXI4-Lite accesses to
                                             them go on.
``s_axi_aresetn``   4 ``s_axi_aclk`` cycles  clears the bus logic and the staging
                                             registers. The core runs on with
                                             its active setting, and the hints
                                             of the running picture do not
                                             change.
=================== ======================== =====================================

Either reset can be asserted alone or with the other. No port accepts a
transfer while the logic behind it is in reset. While the core is in reset,
``rec_ready`` and ``hint_valid`` are low, and a hint that was offered is lost.
``CTRL`` writes and reads of the core registers then answer SLVERR. While the
bus logic is in reset, the AXI4-Lite ready and valid outputs are low.

After ``rst_n`` rises, a record that is offered at once is taken on the
fourth rising ``clk`` edge. After ``s_axi_aresetn`` rises, an access is
served once the bus synchronizer has released, two ``s_axi_aclk`` edges
later. The interface document, section Resets and first accesses, gives the
full table.

Port budgets
============

The budgets are the specification's. Input and output delays are in ps from
the mean register clock arrival of the named clock, with a minimum of 0 ps
in every case.

Functional mode:

============== ================================= ============== =========== ============
interface      ports                             clock          input (ps)  output (ps)
============== ================================= ============== =========== ============
block records  ``rec_valid``, ``rec_data`` in,   ``clk``        380         380
               ``rec_ready`` out
hints          ``hint_ready`` in,                ``clk``        470         470
               ``hint_valid``, ``hint_data`` out
AXI4-Lite      ``s_axi_*`` except the clock and  ``s_axi_aclk`` 850         850
               the reset
test and scan  ``scan_en``, ``test_mode``,       ``clk``        470         470
               chains 0 to 14 of ``scan_in``
               and ``scan_out``
scan           chain 15 of ``scan_in`` and       ``s_axi_aclk`` 470         470
               ``scan_out``
core reset     ``rst_n``                         ``clk``        470
bus reset      ``s_axi_aresetn``                 ``s_axi_aclk`` 850
============== ================================= ============== =========== ============

The records have the tighter budget because the decoder abuts the west edge,
while the hints cross a channel to the encoder. The two resets have no hold
or removal check in this mode, because each reaches only the two flops of
its synchronizer. Their path to those flops is
bounded to 1886 ps (two ``clk`` periods), well inside the minimum length.

Scan shift mode runs both clock ports at the tester's 100 MHz shift clock
(10 ns). Every port, the resets included, has an input or output delay of
4000 ps. The AXI4-Lite ports and chain 15 count from ``s_axi_aclk``, the
others from ``clk``.

In both modes each input is assumed to be driven by a
``BUFx4_ASAP7_75t_R``, and each output to drive 10 fF. The Liberty views
leave the driver out, so the chip times its own. The block is timed at
the slow and fast corners with 5% on-chip variation, and with 10% on the
SRAMs' own delays because their models are typical only.

Power and IR drop
=================

The power at the workload is 129.9 mW in the run of record (sign-off
``power`` check, ``runs/signoff.csv``). The check runs the testbench's
sustained workload on the final netlist with extracted parasitics, at the
943 ps period and the typical corner. Each of the 14 SRAMs is taken at the
specification's 4 mW, 56 mW in all, so that part of the total is an
estimate, and glitch power is left out (the activity comes from a run
without cell delays).

The static IR drop target is 2% of the supply on each rail (``VDD`` and
``VSS``), at the power above with 4 mW for each SRAM, fed from the M7 supply
pins. The run of record read 1.29% (9.0 mV) on ``VDD`` and 1.37% (9.6 mV)
on ``VSS``, both worst at the north node SRAM. The drop in the chip's grid down to the block's M7 pins adds to the block's
drop, so the chip's IR budget must leave room for both.

Test pins
=========

In functional use ``scan_en`` and ``test_mode`` must be tied low, and the
functional timing assumes them low. ``test_mode`` bypasses both reset
synchronizers. The ``scan_in`` pins should be tied low as well, and the
``scan_out`` pins can be left open or taken to the chip's scan network.

For scan test the block has 16 chains from ``scan_in`` to ``scan_out``. Chain
15 holds the ``s_axi_aclk`` registers. In the run of record the chains held
17,419 flops, and every chain shifted whole in the project's scan shift
simulation. Shift runs at 100 MHz with ``scan_en`` and ``test_mode`` high and
both resets held inactive.

Steppings
=========

The chip carries the block in two steppings. The B stepping is the A
stepping's layout with one functional ECO, the near-threshold split at 32x32
and 16x16 nodes (the B stepping's plan, section The walker). Both steppings have the same
pins and pin order, the same outline and the same clock tree, and their views
have the same files and format, so the chip takes either without change. The
B sign-off configuration holds ports, pins, pin order, outline and clock tree
frozen against the A stepping's final database.

=============================== ============================== ==============================
item                            A stepping                     B stepping
=============================== ============================== ==============================
``ID`` (0x000)                  0x484D5041 ("HMPA")            0x484D5042 ("HMPB")
``THRESH1`` (0x028) bits 31:28  reserved, writes ignored,      margin ``m`` (0 to 15),
                                read as zero                   reset value 0
*may split* at depths 1 and 2   ``score >= lo[d]``             ``score >= max(0, lo[d] - m)``
=============================== ============================== ==============================

Software tells the steppings apart by reading ``ID``. To use the margin, it
writes ``THRESH1`` with the margin in bits 31:28 and the depth 1 thresholds in
bits 27:0, and then writes ``CTRL`` with bit 0 (COMMIT) set. The one margin
applies at depths 1 and 2, from the first CTU that takes its thresholds after
the accepted commit. A margin of zero, the reset value, gives the A
stepping's hints. On an A part the margin bits are ignored and read as zero,
so software written for the B stepping runs there as if the margin were
zero. Note that byte 3 of ``THRESH1`` also holds bits 13:10 of ``hi[1]``, so
a write of that byte alone sets both. The B stepping's interface document,
section Steppings, gives the rest.

The B stepping meets setup (+0.024 ps at SS), hold (+4.6 ps at FF) and the
slew limit, and its ECO touches 295 cells (run record B stepping: the
near-threshold split, section Threshold swap of the open net's driver).

The B layout keeps the A layout's wire on every net that its ECO leaves
alone, the clock nets above all, so that both steppings have the same clock
tree down to its wires. Its route (``flow/eco_b_route.tcl``) routes only the
nets that are new or whose pins changed against the A database. Every clock
net is held as fixed wiring while the router works, because the router
otherwise moves neighbouring wires to clear its markers, clock wires among
them. A new register that joins a clock leaf is reached by a branch from the
nearest load pin that the leaf had in A, so the leaf keeps all its A wire.
The route stops when a clock net would have to lose its wire (a sink that
went or moved, or DRT-1231 on a clock pin), and when router markers
remain. After each route the wire check (``flow/eco_b_wires.tcl``, report
``reports/eco_b_wires.rpt`` in the B build folder) compares every net with
the A database and fails on a clock net that is not kept or only extended
to its new registers.

The B layout of release 1.0 was routed before that, on the kept guides of
every net, so its clock wires differ from A's: ``make clock-skew`` reads the
``s_axi_aclk`` skew as 86.2 ps at SS on B against 83.2 ps on A. Its clock
tree has A's cells and nets (sign-off's frozen check) but not A's wires, and
the B stepping must be routed again to have them.

Inside the B stepping, the path from the copy of the staged thresholds
(``u_core_ctrl.new_lo`` and ``new_margin``) to the active thresholds
(``thr_lo``) is a two-cycle path, which its functional constraints time over
two periods and a proof covers. The path lies inside the block, but a chip
that times the B stepping flat from its netlist, SPEF and SDC views must
time it the same way, so the B SDC view holds the two
``set_multicycle_path`` commands (setup 2, hold 1), written out on the
registers and pins that they match. An A part has no such path.

The B stepping's views are written in the same way and format from the B
final database in ``build/flow_b/`` (``make views-b``), from
``constraints/func.sdc`` and ``constraints/func_b.sdc``, as its layout
stages and its sign-off read them. The B views written for the signed-off
B stepping (in a clean checkout of commit 3e4a8b4) came from
``constraints/func.sdc`` alone, so their SDC view and the models' SDC lack
the two-cycle path, and they have not been written again since. Their LEF
view was identical, byte for byte, to the A stepping's.
