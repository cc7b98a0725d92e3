=============================
Setup repair at placement
=============================

The first placements (``runs/first_placement.rst``) ran ``repair_design``
and detailed placement only, and missed setup by 146 to 165 ps. Their worst
paths were long wires inside the scheduler and its lanes and from the
aggregator's ``lr_ready`` into the scheduler's take decision. Placement
settings alone did not reach the goal of -47 ps.

We added ``repair_timing -setup`` to the placement stage, ahead of the clock
tree, with the SDC's uncertainty and the 5% derates in and a utilization
ceiling of 70%. Tried first on the saved database of the third placement
(RTL of commit ba8ebb8), it sized and buffered its way to a positive slack::

  worst slack max -164.56      before
  [INFO RSZ-0045] Inserted 108 buffers, 1 to split loads.
  [INFO RSZ-0051] Resized 1073 instances: 230 up, 0 up match, 0 down, 843 VT
  worst slack max 4.65         after, with detailed placement
  SLVT 10.7%, LVT 21.4%, RVT 67.9% of 116,435 cells

A retiming of ``lr_ready`` and per-lane register copies were tried in the RTL
at the same time. They kept the hint trace, but the aggregator's new
threshold-gap registers spread across the east zone, and with the repair the
flow's full run on that RTL gave -169.4 ps, a path with one 279 ps wire
inside the aggregator::

  place16067/Y (BUFx12f_ASAP7_75t_SL)  278.7  818.6
  u_aggregator.hi_gap[12]/D            -169.37 (VIOLATED)

We therefore went back to the RTL of commit ba8ebb8 and kept the repair in
the flow.

=== ============================================ ======== ========= ========
run RTL and flow                                 WNS (ps) TNS (ns)  overflow
=== ============================================ ======== ========= ========
3   ba8ebb8, no setup repair                     -164.6   -13.2     24,708
3r  run 3's database, setup repair               +4.7     0.0       not run
4   retimed RTL, setup repair (full flow)        -169.4   -8.5      33,013
5   ba8ebb8, setup repair (full flow)            -36.2    -0.35     not read
=== ============================================ ======== ========= ========

Run 5 is ``make place`` on commit fbdc7a8 (RTL of ba8ebb8 and this flow),
with 483 endpoints failing at -237.8 ps before the repair and 4 after it::

  [INFO RSZ-0051] Resized 2045 instances: 126 up, 0 up match, 0 down, 1919 VT
  worst slack max -36.2
  tns max -353.0
  slew violations 0, capacitance violations 0
  Design area 33949 um^2 56% utilization.
  SLVT 12.4%, LVT 21.7%, RVT 65.9% of 116,824 cells

The remaining misses are the lanes' weight multiply slices
(``g_lane[2].u_lane.weight_low``), where the 12x12 product takes two
register stages and the repair ran out of sizing. The picture in
``runs/4_place.png`` is this run.

Slack is at SS with 5% derates and ideal clocks. Hold, the clock tree and
routing have not been run. Global routing still overflows horizontally over
the field on M4 and M6 in every run, which has to be solved before detailed
routing.
