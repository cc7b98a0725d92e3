Third pass: fixed outline, node SRAM grid, routed ECO in sessions
==================================================================

The third pass runs the flow from the floorplan on the outline fixed at
499.824 x 124.74 um, in a clean checkout beside the project's checkout
(``git worktree``, build folder of its own), with the fixes below. Each
section gives the tool's lines, the diagnosis, the fix and the figures
before and after.

Static IR drop at the node SRAMs
--------------------------------

The second pass's sign-off read::

    fail drop/VDD: 2.4364 % (at most 2), 17.1 mV at
      u_aggregator.g_sram[0].u_sram.u_ram (397, 114.456)

Its voltage map (``ir/VDD.voltage.csv``) was read node by node. The two node
SRAMs were the only instances far from the rest: 0.682945 V and 0.685342 V,
against 0.6953 V or more at every field SRAM and at most 7.1 mV of drop
elsewhere. Sign-off feeds each macro's power (about 7 mW an SRAM on the
workload) in at one node, at the macro's centre on one M4 supply stripe.
The node SRAMs (``fakeram7_128x64``, 16.7 x 21.6 um) had 84 VDD and 81 VSS
vias from their M4 stripes to the core's M5 straps at 5.4 um, against 327
at each field SRAM (power grid log), so the current ran along up to 2.7 um
of a 0.096 um stripe to the nearest via. The M7 straps nearest to them were
a VSS strap over the macro and VDD straps 8 um to either side.

A drop trial on the power-grid database alone (all standard cells removed,
4 mW in each of the 14 SRAMs, the M7 straps as sources, the same layer and
cut resistances as sign-off) compared the grid variants. Its absolute
figures are far above sign-off's, since without the cells the analysis
takes another path through the macro, so only the ratios were used:

.. list-table::
   :header-rows: 1

   * - Variant
     - Node SRAM 0 (north)
     - Node SRAM 1 (south)
     - Field SRAM, worst
   * - as in the second pass
     - 341 mV
     - 294 mV
     - 94 mV
   * - own M5 straps at 1.08 um over the node SRAMs
     - 240 mV
     - 123 mV
     - 94 mV
   * - node SRAMs 8 um further west (under a VDD and a VSS M7 strap)
     - 238 mV
     - 211 mV
     - 94 mV
   * - both
     - 180 mV
     - 109 mV
     - 94 mV

Both were taken (commit 8d60438): a macro grid of its own for the node SRAMs
with M5 straps at ``NODE_SRAM_STRAP_PITCH`` = 1.08 um, which gives them 420
VDD and 448 VSS vias, and ``NODE_SRAM_OFFSET`` = 32 um, which puts them at
x = 380.64 um. Scaled by the trial's ratio, the second pass's 17.1 mV would
become about 9 mV (1.3%); sign-off's figure on the third pass is below.

Route memory
------------

The second pass's detailed route grew from 3.6 GB after pin access to 41 GB
during its first iteration and held it (peak 45.7 GB on 8 threads, 47.8 GB
on 12). A trial with glibc's arenas limited to two (``MALLOC_ARENA_MAX=2``)
on the same database had not finished pin access after 13 minutes (5 in
the run it was compared with) at 500% CPU and was stopped. The route
therefore still runs alone.

Global route
------------

