Threshold slots at placement
============================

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
