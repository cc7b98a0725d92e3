Routed timing ECO
=================

The routed ECO stage (``flow/6_3_eco.tcl``) repairs the routed database
against its extracted parasitics and routes the changed nets again. It was
off in the first full pass, because a trial on a small routed block had
stopped in the incremental detailed route with DRT-0206 (a pin not
visited).

Diagnosis
---------

The trial's log was gone. Runs of the stage on the same small block, with
hold buffers only, with sizing and pin swaps, and with pin swaps forced on
untouched cells, all routed with no marker. Left in place, the fill made
legalization fail (DPL-0034) but gave no DRT-0206. One gap in the old script
fits the symptom: it destroyed the wires of nets on changed cells only, and
on the full block 39 nets had their pins changed by pin swaps with no
changed cell on them (``_090999_``: ``_155253_/B`` became ``_155253_/A``).
Their old wires ended on another net's pin. We did not see that trigger
DRT-0206, so the cause stays unproven.

On the full block the old script stopped before routing::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin
    'u_field_store.column1_select\[65\]/QN' and net '_003800_' at grid
    (141645, 99465): found route to 1 pins, expected 2

Rebuffering reads each net's global route, which on a routed database is
rebuilt from the stored guides and can miss pins.

Fix
---

- Slew and load repair first, then setup repair without rebuffering
  (sizing, threshold swaps, pin swaps and cloning), then hold repair in
  rounds that stop when a round gains nothing.
- The wires of every net whose pin list changed, or that has a changed cell
  on it, are destroyed.
- The route is repeated up to three times when a pin loses its access
  points (DRT-1231), with that pin's net destroyed as well.
- Counts of added, resized, moved and removed cells and of rerouted nets,
  and slack at SS and FF after each step, go to ``6_3_eco_timing.rpt``.
- ``scan_en``'s own paths are left out of the hold repair (see the run
  record on clock tree balance).

Trial on the first pass's routed block
--------------------------------------

Four threads, on that pass's ``6_2_route.odb`` and its SPEF:

.. list-table::
   :header-rows: 1

   * - Point
     - SS setup WNS / TNS (ps)
     - FF hold WNS / TNS (ps)
     - Failing endpoints
     - Slew misses
   * - routed, extracted
     - -85.7 / -1,754.1
     - -57.2 / -16,687.5
     - setup 84, hold 1,089
     - 176
   * - after repair, before routing (new nets estimated)
     - -45.7 / -84.6
     - +5.0 / 0.0
     - setup 3, hold 0
     - 64

The repair added 2,097 cells (75 slew buffers, about 2,000 hold buffers,
mostly on scan pins, with ``scan_en``'s own paths still timed) and resized 127, and 4,269 nets were to be routed
again. Legalization moved cells by 22.1 um at most. Those figures after
repair are estimates with no wire parasitics on the new nets.

The incremental detailed route did not finish. Its first pass grew from
7.5 GB to 21.3 GB within four minutes, as the first full route had (from
3.6 GB to 42 GB), and the trial was stopped at its 20 GB allowance. A
second try with fewer malloc arenas grew the same way. The stage therefore
runs alone in the flow, after the route and ahead of sign-off, where the
whole machine's memory is free. Its routed result on the full block is not
recorded yet.

Full block, second pass
-----------------------

The stage ran on the second pass's routed block (commit 66f2ed8, eight
threads). Its repair went as planned:

.. list-table::
   :header-rows: 1

   * - Point
     - SS setup WNS / TNS (ps)
     - FF hold WNS / TNS (ps)
     - Failing endpoints
     - Slew misses
   * - routed, extracted
     - -45.6 / -800.4
     - -18.2 / -380.1
     - setup 68, hold 78
     - 12
   * - after repair, before routing (new nets estimated)
     - +0.2 / 0.0
     - +5.1 / 0.0
     - none
     - 3

The repair inserted 20 slew buffers and 86 hold buffers and resized 95
cells (69 of them threshold swaps); 108 cells were added, 79 resized and 425
nets were to be routed again. The incremental route peaked at 47.4 GB and
stopped three times, each time about ten minutes into its first pass::

    [ERROR DRT-1231] Pin u_ingest.fill_mode\[112\]/SE does not have access point
    [ERROR DRT-1231] Pin u_ingest.drain_mode\[646\]/SE does not have access point
    [ERROR DRT-1231] Pin u_aggregator.source_max\[100\]/D does not have access point

None of those nets was touched by the repair. The first two pins are on
``scan_en``, so the retry destroyed and routed that whole net again, and the
third attempt's first pass grew to 2,094 violations before it stopped. The
stage gave up after three attempts.

We gave new and resized cells one clear site on each side in legalization,
so that none abuts an unchanged cell, and allowed five attempts. That abutting cells took the pins' access points was a guess from
the symptom, and it was wrong or incomplete: a trial of the stage with the
padding on the same routed block (the second pass's checkout with only
``flow/6_3_eco.tcl`` replaced) stopped on the same first pin,
``u_ingest.fill_mode[112]/SE``, about ten minutes into its route, and was
stopped there. The padding was therefore taken out again and only the five
attempts kept. Where that pin sits against the new cells has not been
checked, so the cause of DRT-1231 here is still open.
The sign-off run of this pass was therefore made on the routed block without
the ECO (``ECO_REPAIR=0``, see the runs table).
