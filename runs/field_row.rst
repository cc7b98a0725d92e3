==============================
Field SRAMs in one row
==============================

The upright field alternated its SRAMs between the north and south edges.
An SRAM is 84 um tall in a 124.7 um die, so at every x only one band of
about 40 um was free of macro obstructions, on alternating sides, and M6
was the only horizontal layer that ran straight over the field. Every
congestion trial overflowed there (19,950 to 33,013, horizontal on M4 and
M6, ``runs/first_placement.rst``).

We counted the nets that cross vertical cuts of the placed field on the
database of commit fbdc7a8 (a net crosses a cut when its pins lie on both
sides). About 1,400 to 1,700 nets cross each cut against some 1,240 free
M6 tracks, and most of the rest had to jog up or down through the 8 um
pin channels to reach the next free band.

The fix puts all twelve SRAMs upright on the south edge in the same six
pairs (even bank mirrored with its pins east, 8 um channel, odd bank with
its pins west, 4 um to the next pair). The field keeps its length, and a
straight band of about 38 um with rows and every horizontal layer runs
north of it. ``FIELD_ORIENT = row`` selects it in ``flow/config.mk``.

Same netlist (RTL of commit ba8ebb8), same settings otherwise, ``make
place`` with its congestion trial::

  [INFO GRT-0096] Final congestion report:
  M4             1184978        345727           29.18%             1 /  0 /  1
  M6             1007728        310725           30.83%             1 /  0 / 11
  Total          7248786       2038685           28.12%             2 /  1 / 13

=========================== ============ ============ ============
run                         gpl WNS (ps) place WNS    overflow
=========================== ============ ============ ============
upright, run 4 (no repair)  -462.6       -133.1       19,950
upright, commit fbdc7a8     not kept     -36.2        not read
row, south edge             -246.7       +4.9         13
=========================== ============ ============ ============

The row run uses the netlist and settings of commit fbdc7a8, with setup
repair at placement.

The nets that cross the field barely changed (1,604, 1,585 and 1,651 at
x = 100, 150 and 200 um, 842 at x = 340 um), so the gain comes from the
straight band and not from fewer nets. The floorplan check passes all 20
items on the placed database. Clocks are still ideal in these figures.