Placement on the fixed outline came out worse than the second pass's
(setup -105.5 ps against +8.4 ps, congestion trial 111 against 21), with a
chunk of lane 2's arithmetic placed in the west zone at x = 12 to 27 um. The
clock tree stage left -120.0 ps on 18 endpoints (the second pass -7.3 ps).
The global route converged after 14 extra iterations (6 minutes), and the
stage then stopped at the start of its setup repair::

    [ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed.
      (220, 97) usage=65535 limit=3400

Slew repair had run in one incremental route session and setup repair
started in a second one; an edge usage of 65535 is a count gone below zero.
With both repairs in one session (commit 1ef9b74) the stage stopped the same
way at the start of setup repair, on another edge::

    [ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed.
      (159, 115) usage=65535 limit=3400

The repairs now run outside incremental sessions, and only the legalization
after each of them runs in one, which routes the new and moved nets (commit
c7f3925). The stage then finished in 1,694 s: no overflow, setup -66.1 ps
(TNS -467.8 ps) on 11 endpoints, hold -54.6 ps (left to the routed ECO),
36,643 um2 of cells (59%), one slew miss (420.9 ps at ``place18161/A``).

Every setup miss ends at a weight register of lane 2
(``u_regrid_sched.g_lane[2].u_lane.weight_high[0][15]`` and
``weight_low[0][*]``). The worst path at the clock tree stage ran from
x = 25 um to 237 um, back to 19 um and out to 327 um: 1,284 of the
scheduler's registers stand in the west zone, among them its walk and line
coordinates (``lane_step``, ``walk_*``, ``row_oy``), and with them 96 of the
lanes' ``ox``, 78 ``oy``, 98 ``weight_high`` and 72 ``weight_low``
registers. The scheduler's read requests enter the field store at column 0,
which pulls that logic west; the second pass had the same split (1,318
scheduler registers in the west zone) with slack to spare. Holding the
scheduler's walk and the lanes in the east zone at global placement is the
next step; it was not tried in this pass.

Routed ECO in sessions
----------------------

The routed ECO stage is now three OpenROAD sessions:

- ``flow/6_3_eco.tcl``: repair against the route stage's extracted
  parasitics, legalization of new and resized cells only, incremental
  global route of the touched nets; it writes ``6_3_eco_placed.odb``. It
  also sizes up the driver of each clock net whose register clock pins see
  more than ``ECO_CLOCK_SLEW`` (60 ps) at the slow corner.
- ``flow/6_3_eco_route.tcl``: incremental detailed route, at most
  ``ECO_ROUTE_ATTEMPTS`` (2) times; after DRT-1231 the wire of the pin's net
  is removed only if the net has at most ``ECO_ROUTE_NET_PINS`` (200) pins,
  since in the second pass rerouting scan_en (17,000 pins) only moved the
  failure to another of its pins. If it still stops, every signal wire is
  removed, keeping the guides, and the database is written for
- ``flow/6_3_eco_full.tcl``: a route of the whole block on its kept guides,
  in a fresh session, since the router's memory would otherwise come on top
  of the failed session's.

A trial of the first session on the second pass's routed database: 12
clock drivers sized up, 110 cells added and 93 resized, estimated setup
+0.2 ps and hold +5.1 ps; the second session with ``ECO_ROUTE_ATTEMPTS=0``
wrote the database for the full route (143,805 signal wires removed). The
route itself had not run in a trial, because the route stage of this pass
held the memory.

Extraction after the route and at the final stage now sets the kit's cut
resistances first (``flow/extraction.tcl``), as sign-off's extraction does;
the technology LEF has none.

The third pass's routed ECO
---------------------------

Extracted after the route (with cut resistances), the block had setup
-71.4 ps at SS on 90 endpoints, hold -38.7 ps at FF on 465 endpoints and 63
slew misses. The repair session sized up 14 clock drivers (the worst leaf,
``clknet_leaf_71_clk_regs``, read 217.2 ps at its register clock pins),
added 879 cells and resized 117, and left setup -44.0 ps (TNS -107.1 ps)
and hold +5.0 ps, new nets estimated; the setup misses are lane 2's weight
registers, which sizing alone does not reach. 2,137 nets were routed again.

The first incremental route attempt went through pin access and its first
iteration with no DRT-1231 (6,692 violations, 740 after the second
iteration), and stopped in the third iteration::

    [ERROR DRT-1231] Pin hint_data\[104\]_reg/D does not have access point

on a net of two pins. Since the error came in a later iteration, whose
routing windows are offset from the first's, the pin's access points lie
outside one of those windows rather than missing altogether. The net's wire
was removed and the second attempt started from the first iteration again,
since a failed attempt writes nothing back. It stopped the same way, in its
third iteration (7,414 violations after the first)::

    [ERROR DRT-1231] Pin u_regrid_sched.g_lane\[1\].u_lane.energy\[0\]\[34\]/SE
      does not have access point

on ``net24318``, a buffered branch of scan_en with 28 pins. The session then
removed all 143,832 signal wires for the route on the kept guides, but that
route (about two hours, by the route stage's 7,801 s) could not finish in
this session and was stopped. The two attempts took 2 h 17 min in all, and
the second one ran with the first one's memory still held (45 to 46 GB, no
swap used).

Both failures came in the third iteration, not in pin access or the first
iteration; whether those nets were among the 2,137 that the ECO rerouted was
not checked. So the ECO now routes on the kept guides at once (``ECO_ROUTE_ATTEMPTS`` = 0,
commit d44e710), in a session of its own (about two hours and 46 GB on 8
threads, not yet run); why a pin's access points fall outside the third
iteration's windows is still open. The incremental attempts cost more than
they saved here.

Sign-off on the routed block without the ECO
--------------------------------------------

To measure the fixes that do not depend on the ECO (outline, drop at the
node SRAMs, clocks), the flow was finished without the routed ECO
(``make gds picture ECO_REPAIR=0``) and sign-off was run on it without
``--record``.

Supply pins on M5
-----------------

``scripts/check_floorplan.py`` on the third pass's placed database::

    FAIL pin layers: VSS on M5; VSS on M5; VSS on M5; VSS on M5; VSS on M5

pdngen had made 32 supply pin shapes of 0.12 x 0.024 um on M5 where the
south node SRAM's own M5 straps reach the die's south edge (16 on VDD at
x = 381.1 to 397.3 um, 16 on VSS), in the same pins as the M7 straps. The
power-grid stage now makes each supply pin again from its M7 shapes alone
(``SUPPLY_PIN_LAYER``); on the third pass's floorplan it removed the 32
shapes and left 23 M7 shapes on each net. The third pass itself was
already past that stage, so its database keeps them.

It ran on 14 cores; the lines below are the tool's, from its log, for the
checks that had finished when this record was written:

- pass: lock, size, design, structure, bench, coverage, placement, equiv,
  crossings, mutants, rtl, gatesim (24 of 24), grid, drc, macros,
  parasitics, corners, lvs, power, exceptions, constrained, sdc; antenna,
  frozen and rebuilt not applicable.
- slack::

    fail setup/func/SS: -0.070832 ns (at least 0), s_axi_araddr[2] to
      s_axi_rdata[11]_reg/D; 90 of 36675 endpoints miss, by 1.789 ns in all
    fail hold/func/FF: -0.038713 ns (at least 0), u_field_store.bus1_data[111]/QN
      to u_field_store.bus1_data[59]/SI; 464 of 36673 endpoints miss
    fail hold/func/TT: -0.020631 ns ..., 65 of 36673 endpoints miss
    fail hold/func/SS: -0.00024 ns ..., 2 of 36673 endpoints miss

  and the same in shift mode. These are the routed block's misses that the
  routed ECO was to repair.
- electrical: 63 pins over 320 ps at SS (worst ``place18161/A``, 472.2 ps),
  6 at TT, 5 at FF, in both modes.
- clocks: port skew now passes at every corner; clock-pin slew 211.5 ps at
  TT on 61 of 17,423 pins (``u_field_store.bus1_data[71]/CLK``, column 0's
  pin channel), the leaf that the ECO's repair session had found at 217.2 ps
  and sized up (``clknet_leaf_71_clk_regs``), which this block does not have.
- ir: both rails within 2%, VDD 1.29% (9.0 mV) and VSS 1.37% (9.6 mV),
  against 2.44% and 1.36% on the second pass; the check failed only
  because its pending row was still listed (removed since). The drop
  trial's ratio had predicted about 9 mV at the node SRAM.

The run then finished: routing passed (5 of 5 items, 3,104 s) and goals
passed (2 of 2, die 62,348 um2). Its verdict::

    SIGNOFF FAIL hint_mapper (not signed off): 24 passed; failed: ir; open:
    slack, clocks, electrical, record; not applicable: frozen, antenna,
    rebuilt, levels, faults

Routed ECO on the kept guides: clock splits and useful skew
------------------------------------------------------------

The routed ECO was run again on the third pass's routed database, with the
ECO stage of commit c22e203 (``flow/6_3_eco.tcl``, ``flow/6_3_eco_route.tcl``
copied into the third pass's checkout at commit 1850655, and the ECO
settings of c22e203 given on make's command line, ``ECO_ROUTE_ATTEMPTS`` = 0
among them) and OpenROAD under jemalloc. Two changes came from reading the
routed block's reports first.

Clock-pin slew. A script read every register clock pin's slew at TT from the
final database and its extraction (the same 61 pins and 211.5 ps as
sign-off's ``clocks`` item, and the same 6 slew misses at TT as
``electrical``), then the driver, the sinks and the macros of the worst
nets:

- ``clknet_leaf_71_clk_regs`` (BUFx8 at x = 77.2 um, y = 70.5 um) drove 20
  registers: 13 west of field bank 0 (x = 63 to 77 um) and 7 in the 8 um pin
  channel between banks 0 and 1 (x = 99 to 101 um), across bank 0
  (x = 80.0 to 96.7 um, y = 0 to 84 um). The 7 read 209.7 to 211.5 ps.
- ``clknet_leaf_70_clk_regs`` did the same from y = 86 um (104 to 108 ps).
- The AXI leaves ``clknet_3_0_0`` and ``clknet_3_1_0_s_axi_aclk_regs``
  (BUFx12f at x = 69 um) drove the read data port registers at the west edge,
  x = 0.6 to 4 um (69 to 89 ps).
- Single registers of the ingest's drain rows and gated fill units stood 30
  to 55 um from their drivers (62 to 105 ps).

Sizing the driver up (the ECO of commit cb5ea8e) cannot bring such wires to
60 ps. The ECO now groups the over-limit register clock pins of each clock
net by the side of the driver that they stand on and gives each group whose
centre is more than ``ECO_CLOCK_SPLIT_DISTANCE`` (15 um) from the driver a
BUFx4f of its own at that centre (commit efde131). Groups with a clock-port
register of ``clk`` are left alone, since those registers stood within
0.5 ps of the port-skew limit. A first version took all far pins of a net as
one group; on leaf 71 that put the buffer 3.3 um from the driver, so the run
was stopped and the pins grouped by side. The ECO split 16 groups and sized
up one driver (leaf 71's west part, 65.2 ps at SS).

Useful skew. The ECO of the previous session left setup at -44.0 ps on 7
endpoints, 4 of them lane 2's ``weight_low[0]`` registers. The path to
``weight_low[0][4]`` with the route stage's parasitics at SS::

    clock network delay (propagated)   484.3  u_regrid_sched.g_lane[2].ox[9]/CLK
    place21588/Y (BUFx12f)   106.3  (37.9 fF on the net before it)
    rebuffer49569/Y (BUFx6f)  62.8
    rebuffer24840/Y (BUFx6f)  62.4
    clock network delay (propagated)   418.6  ...weight_low[0][4]/CLK
    slack -61.5 (before the ECO's sizing)

The launching register (lane 2's ``ox[9]``, one of 13 of lane 2's 36 ``ox``
registers that placement put in the west zone) was clocked 66 ps after the
capturing one, and the long wires come from its place. The paths that
``weight_low[0][4]`` launches had 304 ps to spare (the ECO session's
figure). The ECO now puts up to
four BUFx2 in front of a failing register's own clock pin, one at a time,
while its launched paths keep 35 ps and its hold slack 10 ps (commit
c22e203). Estimated on the same block, it took 11 buffers
(``weight_low[0][4]`` and ``[0][10]`` three each, ``[0][6]`` and ``[0][9]``
two, ``s_axi_rdata[11]_reg`` one) and left setup at +0.1 ps with no failing
endpoint, hold at +5.0 ps, new nets estimated.

Repair session (369 s): 893 cells added (16 clock split buffers, 11 skew
buffers), 136 resized, none moved or removed, 2,203 nets to route again.

Route on the kept guides (``6_3_eco_full``): pin access, then 8 iterations
to no router marker, 8,457 s on 8 threads; under jemalloc the router's
resident memory rose to 28 to 40 GB within each batch of routing windows and
fell to about 5 GB between them (peak 41.3 GB), against a steady 41 to 46 GB
with glibc's allocator in the route stage (commit 1834987 makes jemalloc the
default for the routing stages).

Extracted at fill (``6_final``) the block was far worse than the ECO
session's estimate::

    worst slack max -218.0   (s_axi_araddr[3] to s_axi_rdata[5]_reg)
    worst slack min   -8.4   (u_ingest.drain_stat[505]/SI)
    tns max        -7191.9

with lane 2's ``weight_low[0][8]``, ``[0][5]``, ``[0][11]`` and ``[0][7]``
(no skew buffers) at -85.8 to -57.5 ps. The AXI path's worst stages were
wire delays: 212.1 ps into ``place23419`` and 244.4 ps into ``_173452_``.
The DEF shows ``net23419`` (``place23420`` at x = 153.8 um to
``place23419`` at x = 317.7 um, a net that the ECO changed by adding a clone
on it) routed on M2 and M3 over 164 um. Its global-route guides (length per
layer, um):

.. list-table::
   :header-rows: 1

   * - Net
     - Route stage (``6_2_route.odb``)
     - After the ECO (``6_3_eco_placed.odb``)
   * - ``net23419``
     - M4 11, M5 5, M6 157
     - M2 188, M3 44, M4 14
   * - ``net23420``
     - M2 17, M3 28, M4 33, M5 38, M6 125, M7 12
     - M2 100, M3 95, M4 84, M5 26, M6 19
   * - ``net25669``
     - M4 111
     - M2 164, M3 97, M4 20, M5 5

So the ECO's incremental global route (``global_route -start_incremental``
to ``-end_incremental``) put the nets that it changed on the lowest layers,
while the repair session judged them with placement estimates. A trial of
the same ECO with the global-route stage's layer adjustments set in its
session gave the same guides, so the adjustments are not the cause. With
global-route parasitics on the ECO's own guides the same database reads
-298.7 ps setup and -4.7 ps hold (trial), so the miss was visible before the
detailed route.

Sign-off on the routed ECO: the run of record
---------------------------------------------

``make gds picture`` with the ECO settings above, then ``signoff run -j 12
signoff/hint_mapper.toml --record`` in the third pass's checkout (flow of
commit c7f3925 at commit 1850655, the ECO stage of commit c22e203, the
pending list of this record's commit), 2,419 s for its longest check
(routing). It wrote ``runs/signoff.csv``. Verdict::

    SIGNOFF OPEN hint_mapper (not signed off): 25 passed; open: slack,
    clocks, electrical; not applicable: frozen, antenna, rebuilt, levels,
    faults, record

The tool's lines for the open checks::

    fail setup/func/SS: -0.22022 ns (at least 0), s_axi_araddr[3] to
      s_axi_rdata[5]_reg/D; 248 of 36675 endpoints miss, by 8.698 ns in all
    fail setup/func/TT: -0.032862 ns ..., 10 of 36675 endpoints miss
    fail hold/func/FF: -0.008377 ns (at least 0), u_core_ctrl.row_index[5]/QN
      to u_ingest.drain_stat[505]/SI; 4 of 36673 endpoints miss
    fail slew/func/SS: 31 pins over; worst _172958_/A 0.5326 ns (at most 0.32)
    fail slew/func/TT: 12 pins over; worst _172958_/A 0.4778 ns
    fail slew/func/FF: 11 pins over; worst _172958_/A 0.4536 ns
    fail slew/func/TT: 76.774 ps (at most 60), s_axi_bresp[0]_reg/CLK;
      10 of 17423 pins over                                    (clocks)

with hold and slew the same in shift mode (setup in shift mode passes).
Port skew passes at every corner (clk 45.3 ps
at SS against 47.15; s_axi_aclk 65.5 ps against 94.3, up from 21.7 ps with
the split and skew buffers on its read data registers). Everything else
passed: lock, size, bench 16 of 16, structure, design, placement, coverage,
crossings, equiv, mutants, grid, rtl, gatesim 24 of 24, lvs, macros, drc,
power (129.9 mW), parasitics, corners, ir, exceptions, constrained, sdc,
routing (no marker, open or short; 1,299,588 um of wire) and goals (die
62,348 um2).

The project's checks on the same database (in the same checkout, ``make
vt-share clock-skew scan-shift four-state check-floorplan``): SLVT 12.7% of
144,632 cells (pass); scan shift through 16 chains and 17,419 flops (pass);
four-state, no unknown control output after reset (pass); clock skew
within clk 126.6 ps at SS and 89.9 ps at FF, within s_axi_aclk 89.8 ps and
63.4 ps (fail, against 60 ps; the latest AXI4-Lite register is
``s_axi_rdata[11]_reg``, which got a skew buffer), exchange offset 9.5 ps
and 4.7 ps (pass); floorplan check 19 of 20, failing only on the 32 M5
supply pin shapes that this pass's power grid still has. four-state-bad
did not run here.

Against the sign-off of the same block without the routed ECO: hold went
from -38.7 ps on 464 endpoints to -8.4 ps on 4, clock-pin slew from
211.5 ps on 61 pins to 76.8 ps on 10, while setup went from -70.8 ps on 90
endpoints to -220.2 ps on 248 and slew misses at SS from 63 to 31 (worst
472.2 to 532.6 ps), both on the nets that the incremental global route put
on M2 and M3.

The ECO's global route made resistance-aware
--------------------------------------------

The incremental global route has ``-resistance_aware`` and
``-critical_nets_percentage``. A trial of the ECO with both on its
``-end_incremental`` (10 percent of critical nets), stopped after the
global route, kept the changed nets on the upper layers:

.. list-table::
   :header-rows: 1

   * - Net
     - Guides, ECO as run (um)
     - Guides, resistance-aware (um)
   * - ``net23419``
     - M2 188, M3 44, M4 14
     - M6 165, M7 5
   * - ``net23420``
     - M2 100, M3 95, M4 84, M5 26, M6 19
     - M5 1, M6 151, M7 12
   * - ``net25669``
     - M2 164, M3 97, M4 20, M5 5
     - M4 2, M5 2, M6 108, M7 11

On global-route parasitics (every net) it read +61.4 ps setup, TNS 0, and
-48.7 ps hold, against -298.7 ps setup and -4.7 ps hold for the ECO's own
guides, and -188.5 ps setup and +6.8 ps hold after a full global route of
the ECO'd block with the stage's adjustments (a trial that also moved
other nets: a 916 ps slew on ``u_field_store.bus1_data[149]/D``). On the
resistance-aware guides setup has 61 ps to spare and hold misses by 48.7 ps
at FF on 687 endpoints, since the promoted nets are faster; global-route
parasitics read hold about 16 ps worse than extraction on this block
(global route -54.6 ps, detailed route -38.7 ps, third pass).

The ECO now takes that route (commit 0e9ffdc): after the first repair it
routes the changed nets resistance-aware (``ECO_CRITICAL_NETS`` = 10),
judges the block on global-route parasitics, repairs hold once more (only
hold: rebuffering with global-route parasitics stopped with RSZ-0074 on a
net whose stored guides missed a pin, ``_086098_``), and routes the new nets
again, with congestion allowed, since that second route ended in GRT-0116
in a trial without it. Its trial on the same block, stopped before the
detailed route:

.. list-table::
   :header-rows: 1

   * - Point in the ECO session
     - Setup WNS (SS)
     - Hold WNS (FF)
     - Slew misses
   * - repaired, new nets as placement estimates
     - +0.1 ps
     - +5.0 ps
     - 19
   * - after the resistance-aware global route (global-route parasitics)
     - +61.4 ps
     - -48.7 ps (687 endpoints)
     - 0
   * - after the second hold repair and route (global-route parasitics)
     - +61.2 ps
     - +4.9 ps
     - 0

It added 1,505 cells (612 in the second hold repair) and resized 136;
3,423 nets go to the detailed router, and the second global route left an
overflow of 27 (3 horizontal, 2 vertical at most). The detailed route of
this ECO and its sign-off have not run.

Placement trials for the next pass
----------------------------------

Two trials through detailed placement ran in a checkout of commit efde131
beside the project's (the third pass's synthesis and floorplan, the pdn
stage of main), each with one more anchor group on make's command line. A
script first read where the third pass's placement had put the scheduler's
and lanes' registers (x in um, west zone below 80):

