===========================
First placements of the RTL
===========================

These runs place the first full RTL (four lanes) through ``make place``:
timing-driven global placement against the functional SDC at the slow corner,
scan stitching, ``repair_design`` and detailed placement. Clocks are ideal, no
timing repair has run, and hold is not looked at yet. The netlist and the
cell area moved a little between runs as the RTL changed.

Floorplan
=========

The netlist of run 4 has 15,365 um2 of cells (about 112,000 instances and
18,100 flops), and the SRAMs 17,576 um2. At 53% the core needs 62,000 um2,
so the die is 498.1 x 124.7 um (4:1). The rows stop 0.54 um short of the
short edges and 0.27 um short of the long ones, so that only the M7 straps
become supply pins.

========= ================= ===================================================
zone      x (um)            contents
========= ================= ===================================================
west      0 to 80           record and AXI4-Lite pins, ingest, registers, resets
field     80 to 348.6       six upright SRAM pairs, bank control in the rows
east      348.6 to 498.1    scheduler, lanes, aggregator, walker, prior, hints
========= ================= ===================================================

A field pair is 45.44 um: the north SRAM (R180, pins east), an 8 um pin
channel, the south SRAM (R0, pins west) and a 4 um gap to the next pair. The
12 field SRAMs take 6 x 45.44 - 4 = 268.6 um. Every macro has a 2 um
keep-out with no rows. The node SRAMs stand upright 40 um into the east zone
on the north (MX) and south (R0) edges, pins west. The west zone is wider
than the planned 45 um because the ingest holds a third of the flops
(6,100). The grid (M1/M2 rails, M5 and M6 straps at 5.4 um, M7 straps of
0.544 um at 21.6 um) gives every SRAM 81 to 436 vias on each net.

Runs
====

=== ======================================= ======= ======= ======== =========
run settings                                gpl WNS WNS     TNS      overflow
=== ======================================= ======= ======= ======== =========
1   field rows free                         -148.6  -146.4  -24.9 ns not known
2   field rows at 35%, ties, scan_en tree   -134.4  -156.7  -27.0 ns 25,385
3   as 2, walker area south of centre       -162.2  -164.6  -13.2 ns 24,708
4   newer RTL, walker area moved east       -462.6  -133.1  -2.5 ns  19,950
=== ======================================= ======= ======= ======== =========

Slack is in ps at the slow corner with 5% derates. The picture beside this
record shows run 4's placement: cells by threshold voltage (blue RVT, orange
LVT, red SLVT), SRAMs in grey and the M7 straps in green. Run 4 has a design
area of 34,007 um2 (55% with the macros) and five slew violations left after
``repair_design``. Global placement took 550 to 690 s. Detailed placement
with the congestion trial took 590 s in run 3 and 1,841 s in run 4, of which
the global route took 9 and 10 minutes.

Run 1: the lanes along the field
--------------------------------

The worst paths all lay inside ``u_regrid_sched`` and its lanes, and
spanned the field::

  u_regrid_sched.g_lane[0].u_lane.oy[1] -> u_regrid_sched.g_lane[1].u_lane.weight_low[0][18]   -83.6
       place21176/Y (BUFx6f_ASAP7_75t_L)   74.3   231.0
       place21171/Y (BUFx5_ASAP7_75t_L)    87.9   318.9

The two flops stood at x = 101 and x = 261 um. With the field's rows open,
the placer had spread the lanes over the free rows beside the SRAMs. The
congestion trial was stopped after 25 minutes of rip-up rounds.

Run 2: rows beside the SRAMs held back
--------------------------------------

A partial blockage holds the field's rows to 35%, which leaves 5,800 um2 for
the bank control. Tie cells are split to their loads, and ``scan_en`` and
``test_mode`` are freed from case analysis while ``repair_design`` runs, so
that ``scan_en`` (17,209 loads) gets a buffer tree. The lanes moved east, but
10% of each lane's registers and the scheduler's control (``walk_*``,
``room_*``, ``x_end``, ``issue_slot``) stayed at x = 20 to 130 um, beside
field column 0, where the field store takes its read requests. The worst
path then crosses the field twice::

  u_regrid_sched.issue_slot[0] -> u_regrid_sched.g_lane[1].queue_length[0][9]   -146.4
       place17314/Y   70.6   294.3
       place17313/Y   97.6   391.9

The congestion trial found 25,385 overflow, all horizontal, on M4 (13,211)
and M6 (11,074), in the rows above and below the SRAMs from x = 100 to 250
um. Upright pairs leave M6 as the only horizontal layer over the SRAMs,
about 1,240 tracks across the die's height after the strap share and the
25% adjustment, and 1,500 to 1,800 nets cross each cut of the field.

We tried fencing the walker and the scheduler's control in the east zone
(a group of each unit's registers and their fan-in logic). The global placer
of this build measures a fence against the whole core's blocked area and
diverges::

  [INFO GPL-0019] Utilization:                    -0.293 %
  [WARNING GPL-0302] Target density 0.5500 is too low for the available free area.
  [ERROR GPL-0304] RePlAce diverged at initial iteration with steplength being nan.

Runs 3 and 4: walker area where the walker goes
-----------------------------------------------

The walker's area (60% at most) is drawn from x = 388.6 to 468.6 and
y = 0 to 50 um, where run 2 put the walker's registers, east of the south
node SRAM. The floorplan check passes all 20 items on the placed database
(walker area 29% full). TNS halved, but the worst path is unchanged in kind:
a lane's register in the west (x = 18.5 um) fed from one in the field
(x = 127.7 um) through seven repeaters.

The next synthesis of changed RTL placed the walker's registers at
x = 473.7 um, 5 um east of that area, and the check failed::

  FAIL walker place: centre of 56 walker cells at (473.7, 19.0), box x 388.6 to 468.6, y 0.0 to 50.0

We then drew the walker's area from the south node SRAM to the east edge.
On the following netlist that held the aggregator, which shares the area,
to a third of its rows, and global placement read -408.0 ps and -153.5 ns.
On the same netlist, with the area at x = 408.6 to 488.6 and y = 0 to 45 um,
TNS came back to -28.0 ns and the walker's registers sat inside it at
(453.1, 23.3). The worst path (-462.6 ps) is then a new one inside the
changed aggregator, 22 cells from ``u_aggregator.grant[6]`` to
``u_aggregator.hi_gap[7]``, with 530 ps in repeaters.

Run 4 is that last floorplan, placed. Repair and legalization bring the
worst path, still the aggregator's ``grant`` to ``hi_gap``, to -133.1 ps,
and TNS to -2.5 ns. The overflow (19,950, on M4 and M6) stays where it was.

============================ ======= =========== ==============================
walker area (x, y in um)     gpl WNS gpl TNS     worst path
============================ ======= =========== ==============================
388.6 to 498.1, 0 to 50      -408.0  -153.5 ns   aggregator grant to lo_gap
408.6 to 488.6, 0 to 45      -462.6  -28.0 ns    aggregator grant to hi_gap
============================ ======= =========== ==============================

What follows
============

Placement settings alone do not reach the -47 ps goal. The scheduler issues
reads at column 0 and the lanes take their windows at column 2, so either
the read request and the lane's leaf geometry need a register stage across
the field, or the field store should take requests at column 2 and pass them
west. The horizontal overflow needs fewer crossing nets or more M6: the M6
straps (14% of M6 over the field) can be spread there, since the upright
SRAMs take their supply from M5. Hold, the clock tree and routing have not
been run.
