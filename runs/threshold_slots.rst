Threshold slots and read windows at placement
=============================================

The second full pass began with the new synthesis (every RTL register kept,
see the run record on the register comparison). Its placement repair ended
at -191.4 ps, where the first pass had ended at +8.8 ps::

    u_aggregator.grant[7]/QN (SDFHx1_ASAP7_75t_R)      86.9 ...
    rebuffer24148/Y (BUFx6f_ASAP7_75t_SL)   52.4
    place16706/Y (BUFx12f_ASAP7_75t_SL)     71.3
    rebuffer23923/Y (BUFx12f_ASAP7_75t_SL)  90.6
    ...
    u_aggregator.lo_gap[10]/D                        1063.8 arrival, -191.4 slack

The path ran from the aggregator at x = 458 um to the west edge at
x = 33 um and back to x = 412 um. Global placement had put the 84 threshold
slots (``slot_lo_set``, ``slot_hi_set``) at x = 14 to 33 um, beside the
bank thresholds and the committed thresholds that load them, so the depth
select between the slots and ``lo_gap``/``hi_gap`` sat there too. In the
first pass the same slots lay at x = 164 to 341 um.

Two tries failed before the fix. Moving the slots and the logic between them
and the gaps to the gaps' centroid after global placement left 634 cells
stacked, and detailed placement did not finish in 15 minutes. A placement
region for the slots made the global placer diverge (GPL-0304): it counted
the macros of the whole core into the region's fixed area.

The fix holds the slots fixed in a 30 x 20 um box beside the aggregator's
compare (``ANCHOR_CELLS``, ``ANCHOR_BOX``) during global placement only, and
frees them for legalization and repair (``flow/4_place.tcl``).

.. list-table::
   :header-rows: 1

   * - Run
     - Global placement WNS / TNS (ps)
     - After placement repair (ps)
   * - slots free
     - -461.5 / -41,608.9
     - -191.4, 350 endpoints
   * - slots held during global placement
     - -290.7 / -10,659.3
     - -22.8, 1 endpoint

The worst path is now column 1's SRAM read data into the window merge
(``u_field_store.stat_window1``), which the SRAM lead of the clock tree
stage serves.

Read windows and global-route overflow
--------------------------------------

The second pass's global route after the clock tree (commit 0280c4e) did
not converge: 50 extra iterations, then a second round that dropped the
clock nets' non-default rules (GRT-0273), were still running after an hour.
A global route of three iterations on the same database gave 32,315
overflow, mostly horizontal on M4 (14,837) and M6 (15,869), in gcells over
the field at x = 50 to 200 um. The sources were the SRAM read data of
columns 0 and 1 (``u_field_store.u_column1.gen_bank[0].u_sram.rdata[10]``
and the like).

Global placement had put the read windows that take that data into the west
zone: ``stat_window0`` at x = 38 to 75 um and ``column1_select`` at 37 to
69 um, with ``stat_window1`` spread from 38 to 457 um. The window pipeline
runs from column 0 through column 1 to column 2 and on to the lanes in the
east, so each window belongs over its own column. They are now held during
global placement in the band north of their column, x = 100 to 160 um for
``stat_window0`` and ``column0_keep``, and 190 to 250 um for
``stat_window1`` and ``column1_select`` (``ANCHOR_GROUPS``).

Global route of three iterations on each globally placed database:

.. list-table::
   :header-rows: 1

   * - Global placement
     - Overflow (M4 / M6 / all)
     - Wirelength (um)
     - WNS / TNS (ps)
   * - threshold slots held
     - 18,452 / 8,177 / 27,482
     - 1,440,458
     - -290.7 / -10,659.3
   * - slots and read windows held
     - 369 / 490 / 870
     - 1,332,401
     - -405.6 / -26,308.1

The worst path moved to lane 2's weights
(``u_regrid_sched.g_lane[2].u_lane.weight_low[0][5]``). Placement repair
and the later stages have not yet run on this placement.
