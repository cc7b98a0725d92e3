AVC ingest rate at 2:1
======================

A bench run with one record per 16x16 macroblock at 1920x1088 and 2:1
(``avc_1080``: two pictures, 270 target CTUs, a record offered every cycle,
``hint_ready`` high) took 107.3 cycles a target CTU on the RTL of release
1.0, against 96::

    avc_1080: 16320 records taken in 28692 cycles
    FAIL ... takes 107.3 cycles a target CTU, more than 96

Cause
-----

A region of a 16-sample CTU is 8 units by 2 rows, four macroblocks. Every
region went through the one drain buffer of the ingest: the copy,
``drain_go`` a cycle later, three words on each band, the last ``done``,
and only then the next copy. Copies came 6 to 8 cycles apart while four
records fill a region in four cycles, and a 2:1 target CTU covers 16 such
regions. The workload's 64-sample regions (eight rows) hide it, since four
of them make a target CTU.

Fix
---

For regions of two and four rows the drain buffer is free as soon as both
bands have loaded its last word, so that the next copy can take the same
edge. A region that holds a CTU's last record then waits in a two-slot
retirement queue until its words are done, and only then moves the
completion pointer. Regions of eight rows keep the old release: releasing
them early too moved the workload's first hint from cycle 1364 to 1319,
which breaks the reference trace.

Results
-------

Bench runs on the RTL, ``make test`` (cycles a target CTU, first to last
hint):

.. list-table::
   :header-rows: 1

   * - run
     - release 1.0 RTL
     - mended RTL
   * - ``avc_1080`` (1920x1088, one record a macroblock)
     - 107.3
     - 88.2 (0.72 records a cycle)
   * - ``avc_4096`` (4096x512, one record a macroblock)
     - 157.7
     - 133.5
   * - ``avc`` (1024 wide, 8x8 and 16x16 partitions)
     - 133.5
     - 126.1
   * - ``workload``
     - 87.1
     - 87.1, trace cycle-exact

Two other retirement queues were tried in scratch runs outside the bench:
one slot whose room was judged on its own flop (88.6 at 1920 wide, 132.2
at 4096 wide and 48 lines) and one slot reused on the edge that empties it
(the same figures as two slots, with deeper logic ahead of the copy).

At 4096 wide one target row's span fills the 16-row ring, so the ingest
waits for the scheduler whatever the drain does, and with 8x8 partitions a
target CTU brings about 123 records, more than the port takes in 96
cycles. Both stay listed as misses of the rate.

Synthesis of the ingest and core control mends alone gave 111,002 cells
and 17,617 flops, against 110,456 and 17,423 (164 flops for the geometry
bound at the ``sop`` handshake, 30 for the retirement queue and the region
size). A timing
estimate at SS on the synthesized netlist, without wires, put the drain
clock gates' enable paths at 473.0 ps (410.7 before) and the fill gates'
at 532.5 ps (521.6), well inside 943 ps. No layout of the mended RTL has
been timed yet. A mutant that drops the retirement queue's second slot
first survived the bench, since back-to-back pictures hide it (the next
``sop`` closes the stuck picture as a short one, and ``avc_1080`` does not
read ``ERROR``). The runs ``picture_ends_16`` and ``picture_ends_32`` send
pictures alone whose last region waits in that slot and bound the time to
their last hint, and they fail on that mutant.
