=============================
Lane count at first synthesis
=============================

The requirements plan four lanes and accept two to six once synthesis gives
the area, aiming at about 50,000 cells. We synthesized the RTL of commit
89fc10a with ``flow/synth.tcl`` at each of the three smallest lane counts
(``LANES`` in ``rtl/hmp_pkg.sv``), and ran the testbench's workload run at
each. Cells are counted as ``signoff help logic`` counts them, without buffers
and ties.

====== ======== =========== ====== =============================== ===========
LANES  cells    logic cells flops  workload ``ctu_cycles``          rate goal
====== ======== =========== ====== =============================== ===========
2      74,814   72,279      13,756 130.5                           128, missed
3      92,328   89,397      15,190 99.5                            96, missed
4      107,104  103,987     16,575 87.1                            96, met
====== ======== =========== ====== =============================== ===========

Two lanes come nearest to 50,000 cells but miss the rate goal of the
specification's limits by 2.5 cycles a CTU, and three lanes miss it by 3.5.
Both lanes counts have no slack by construction (the lanes alone take 128 and
96 cycles), and every target CTU row start then waits for its footprint. We
therefore keep four lanes, the only count that meets the locked rate goal.

Every lane count is about twice the planned size. Most of the cells are in
the lanes' multipliers (six 16x15 and three 12x12 products a lane, about
12,800 cells a lane) and in the ingest's two combining buffers (about 5,500
flops). The project's cell count therefore stands open against 50,000 in
``signoff/pending``. The limits' ceiling (1.5 times 100,000 in the
synthesized netlist) is met.

The workload figures at two and three lanes come from a build of the bench
with only ``LANES`` changed, on the same RTL; the trace check was off for
them, since the reference trace is the four-lane design's.