- the scheduler's walk, lane step, row and line coordinates (297
  registers): x = 0.6 to 33 um, all in the west zone;
- lanes 0 and 3: ``ox``, ``oy`` and weight registers all in the west zone
  (x = 0.6 to 40 um), their energy and vote registers at x = 315 to 412 um;
- lanes 1 and 2: 11 and 13 of 36 ``ox`` registers in the west zone, the
  rest at x = 340 to 490 um.

.. list-table::
   :header-rows: 1

   * - Trial
     - Global placement WNS
     - Placement WNS after repair
   * - third pass (no extra group)
     - -691.3 ps
     - -105.5 ps
   * - A: scheduler coordinates and lanes' ox, oy (585 registers) held at
       x = 270 to 330 um, y = 88 to 122 um
     - -995.5 ps
     - -96.5 ps (24 endpoints, TNS -1,087.8 ps), worst now lane 3's
       ``energy[0][13]`` to ``energy_part[0][40]`` over 14 to 25 fF nets
   * - B: scheduler coordinates at x = 280 to 333 um and each lane's
       registers (981 to 984) in a box of its own, x = 335 to 481 um
     - -1,073.6 ps
     - repair started at -739.5 ps on 2,783 endpoints (A: -564.6 ps on 557)
       and was stopped

Trial A is within the spread that the placement has shown between passes;
trial B is worse. Neither was taken into the flow.

