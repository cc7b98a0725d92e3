==========================================
Field SRAMs: pin access, turned or upright
==========================================

The architecture turns the twelve field SRAMs (``fakeram_256x128``) by R90 and
R270 into two bands of two rows along the long edges, and asks for a detailed
route to one turned SRAM before the floorplan is kept. We ran the floorplan and
grid of that plan on the first synthesized netlist, then
``flow/sram_access_trial.tcl`` on the outer SRAM of the middle column in the
north band, with its inner neighbour wired too. Every signal pin of both gets a
buffer just outside its edge, and the two SRAMs' nets are routed alone.

The router stopped in pin access::

  [ERROR DRT-0073] No access point for u_field_store.u_column0.gen_bank\[0\].u_sram.u_ram/rd_out[0] (fakeram_256x128).
  [ERROR DRT-0073] No access point for u_field_store.u_column0.gen_bank\[2\].u_sram.u_ram/rd_out[0] (fakeram_256x128).

Each pin of the SRAM is a 24 nm square of M4 on the macro's edge, inside an M4
obstruction that covers the whole macro. Upright, a pin is left by an M4 wire
in M4's own (horizontal) direction. Turned, the pin edge runs along M4's
direction, so the only ways out are a wrong-way M4 stub or a via whose M4
enclosure reaches into the obstruction, and the router takes neither. Moving
the SRAM by a track does not change this, since every pin has the same shape.
The grid was not the problem: with M6 straps crossing the turned SRAMs' M4
stripes, every SRAM had 327 or more stacked vias on each supply net.

We therefore use the architecture's fallback. The field SRAMs stand upright
on the long edges in six pairs, alternately north and south along the field:
the north SRAM (even bank, R180) has its pins east, and across an 8 um
channel the south SRAM (odd bank, R0) has its pins west. ``FIELD_ORIENT =
turned`` in ``flow/config.mk`` builds the turned plan again, so the trial can
be repeated.

======================= ==================== ============================= ==================
field SRAMs             trial                 router result                 vias per net, each
======================= ==================== ============================= ==================
turned, R90 and R270    column 1 north pair   DRT-0073, no access point     327 to 440
upright, R180 and R0    pair 3 (stat 6, 7)    532 pins, 0 violations        327 to 436
======================= ==================== ============================= ==================

The upright trial routed all 532 pins of both SRAMs with 1,683 um of wire and
no violation after the first optimization pass. The node SRAMs
(``fakeram7_128x64``) stand upright in both plans and have 81 to 84 vias on
each net.

Not checked: routing of the whole design to the field SRAMs, and the cost of
the upright layout to the row window, which now crosses the field over the
SRAMs on M5 to M7 instead of along a middle channel. The first global route
of the placed design covers congestion (see the placement record).
