==========================================
RTL for the row floorplan
==========================================

Two RTL versions pass the bench, the workload trace and the mutants: the
units of commit ba8ebb8, and those of commit 08eb782, which register the
aggregator's ``lr_ready`` from next-state values and give every lane its
own copies of the leaf geometry (``oy``, ``ox``). In the alternating upright
floorplan the second one placed worse (-169.4 against -36.2 ps,
``runs/placement_repair.rst``), because its aggregator registers spread
across the east zone. We placed both again in the row floorplan
(``runs/field_row.rst``) with the same flow and settings.

============= ======= ============ ============ ========== =============
RTL units     threads gpl WNS (ps) place WNS    place TNS  overflow
============= ======= ============ ============ ========== =============
ba8ebb8       4       -220.7       -76.7        -2.8 ns    not run
08eb782       6       -246.7       +4.9         0.0        13
============= ======= ============ ============ ========== =============

The units of 08eb782 meet setup after placement repair and those of ba8ebb8
miss by 76.7 ps, so the design takes the units of 08eb782 (aggregator,
field column, field store, lane, scheduler). With them the sign-off subset
passes::

  PASS  design       14 of 14 items passed, 11 s
  PASS  bench        16 of 16 items passed, 24 s
  PASS  coverage     7 of 7 items passed, 25 s
  mutants: all 29 of 30, control 20 of 20; survivor rtl/regrid_lane.sv:92

The thread counts differ, and the global placer's result moves with them,
so the two runs are not an exact pair. The gap at placement (81.6 ps) is
larger than the run-to-run spread seen so far (``runs/first_placement.rst``).