Clock splits after the run of record
------------------------------------

The run of record's 10 clock pins over 60 ps at TT were seven AXI4-Lite
registers on ``clknet_3_2_0_s_axi_aclk_regs`` (driver at x = 69.6 um; the
registers at x = 0.6 to 12 um, 70 to 77 ps), the leaf whose six
over-limit pins had been split off, one ``fill_stat`` register and two
more. Those seven were under 60 ps at SS when the ECO looked, and their wire
was routed again on M2 and M3. A split group now also takes the other
register clock pins on its side that stand farther than 15 um from the
driver, except clock-port registers of clk (commit d12ea34). A trial on the
routed block split the same 16 groups, that leaf's with 13 pins; it has not
been routed.

The resistance-aware ECO routed
-------------------------------

The ECO of commit 0e9ffdc (resistance-aware incremental global route and
the second hold repair, with the clock splits of commit efde131) ran on the
third pass's routed block in the same checkout and was routed on its kept
guides: 8,680 s, no router marker. The flow's own extraction at fill
(``6_final``), not sign-off::

    worst slack max  -57.9   (u_regrid_sched.g_lane[2].u_lane.weight_low[0][5]/D)
    worst slack min   -1.2   (u_ingest.fill_stat[1736]/SI)
    tns max         -532.1
    max slew: place19126/A 440.2 ps

against -218.0 ps, -8.4 ps and -7,191.9 ps for the ECO of the run of
record, and -71.4 ps setup and -38.7 ps hold before any ECO. The setup misses
left are lane 2's ``weight_low[0][5]``, ``[0][8]``, ``[0][11]`` and
``[0][7]`` and ``weight_high[0][15]`` (-57.9 to -27.7 ps, none of them given
a skew buffer, since the ECO's estimate saw them passing) and three AXI4-Lite
read data registers (-19.5 to -10.2 ps). The script that reproduced the run
of record's clock and slew items exactly (61 pins at 211.5 ps, 6 slew
misses at TT) reads on this block: no register clock pin over 60 ps at TT
or SS, 3 slew misses at TT and 12 at SS, setup +109.1 ps and hold +13.9 ps
at TT. This block has not been signed off; the run of record stays the one
above.

Its timing checks in sign-off (``signoff run -j 14 signoff/hint_mapper.toml
--only timing``, checkout /work/run3 as above, not a run of record): slack
setup -57.9 ps at SS (``g_lane[2].ox[9]`` to ``weight_low[0][5]``, 167 of
36,675 endpoints), hold -1.2 ps at FF on one endpoint
(``u_ingest.fill_stat[1736]/SI``) in both modes; electrical 12 pins over the
320 ps bar at SS and 3 at TT and FF (worst ``place19126/A`` 440.2 ps at SS);
clocks passes (it failed only on the pending row left from the run of
record); parasitics, corners, exceptions, constrained and sdc pass. The
flow's extraction and the script above gave the same figures.

Second ECO round
----------------

The first round repairs against the routed block's extracted parasitics
but judges the nets that it changes on estimates: on this block its
repair read +0.1 ps on placement estimates and +61.2 ps on global-route
parasitics, and the routed result read -57.9 ps. A second round of the same
ECO on the first round's filled and extracted block repairs against
extracted parasitics again (``ECO_ROUNDS = 2``, stages ``6_4_eco_final``
and ``6_5_eco2``). Trial on the block above (scripts of commit 98022ea, in
a folder whose ``6_2_route`` database and SPEF are that block's
``6_final``), from its ``6_3_eco_timing.rpt``::

    Routed, with the route stage's parasitics
      ss   setup WNS   -57.9 TNS    -532.1  hold WNS    27.7
      ff   setup WNS   172.2                hold WNS    -1.2
      failing endpoints: setup 56, hold 1; slew misses 12
    Repaired, before legalization (new nets estimated)
      ss   setup WNS     0.0  hold WNS 35.0;  ff hold WNS 5.0; slew misses 9
    After the incremental global route (global-route parasitics)
      ss   setup WNS    34.7  hold WNS -3.1;  ff hold WNS -40.5 (273 endpoints)
    Repaired again on global-route parasitics
      ss   setup WNS     4.8  hold WNS 17.9;  ff hold WNS 5.0; slew misses 0
    Cells: 213 added (0 clock split buffers, 3 skew buffers), 42 resized
    Nets to route again: 622

Sizing took setup from -57.9 to -8.8 ps (46 resized, 47 pin swaps, one
clone); three skew buffers on ``weight_low[0][5]`` (two) and
``weight_low[0][8]`` did the rest. The global-route parasitics read every
net, the routed ones too, and put hold 40.5 ps worse at FF than the
extraction did: the second hold repair's 171 buffers answer that estimate,
and cost setup 30 ps on it.

Routed on the kept guides (``6_3_eco_route.tcl`` with no incremental
attempt, then ``6_3_eco_full.tcl`` under jemalloc on 8 threads): 7,627 s,
no router marker, peak 40.8 GB. Fill and extraction (``6_final.tcl``,
198 s), the flow's own report::

    worst slack max  -51.3   (g_lane[2].u_lane.weight_low[0][11]/D)
    worst slack min   +3.7   (u_ingest.drain_mode[360]/D, FF)
    tns max         -525.0
    max slew: place19126/A 431.5 ps
    Design area 36775 um^2 59% utilization

The setup misses are the same registers as before the second round:
lane 2's ``weight_low[0][11]`` -51.3 ps, ``[0][8]`` -44.9, ``[0][7]``
-39.4, ``weight_high[0][15]`` -37.4, ``weight_low[0][5]`` -28.2, and the
AXI4-Lite read data registers ``s_axi_rdata[4]``, ``[17]``, ``[6]`` and
``[23]`` (-18.5 to -9.0 ps). The prediction script on this block: no
register clock pin over 60 ps at TT, SS or FF; slew over 320 ps on 2 pins
at TT, 11 at SS and 3 at FF (``place19126/A`` and ``place15900/A`` at
every corner); hold +17.0 ps at TT, +3.7 ps at FF.

Why the second round's repair did not hold. The worst path, read on both
blocks with the same script (``report_checks -format
full_clock_expanded`` at SS on each block's own SPEF):

- ``g_lane[2].ox[9]`` is clocked at 485 ps from ``clkbuf_leaf_47_clk_regs``
  (under ``clkbuf_1_0``, the west half of the tree), and
  ``weight_low[0][11]`` at 423.7 ps (plus the period) from
  ``clkbuf_leaf_440_clk_regs`` (under ``clkbuf_1_1``, the east half): 61 ps
  of skew against the path, with 820 ps of data behind it, 108 ps of which
  is one wire from ``place21590`` to ``place21588``.
- The second round's sizing took this endpoint from -53.2 ps to passing on
  the first round's extraction, through another cell of the same cone
  (``_118466_`` is now a MAJx3 driving 24.8 fF). The route on the kept
  guides removes the wires of all 145,890 signal nets and routes them all
  again, so every net's extracted load moves, and the endpoint read
  -51.3 ps again.
- The skew buffers held: ``weight_low[0][5]`` went from -57.9 to -28.2 ps
  with two, ``weight_low[0][8]`` from -56.0 to -44.9 ps with one.
- ``place19126/A`` sits behind ``place19127``, a BUFx2 (LVT) driving 40 fF
  of wire; the round's ``repair_design`` buffered 14 nets and left this one.

The second round's own database before its route (``6_3_eco_placed``)
read with the first round's SPEF shows where the gain came from. The
timer warns 640 times that a SPEF pin is no longer on its net (STA-1651),
44 of them in this cone: the repair swapped pins on 47 cells and inserted
buffers, and a net so changed keeps a parasitic network whose pin nodes
no longer match its pins, so the wire to a moved pin reads as nothing.
Stage by stage, the same path on that database and after the route:
``_118466_`` (MAJx3, the same 24.7 fF load) 51.1 ps against 112.9 ps,
``_118471_`` 22.0 against 27.8 ps; the endpoint read +19.9 ps through
``_118466_`` before the route and -51.3 ps after. The first round's
estimate (+0.1 ps, then -57.9 ps routed) has the same cause. A repair on
a routed block should therefore swap no pins (``-skip_pin_swap``) and
judge every net whose connections it changed on estimates, not on the
stale SPEF; not yet done.

So a repair against extracted parasitics holds only where the route keeps
the other wires. The incremental route that would keep them stopped with
DRT-1231 on every attempt on this block (about an hour each), and a
route on the kept guides moves every net. Next: skew with a margin for the
route's spread on lane 2's capturing registers, and the placement that
holds lane 2's ox registers beside their lane (a new pass).

Run of record: the ECO in two rounds
------------------------------------

The block of the second round above was signed off as the run of record:
its final database, GDS, netlist and SPEF and the third pass's synthesis
netlist in the build folder of a clean checkout of commit 08d5de6 beside
the project's checkout, ``signoff run -j 14 signoff/hint_mapper.toml
--record`` (2,146 s). Verdict **SIGNOFF OPEN**: 26 checks pass (lock,
size, bench 16/16, structure, design, coverage, equiv, crossings, mutants,
rtl, gatesim 24/24, lvs, placement, drc, power 129.9 mW, grid, parasitics,
corners, macros, exceptions, constrained, clocks, sdc, ir, routing,
goals); slack and electrical are open. The tool's lines::

    OPEN  slack  44 of 45 items passed
      fail setup/func/SS: -0.051345 ns (at least 0), u_regrid_sched.g_lane[2].ox[9]/QN
        to u_regrid_sched.g_lane[2].u_lane.weight_low[0][11]/D; 79 of 36675 endpoints miss,
        by 1.084 ns in all
    OPEN  electrical  7 of 13 items passed
      fail slew/func/SS: 11 pins over; worst place19126/A 0.4315 ns (at most 0.32)
      fail slew/func/TT: 2 pins over; worst place15900/A 0.3795 ns
      fail slew/func/FF: 3 pins over; worst place15900/A 0.3821 ns
      (the same in shift mode)
    PASS  clocks  slew/func/TT: 54.121 ps (at most 60), u_ingest.fill_stat[968]/CLK;
      port_skew/func/SS/clk 0.039732 ns (at most 0.04715);
      port_skew/func/SS/s_axi_aclk 0.059815 ns (at most 0.0943)
    PASS  ir  drop/VDD 1.2894 %, 9.03 mV; drop/VSS 1.3699 %, 9.59 mV,
      at u_aggregator.g_sram[0].u_sram.u_ram
    PASS  routing  0 of 147344 signal nets open, 0 shorts, 0 violations
    figures: setup_slack_ns=-0.051345 hold_slack_ns=0.003676 power_mw=129.94
      wire_length_um=1.2963e+06 cell_area_um2=18957 die_area_um2=62348

Hold passes at every corner and in both modes (+3.7 ps at FF), and clocks
passes: the clock splits of the first round and no new split in the
second left no register clock pin over 60 ps. Sign-off's slack, slew and
clock items equal the flow's extraction and the prediction script above.

The project's checks on the same database, in the same checkout:
``make vt-share`` pass (SLVT 12.6% of 145,457 cells); ``make scan-shift``
pass (16 chains, 17,419 flops, 17,675 shift cycles); ``make four-state``
pass and ``make four-state-bad`` fails as it must (``hint_valid`` unknown
after reset); ``make clock-skew`` fails (clk 121.4 ps at SS and 83.6 ps at
FF, s_axi_aclk 83.8 and 57.5 ps, against 60 ps; exchange offset 10.4 and
5.5 ps, within 30 ps); ``make check-floorplan`` with the final database
19 of 20 (the 32 M5 supply pin shapes of this pass's grid fail "pin
layers", as before).

Third ECO round
---------------

The ECO now repairs setup by sizing and threshold swaps only and lets the
resizer estimate each net that it changes from placement, with the SPEF
read over the estimates (commit 63eaba8). Run on the record's block in a
folder whose ``6_2_route`` database and SPEF are that block's ``6_final``
(the same as the stage ``6_7_eco3`` of ``ECO_ROUNDS = 3``)::

    Routed, with the route stage's parasitics
      ss   setup WNS   -51.3 TNS  -525.0;  ff hold WNS 3.7; slew misses 11
    Repaired, before legalization (new nets estimated)
      ss   setup WNS    -7.0 TNS    -7.0;  ff hold WNS 5.0; slew misses 10
    After the incremental global route (global-route parasitics)
      ss   setup WNS    60.6;  ff hold WNS -40.5 (176 endpoints)
    Repaired again on global-route parasitics
      ss   setup WNS    60.6;  ff hold WNS 5.0; slew misses 0
    Cells: 65 added (0 clock split buffers, 17 skew buffers), 18 resized
    Nets to route again: 162

Sizing (19 cells, 10 up, 9 threshold swaps) left the worst endpoint at
-51.3 ps; the skew buffers did the rest (``weight_low[0][11]`` three,
-51.3 to +16.3 ps; ``weight_low[0][8]``, ``[0][7]`` and
``weight_high[0][15]`` three each, and five more registers one or two).
``weight_low[0][5]`` stopped at one buffer with -7.0 ps, since its hold
slack was 1.3 ps. The resizer no longer warns EST-0027. A
first try of the same round without the placement estimates gave -7.4 ps
with 33 resized and 66 added. The global-route parasitics read setup
+60.6 ps and hold -40.5 ps at FF, far from the extraction on both sides,
so only the extraction after the route can judge this round. The route
on the kept guides started at 15:54 on 8 threads; its result is not part
of this record.

Slew misses on the extraction. ``repair_design`` in the ECO judges each
net on its own placement estimate: on the record's block it found 14 slew
misses and buffered 4 nets, and the 11 pins that the extraction puts over
320 ps stayed as they were (``net19126``: 39.4 fF of wire from the BUFx2
``place19127`` at (78, 79) um to ``place19126`` at (163, 86) um, 264.9 ps at
the driver and 431.5 ps at the load). The ECO now sizes up the driver of
each net that misses on the extraction, one drive strength at a time within
its family and threshold voltage (a change that keeps every connection and
so the SPEF), and buffers what is left: midway to a far load, or beside a
driver whose own output misses (commit 4051bfb). As a third round on the
record's block: 6 drivers sized up (``place19127`` from BUFx2 to BUFx10),
4 buffers (``_162897_``, an AOI21x1 with no larger size, and the far loads
``_162901_/A2``, ``_162921_/B`` and ``place15900/A``, whose driver is
already a BUFx24), 0 slew misses left before the route; setup -7.0 ps as
above, 70 cells added, 24 resized. Not routed: the route that started at
15:54 is the third round without this repair.

The third round routed. The third round of commit 63eaba8 (without the
slew repair) was routed on its kept guides: 6,731 s on 8 threads, 13
markers after the fifth iteration and none after the sixth. Fill and
extraction (182 s), the flow's own report::

    worst slack max  -27.5   (s_axi_rdata[4]_reg/D)
    worst slack min   +4.5   (FF)
    tns max         -105.0
    max slew: place19126/A 443.7 ps

Lane 2's weight registers pass now: the skew buffers held through the
route, as in the second round. The misses left are AXI4-Lite read data
registers (``s_axi_rdata[4]`` -27.5 ps, ``[6]`` -18.5, ``[17]`` -14.2,
``[23]`` -6.7, ``[0]`` -6.3) and, in ``clk``, ``u_field_store.stat_window0[238]``
-9.2 ps, ``[268]`` -5.0, ``g_lane[0].u_lane.skip[0]`` -4.5 and an address
input of a column-0 SRAM -3.1 ps, endpoints that met before this route.
The prediction script: no register clock pin over 60 ps at TT or FF, one
at SS (60.1 ps, not a limit there); slew over 320 ps on 3 pins at TT, 15 at
SS and 3 at FF; hold +18.4 ps at TT, +4.5 ps at FF.

Run of record: the ECO in three rounds
--------------------------------------

The third round's routed block was signed off as the run of record, in the
same way as the second's above: a clean checkout of commit a2a4f7b beside
the project's checkout with that block's final database, GDS, netlist and
SPEF and the third pass's synthesis netlist, ``signoff run -j 14
signoff/hint_mapper.toml --record`` (about 1,950 s). Verdict **SIGNOFF
OPEN**: 26 checks pass (clocks and hold among them); slack and electrical
are open. The tool's lines::

    OPEN  slack  44 of 45 items passed
      fail setup/func/SS: -0.029563 ns (at least 0), s_axi_araddr[8] to
        s_axi_rdata[4]_reg/D; 68 of 36675 endpoints miss, by 0.4701 ns in all
    OPEN  electrical  7 of 13 items passed
      fail slew/func/SS: 15 pins over; worst place19126/A 0.4437 ns (at most 0.32)
      fail slew/func/TT: 3 pins over; worst place19126/A 0.3872 ns
      (3 at FF; the same in shift mode)
    PASS  clocks  slew/func/TT 57.402 ps (at most 60), u_ingest.fill_stat[968]/CLK;
      port_skew/func/SS/clk 0.039875 ns; port_skew/func/SS/s_axi_aclk 0.059885 ns
    PASS  ir  drop/VDD 1.2894 %, drop/VSS 1.3699 %
    PASS  routing  0 of 147409 signal nets open, 0 shorts, 0 violations
    figures: setup_slack_ns=-0.029563 hold_slack_ns=0.004473 power_mw=129.97
      wire_length_um=1.2962e+06 cell_area_um2=18963

Sign-off's worst setup path starts at the input port ``s_axi_araddr[8]``,
2.1 ps worse than the flow's register-to-register report. The project's
checks on the same database, in the same checkout: ``make vt-share`` pass
(SLVT 12.6% of 145,522 cells), ``make scan-shift`` pass (16 chains, 17,419
flops), ``make four-state`` pass, ``make clock-skew`` fails (clk 135.7 ps
at SS and 84.0 ps at FF, s_axi_aclk 83.8 and 57.5 ps, exchange offset 8.1
and 3.5 ps), ``make four-state-bad`` fails on the cut netlist as it must,
and ``make check-floorplan`` with the final database passes 19 of 20 (the
old grid's M5 supply pins fail "pin layers"). Views were not written for
this block.

A fourth round
--------------

The ECO of commit e1622fb ran on the run of record's block (its final
database and SPEF as the input of a round, given as ``FLOW_DIR`` by hand):
the slew repair on the extraction (commit 4051bfb), sizing with a 15 ps
setup margin (``ECO_SETUP_MARGIN``), and useful skew for every register
that meets by less than 20 ps (``ECO_SKEW_MARGIN``), since each route on
the kept guides has moved endpoints near the limit by up to 30 ps. Its
report::

    Routed, with the route stage's parasitics
      ss   setup WNS   -27.5 TNS    -105.0  hold WNS    33.1
      ff   setup WNS   165.4               hold WNS     4.5
      slew misses 15
    Repaired, before legalization (new nets estimated)
      ss   setup WNS     7.4 TNS       0.0  hold WNS    33.1
      ff   hold WNS     5.1
      slew misses 0
    Slew repair on the extraction: 5 drivers sized up, 5 buffers
    Cells: 55 added (1 clock split buffers, 31 skew buffers), 114 resized

Sizing took the AXI4-Lite read data registers from -27.5 ps to above the
margin; the skew buffers went to 31 registers that met by 7 to 20 ps (lane
2 and 3 registers, aggregator minima, thresholds). Lane 2's
``weight_low[0][6]`` and ``[5]`` got none: their hold slack (14.3 and
12.2 ps) was under the margin.

Its incremental route (two attempts allowed, the net of lane 1's
``energy[0][34]/SE`` routed afresh first, ``ECO_ROUTE_FRESH_PINS``) was
stopped by hand in its first iteration once the B stepping's incremental
route had ended with 982 router markers (``runs/b_stepping.rst``), to give
the router to the B stepping. It was then routed on its kept guides
(``ECO_ROUTE_ATTEMPTS=0``, scripts of commit bcb3113 for the route and fill,
beside the B stepping's sign-off for its first hour): 6,234 s on 8 threads,
no marker after the last iteration, peak 39.9 GB. Fill and extraction, the
flow's own report::

    worst slack max   -6.2   (s_axi_rdata[24]_reg/D; [4] -3.3, [8] -0.4)
    worst slack min   +4.6
    tns max          -10.0
    max slew: place18663/A 373.7 ps
    clk: worst u_regrid_sched.g_lane[2].u_lane.weight_low[0][6]/D +0.9 ps

Every ``clk`` endpoint meets; the misses left are three AXI4-Lite read data
registers, by 6.2 ps at most (-27.5 ps after the third round).

Run of record: the ECO in four rounds
-------------------------------------

The fourth round's routed block was signed off as the run of record in a
clean checkout of commit 603d786 beside the project's checkout, its build
folder holding that block's final database, GDS, netlists and SPEF and
the third pass's synthesis netlist and floorplan: ``signoff run -j 14
signoff/hint_mapper.toml --record`` (about 1,950 s). Verdict **SIGNOFF
OPEN**: 26 checks pass (clocks and hold among them); slack and electrical
are open. The tool's lines::

    OPEN  slack  44 of 45 items passed
      fail setup/func/SS: -0.00773 ns (at least 0), s_axi_araddr[9] to
        s_axi_rdata[24]_reg/D; 4 of 36675 endpoints miss, by 0.01494 ns in all
    OPEN  electrical  9 of 13 items passed
      fail slew/func/SS: 2 pins over; worst place18663/A 0.3737 ns (at most 0.32),
        place23102/A 0.324 ns
      fail slew/func/TT: 1 pins over; worst place18663/A 0.3248 ns
      (FF passes; the same in shift mode)
    PASS  clocks  slew/func/TT 52.448 ps (at most 60), u_axi_regs.write_data[15]/CLK;
      port_skew/func/SS/clk 0.038986 ns; port_skew/func/SS/s_axi_aclk 0.059276 ns
    PASS  ir  drop/VDD 1.2894 %, drop/VSS 1.3697 %
    PASS  routing  0 of 147464 signal nets open, 0 shorts, 0 violations
    figures: setup_slack_ns=-0.00773 hold_slack_ns=0.004607 power_mw=129.99
      wire_length_um=1.2956e+06 cell_area_um2=18970

The project's checks on the same database, in the same checkout: ``make
scan-shift`` pass (16 chains, 17,419 flops), ``make four-state`` pass,
``make four-state-bad`` fails on the cut netlist as it must, ``make
vt-share`` pass (SLVT 12.7% of 145,577 cells), ``make clock-skew`` fails
(clk 111.5 ps at SS and 69.3 ps at FF, s_axi_aclk 82.0 and 56.4 ps,
exchange offset 9.8 and 4.9 ps), and ``make check-floorplan`` with the final
database passes 19 of 20 (the old grid's M5 supply pins fail "pin
layers"). Views were not written for this block, and the B stepping has
not been applied to it.
