==================================
Quilotoa-HMP hint mapper: the plan
==================================

The hint mapper turns the side information of a decoded AVC, HEVC or AV1
stream into coding hints for the encoder of a transcoder. The decoder sends
one 128-bit block record for each coded block. The block spreads each record
over the 8x8 source units that it covers and keeps them in two SRAM fields, a
ring of source unit rows. For every 64x64 coding tree unit (CTU) of the
target picture, re-grid lanes map each 8x8 leaf onto the source units that it
overlaps and weight energy, bits and mode votes by the overlap area. An
aggregator sums the leaves up the quadtree and scores every inner node for
splitting. A node walker turns the scores into a minimum and a maximum depth
for each 16x16 region, and a prior unit turns the votes into 8-bit intra,
inter and skip priors. One 256-bit hint record leaves for each target CTU.

The block is one flat hard macro in ASAP7 at 1.06 GHz (943 ps) at the slow
corner. Ports and registers are specified in the interface document
(Quilotoa-HMP hint mapper: interface). This document fixes the arithmetic
exactly, because the reference model (``model/hmp_model.py``) and the
testbench compare hint records bit for bit.

Units and fixed point
=====================

Source positions are counted in *units* of 8x8 samples. A source picture is
``W`` units wide and ``H`` units high. Sub-unit positions are kept in *Q8
samples*, that is 1/256 of a sample, so a unit is 2048 Q8 samples wide.

The scale is one register value ``step``, the source distance of one target
sample in Q8 samples. It lies between 256 (1:1) and 512 (2:1) and applies to
both axes. The phases ``phase_x`` and ``phase_y`` (0 to 2047 Q8 samples) give
the source position of the target picture's top left sample.

Block records
=============

A record describes one coded block of the source picture, at a granularity of
8x8 samples. A block smaller than 8x8 (4x4, 4x8, 8x4) is reported as the
8x8 unit that contains it. A block of 128 samples in either dimension (AV1)
is sent as one record for each 64x64 quadrant that it covers.

======== ============= ====================================================
bits     field         meaning
======== ============= ====================================================
0        ``sop``       first record of a picture
1        ``last``      last record of its source CTU
11:2     ``x``         unit column of the block's top left corner
21:12    ``y``         unit row of the block's top left corner
23:22    ``wlog``      width is ``1 << wlog`` units (8 to 64 samples)
25:24    ``hlog``      height is ``1 << hlog`` units
26       ``inter``     0 intra, 1 inter
27       ``skip``      skipped (inter with no residual)
30:28    ``depth``     coding depth in the source
36:31    ``intra_dir`` intra prediction direction
63:37                  reserved, ignored
79:64    ``energy``    residual energy per unit
95:80    ``bits``      coded bits per unit
127:96                 reserved, ignored
======== ============= ====================================================

Records arrive in the picture-raster order of source CTUs, and each source
CTU's records end with one whose ``last`` is set. Within a CTU the order is
free, except that for 128x128 superblocks every 64x64 quadrant's records
arrive together. A tiled HEVC or AV1 stream must be reordered before the
block. The source CTU size is a register field (16, 32, 64 or 128 samples),
and 16 stands for the macroblocks of AVC.

The fields
==========

Unit data
---------

Each unit has a 32-bit statistics slot and a 16-bit mode slot.

============= ======= ==============================
slot          bits    contents
============= ======= ==============================
statistics    15:0    energy
statistics    31:16   bits
mode          0       inter
mode          1       skip
mode          4:2     depth
mode          10:5    intra direction
mode          15:11   zero
============= ======= ==============================

A statistics word holds four units of one row, unit ``x mod 4`` at bits
``32*(x mod 4)`` upwards. A mode word holds eight units, unit ``x mod 8`` at
bits ``16*(x mod 8)`` upwards. Depth and intra direction are stored for the
encoder's later use and are not read by the present hint computation.

The ring
--------

The fields hold a ring of unit rows. The row pitch ``P`` is ``W`` rounded up
to a multiple of 32 units, and the ring has ``R = min(32, 8192 / P)`` rows
(integer division). Unit row ``y`` lives in ring row ``r = y mod R``. Every
picture starts at ring row 0.

========== ===== ===== ===========================
width (W)  P     R     note
========== ===== ===== ===========================
512 (4096) 512   16    the requirements' 16 rows
480 (3840) 480   17
240 (1920) 256   32
160 (1280) 160   32    limited to 32
========== ===== ===== ===========================

Unit ``(x, y)`` is stored at

* statistics bank ``(x >> 2) mod 8``, mode bank ``((x >> 3) + r) mod 4``;
* address ``r * (P / 32) + (x >> 5)`` in both fields.

Consecutive words of one row therefore always fall in different banks, and no
address exceeds 255 because ``R * P`` is at most 8192. The two write
buses (bands) each serve half of the banks: the north band statistics banks
0, 2, 4, 6 and mode banks 0, 2, the south band the odd ones. The two words of a
64-sample region row therefore go to different bands, and so do the mode
words of neighbouring rows.

Ingest
======

Regions and the combining buffers
---------------------------------

The SRAMs have no bit mask, so the ingest never writes part of a word. It
collects the units of one *region*, 8 units wide and ``min(CTU height, 8)``
units high, in a combining buffer and writes each word of the region once.
A region is column ``x >> 3`` and row ``y >> hr`` of the picture, with ``hr``
equal to 1, 2, 3 or 3 for CTU sizes 16, 32, 64 and 128. A 64x64 CTU is one
region, a 128x128 superblock four, and a row of four AVC macroblocks one.

There are two buffers of 16 statistics and 8 mode words. One fills while the
other is written out. A buffer that starts a new region starts from zero, so
that units that no record covers are written as zero. Each record sets every
unit that it covers inside its region and the picture. Where records overlap,
the later one wins. A record whose origin lies outside the picture, or which
covers a unit that lies inside the picture but outside its region, sets
``ERROR.RECORD`` and only its units inside both are kept.

A buffer is closed and queued for writing when

* a record arrives for another region (the new record goes to the other buffer);
* a record with ``last`` is taken whose source CTU ends on the right edge of
  its region or of the picture, that is ``((x >> c) + 1) << c`` is a multiple
  of 8 or at least ``W``, where ``c`` is log2 of the CTU size in units;
* a record with ``sop`` arrives (see Pictures below).

A record whose origin lies outside the picture is dropped and closes no
buffer. A ``sop`` record still closes the current buffer and starts its
picture, and only its units are dropped. A ``sop`` record is decoded after
its picture has started, so its origin is judged on its own picture's
geometry.

A closed buffer writes the words of its region rows below ``H``: two
statistics words and one mode word per row. Rows at or beyond ``H`` are never
written, because their ring rows may still hold live data. Each band has its
own write bus, so up to two words are written per cycle, into banks that the
lanes leave free in that cycle. Records are taken into an input register of
two entries, and ``rec_ready`` falls when both entries are full, which
happens while both buffers are busy or a ``sop`` record waits for its
picture. A buffer of a region two or four rows high (CTUs of 16 and 32
samples) is free again as soon as both bands have loaded its last word for
writing, so a row of four AVC macroblocks can close every four cycles. Its
region then waits in a retirement queue of two entries until those words are
in the SRAMs, and only then moves the completion pointer. The ingest counts
its buffers as written once every loaded word is in its SRAM and the
retirement queue is empty.

Completion
----------

The ingest keeps a completion pointer, the source CTU ``(row, col)`` up to
which everything has been written, in raster order. A buffer remembers the
last source CTU whose ``last`` record went into it. The pointer moves to that
CTU only when the buffer's final word has been written into its SRAM, not
when the record is taken. A target CTU can therefore never read a unit of a
complete source CTU before its word has been written.

Release
-------

Before a buffer is written, the old contents of the ring rows that it
overwrites must be dead. Let ``(t, c)`` be the oldest target CTU of the
picture whose reads are not finished (the scheduler's current CTU), and let
``fy0``, ``fx0`` be footprint edges as defined below. A buffer with rows up to
``yb`` and columns up to ``xb`` may be written when any of these holds:

* ``yb - R < 0`` (the ring row has not been used in this picture);
* every target CTU of the picture has finished its reads;
* ``yb - R < fy0(t)``;
* ``yb - R < fy0(t + 1)`` and ``xb < fx0(c)``, where ``fy0(t + 1)`` counts as
  infinite for the last target row.

The scheduler moves ``(t, c)`` on only after the CTU's last read has taken
place in the SRAMs, so a write can never overtake a read that still needs the
old word.

Pictures
--------

A record with ``sop`` starts a picture. The picture gets the geometry that is
pending when its ``sop`` record is taken at the port (``rec_valid`` and
``rec_ready`` high on one edge), or keeps the geometry of the picture before
it when none is pending. ``STATUS.GEOMETRY_PENDING`` falls one ``clk`` edge
after the handshake of a ``sop`` record that takes the pending geometry. A
commit accepted in the cycle of that handshake stays pending for the next
picture, and ``GEOMETRY_PENDING`` then stays set. A commit accepted while a
geometry is pending replaces it. The ingest takes records into its input
register, so a ``sop`` record can be taken while the previous picture is
still in the scheduler. A ``sop`` record
that waits behind another (for instance after a one-record picture) likewise
gets the geometry that is pending when it is taken.

The ingest first closes its current buffer. The ``sop`` record then waits in
the ingest until the previous picture's buffers are written and the
scheduler has finished every target CTU of the previous picture. The picture
then starts: the geometry bound to it becomes active in the ingest, the field
store and the scheduler in the same cycle, and the ring and both pointers
start again. This is what keeps the last CTUs of a picture safe from the next
picture's geometry. The host can therefore commit the next picture's geometry
as soon as ``GEOMETRY_PENDING`` has fallen, without waiting for that picture
to start. The commit's accept edge is not visible at the ports, so a ``sop``
record taken between the ``CTRL`` write's landing and its B may take either
the older or the newer geometry.

Each picture start costs the scheduler the time in which the first target
row's span arrives, since the next picture's records wait for the previous
picture's last CTUs. Small pictures therefore take more cycles a CTU than
the figures of Sustained rate, which the bench measures over whole pictures
(runs ``workload``, one 3840x384 picture at 2:1, and ``avc_1080``, two
1920x1088 pictures).

If the previous picture is incomplete when its buffers have been written
behind a ``sop`` record (its completion pointer has not reached its last
source CTU), the ingest sets
``ERROR.SHORT_PICTURE`` and marks the previous picture complete, so that the
scheduler finishes its CTUs from what the ring holds. After ``rst_n`` no
picture is open: records that arrive before the first ``sop`` are dropped and
set ``ERROR.RECORD``. A picture is complete when the completion pointer has
reached its last source CTU, row ``ceil(H / Hc) - 1`` and column
``ceil(W / Hc) - 1``, where ``Hc`` is the CTU size in units.

The target grid
===============

Leaf ``(i, j)`` (column ``i``, row ``j`` in 8-sample units of the target
picture) covers the source interval

* ``X0 = phase_x + i * 8 * step``, ``X1 = X0 + 8 * step``, and
* ``Y0 = phase_y + j * 8 * step``, ``Y1 = Y0 + 8 * step``

in Q8 samples, clipped to the picture: ``X1c = min(X1, W * 2048)``,
``Y1c = min(Y1, H * 2048)``. A leaf with ``X0 >= W * 2048`` or
``Y0 >= H * 2048`` is empty. A non-empty leaf covers unit columns ``X0 >> 11``
to ``(X1c - 1) >> 11`` and rows ``Y0 >> 11`` to ``(Y1c - 1) >> 11``, at most
three of each. The overlap of the leaf with unit column ``u`` is

``ox(u) = min(X1c, (u + 1) * 2048) - max(X0, u * 2048)``

Q8 samples, and ``oy(v)`` likewise. The footprint of target CTU ``(t, c)``
(row ``t``, column ``c``) is the union of its leaves' units:

* ``fx0(c) = X0(8c) >> 11``, ``fx1(c) = (min(X0(8c) + 64 * step, W * 2048) - 1) >> 11``;
* ``fy0(t) = Y0(8t) >> 11``, ``fy1(t) = (min(Y0(8t) + 64 * step, H * 2048) - 1) >> 11``.

The target picture is ``tw`` by ``th`` CTUs, both registers.

Leaf arithmetic
===============

For each unit ``(u, v)`` that a leaf overlaps, with unit data ``E``, ``B``
and mode slot ``m``:

* weight ``w = (ox(u) * oy(v)) >> 8``, at most 16384 (one whole unit);
* energy ``(E * w) >> 14`` and bits ``(B * w) >> 14``;
* vote ``w >> 7`` to intra if ``m.inter`` is 0, else to skip if ``m.skip``
  is 1, else to inter.

The leaf's energy ``E``, bits ``B`` and votes ``Vi``, ``Vn``, ``Vs`` are the
sums over its units. A leaf covers at most four units of area, so ``E`` and
``B`` fit 18 bits and each vote 10 bits. An empty leaf has all zero.

The lane schedule
=================

Target CTUs are taken in raster order. A CTU starts when its footprint is
complete: with ``K = fy1(t) >> c`` and ``X = fx1(c) >> c`` (``c`` as above),
the completion pointer must have reached source CTU ``(K, X)``.

The lanes work in lock step on a *group* of up to ``LANES`` horizontally
adjacent leaves of one leaf row. The groups of a CTU are leaf rows 0 to 7,
and within a row the leaf columns ``g * LANES`` to ``min(8, (g + 1) * LANES) - 1``
for ``g = 0, 1, ...``. A group takes four cycles: in cycle ``k`` (0 to 2) it
reads unit row ``v0 + k``, where ``v0 = Y0 >> 11`` of the leaf row, if that
row is within the leaf row's rows, and the fourth cycle reads nothing. A read
cycle fetches the *row window*: the units from the group's first unit column
``X0(i_first) >> 11`` onward, ``2 * LANES + 1`` units, which takes at most three
statistics words and two mode words with four lanes (four and three with
six). Each lane takes its own three units
from the window. Window units at or beyond ``W`` carry no weight, and their
contents are undefined.

A CTU takes ``4 * 8 * ceil(8 / LANES)`` cycles in the lanes: 128 with two
lanes, 96 with three and 64 with four to six.

Aggregation
===========

Nodes are numbered within a CTU: the 64x64 root is 0, the 32x32 node of
quadrant ``q`` is ``1 + q``, the 16x16 node ``r`` of quadrant ``q`` is
``5 + 4q + r``, and the leaf in column ``lj`` and row ``li`` of the CTU is
``21 + 8 * lj + li`` (leaves are numbered down each column).
Quadrants are in Z order (0 top left, 1 top right, 2 bottom left, 3 bottom
right). Node depth ``d`` is 0, 1, 2 for the inner nodes and 3 for leaves.

Each inner node sums its four children's ``E``, ``B``, ``Vi``, ``Vn`` and
``Vs``. Its split score is

``score = min(16383, ((Emax - Emin) >> (8 - 2d)) + (B >> (10 - 2d)))``

where ``Emax`` and ``Emin`` are the largest and smallest ``E`` of its
children. The first term measures how unequal the children are, the second
the bits per leaf, each scaled by 1/16.

Every node writes one 64-bit word into the node SRAM of its CTU, at the
address of its node number:

========= ======================================
bits      contents
========= ======================================
15:0      ``Vi``
31:16     ``Vn``
47:32     ``Vs``
63:48     ``E >> (2 + 2 * (3 - d))``, energy per leaf over four
========= ======================================

The aggregator keeps the running sums of the open nodes in flops and writes a
node's word once, when the node closes. The scores of a CTU, together with
the thresholds that are active when its first leaf group reaches the
aggregator, fill one of two score banks. The node SRAM bank and the score bank
alternate by CTU: the ``k``-th target CTU since ``rst_n`` uses bank ``k mod 2``,
counting from 0, so the first target CTU after ``rst_n`` uses bank 0.
The 85 single-port writes bound a CTU at about 85 cycles with four to six
lanes.

The walker
==========

Each depth ``d`` of 0, 1 and 2 has a threshold register with a lower value
``lo[d]`` and an upper value ``hi[d]``. A node *may split* if
``score >= lo[d]`` and *must split* if ``score >= hi[d]``. For the 16x16 region
``k`` (raster order in the CTU, ``k = 4 * ry + rx``), whose path from the root
is root, quadrant ``q = 2 * (ry >> 1) + (rx >> 1)``, and 16x16 node
``r = 2 * (ry & 1) + (rx & 1)``:

* the maximum depth is the number of leading nodes on the path that may split;
* the minimum depth is the number of leading nodes on the path that must split.

Both lie between 0 and 3, and the commit check keeps ``lo[d] <= hi[d]``, so
the minimum never exceeds the maximum. The walker visits the nodes in
depth-first order, one node a cycle. From a node that may split and is not at
depth 2 it goes to the first child, otherwise to the next sibling or the
next sibling of the nearest ancestor that has one. A visit selects the
node's decision and chooses the next node within one cycle.

The loop was first written with the score compare inside it. Because the
thresholds are fixed for a score bank, the aggregator now compares each score
with its depth's thresholds as the score is made, and the bank holds a *may*
and a *must* bit for each node. The walker's loop is then a select of two bits
and the next-node choice. The hint outputs are unchanged, cycle for cycle
(the workload trace check of the testbench). The later near-threshold split
changes the *may* decision of 32x32 and 16x16 nodes, so it lands in that
compare, which feeds the walker's loop.

The bits 31:28 of each threshold register are reserved for a later
near-threshold split at 32x32 and 16x16 nodes. They read as zero.

The prior
=========

For the root and the four 32x32 nodes, with ``T = Vi + Vn + Vs`` from the
node word, each prior is ``min(255, (V * 256) / T)`` (integer division), or 0
when ``T`` is 0. The prior unit reads the five node words from the node SRAM
and divides in a pipelined divider.

The hint record
===============

========= ====================================================
bits      contents
========= ====================================================
6:0       target CTU column ``c``
13:7      target CTU row ``t``
14        first CTU of the picture
15        last CTU of the picture
79:16     region ``k`` at bits ``16 + 4k`` upwards: minimum depth in
          the low two bits, maximum depth in the high two
87:80     CTU intra prior
95:88     CTU inter prior
103:96    CTU skip prior
199:104   quadrant ``q`` at bits ``104 + 24q`` upwards: intra, inter,
          skip priors
215:200   root energy per leaf (bits 63:48 of the root's node word)
255:216   zero
========= ====================================================

Hints leave in the order of the target CTUs.

Configuration and the commit check
==================================

The host writes staging registers on ``s_axi_aclk`` and then a commit. The
core copies the whole staged setting when the command starts and checks the
copy. An accepted setting copies the thresholds into the active registers at
once, so that they apply from the next CTU that reaches the aggregator, and
holds the geometry pending until the next ``sop`` record is taken (see
Pictures). A refused setting changes nothing and sets
``ERROR.COMMIT_REFUSED``. Because the check and the update use the copy, a
bus reset during the check does not reach them (the interface document,
section Resets and first accesses). The staged setting is refused unless all
of these hold:

1. ``1 <= W <= 512`` and ``1 <= H <= 1023``;
2. ``256 <= step <= 512``;
3. ``1 <= tw <= 64`` and ``1 <= th <= 127``;
4. the last target column and row start inside the source:
   ``X0(8 * (tw - 1)) < W * 2048`` and ``Y0(8 * (th - 1)) < H * 2048``;
5. ``lo[d] <= hi[d]`` for each depth;
6. the ring holds every target row's span: for every ``t < th``,
   ``min(((fy1(t) >> c) + 1) << c, H) - fy0(t) <= R``.

Condition 6 is the ring's real limit. A target row can start only when the
source CTU row that holds its last unit row is complete, so the ring must
hold everything from its first unit row to the end of that source CTU row.
The check runs one target row a cycle, so a commit takes up to about 130
core cycles.

Supported settings
------------------

All widths up to 4096 and scales from 1:1 to 2:1 are accepted where
condition 6 holds. At the widths that matter most:

============ ========== ==================================================
source width CTU size   accepted
============ ========== ==================================================
up to 2048   16 to 64   every scale and phase
up to 2048   128        every scale and phase
3840         64         up to about 1.13:1, and 1.25:1, 1.33:1, 1.5:1 and
                        2:1, at phase 0 (2160 lines); other scales only
                        where every span fits 17 rows
4096         64         1:1 and 2:1 at phase 0, and scales where every span
                        fits 16 rows (1.5:1 at phase 0 passes, 1.95:1 fails)
4096         128        1:1 and 2:1 at phase 0 only
============ ========== ==================================================

The reference model's ``commit_check`` is the definition; this table is a
summary of its results.

Sustained rate
==============

With four lanes the lanes need 64 cycles a CTU and the node SRAM 85 writes,
so the block sustains one CTU in about 90 cycles, against the requirement of
96. The ingest takes at most one record a cycle, so the rate can hold only
while a target CTU brings fewer records than the port takes in 96 cycles.
At 2:1 the ingest keeps up with about 64 records a target CTU, which is one
record per 16x16 macroblock, for sources up to 2048 wide (a ring of 32
rows). Rows of four macroblocks then close every four cycles and the ingest
takes about 0.7 records a cycle. The bench holds the 1920-wide AVC stream
to 96 (run ``avc_1080``).

The block misses the rate in two kinds of stream. AVC with a mix of 8x8
and 16x16 partitions brings about 120 records a target CTU at 2:1, more
than the ingest takes in 96 cycles (run ``avc``). Above 2048 wide, at 2:1
with source CTUs of 16 or 32 samples, the ring has fewer than 32 rows, so
the first regions of the next target row can only be written behind the
scheduler and the ingest waits for it. The bench records this at 4096 wide
(run ``avc_4096``). Widths between 2048 and 4096 (3840, with a ring of 17
rows) behave alike and are not measured. Sources of 64-sample CTUs keep up
at 3840 wide (the workload).

Clocks and resets
=================

``clk`` (943 ps) runs the core. ``s_axi_aclk`` is ``clk`` divided by two
outside the block, with rising edges aligned, and runs the AXI4-Lite slave and
the staging registers. The SDC defines it as a clock generated from ``clk``,
so every path between the two is timed as synchronous. Counters, status and
error flags live on ``clk`` and are read through the AXI read multiplexer.
Commands cross into the core as a pulse one ``s_axi_aclk`` cycle long, low in
reset, and the core acts on its rising edge only.

The integration must keep the skew between the two clock ports within
20 ps in either direction. The SDC adds this as inter-clock uncertainty for
setup and hold.

Each reset is asserted asynchronously and released through a two-flop
``reset_sync`` in its own domain, bypassed by ``test_mode``. All other flops
reset synchronously. The ``clock_gate`` wrapper ORs its domain's reset into
the enable.

=================== ================== =============================================
reset               minimum length     effect
=================== ================== =============================================
``rst_n``           4 ``clk``          clears the core: pipeline, buffers, pointers,
                                       active registers, counters, errors. Staging
                                       registers keep their values.
``s_axi_aresetn``   4 ``s_axi_aclk``   clears the bus logic and the staging
                                       registers. The core runs on with its active
                                       setting.
=================== ================== =============================================

The minimum lengths cover the two synchronizer stages and one edge through
every clock gate. No port accepts a transfer while the logic behind it is in
reset: ``rec_ready`` and ``hint_valid`` are low while the core is in reset,
and the AXI4-Lite ready and valid outputs are low while the bus logic is in
reset.

Unit interfaces
===============

These boundaries are internal, but the units are written separately and must
meet here. Every unit runs on ``clk`` except ``axi_regs``. ``cfg`` is the
active configuration from ``core_ctrl``, a packed struct ``hmp_pkg::cfg_t``.

Configuration (``core_ctrl`` to all)
------------------------------------

=================== ====== ==================================================
field of ``cfg_t``  width  meaning
=================== ====== ==================================================
``width``           10     ``W``
``height``          10     ``H``
``ctu_code``        2      0, 1, 2, 3 for 16, 32, 64, 128 samples
``step``            10     scale
``phase_x``         11     Q8 samples
``phase_y``         11     Q8 samples
``tgt_w``           7      ``tw``
``tgt_h``           7      ``th``
``pitch32``         5      ``P / 32``, 1 to 16
``ring_rows``       6      ``R``, 16 to 32 (1 to 32 in general)
=================== ====== ==================================================

``core_ctrl`` also drives ``thr_lo[3]``, ``thr_hi[3]`` (14 bits each), the
active thresholds. The geometry part of ``cfg`` changes only in the cycle of
``pic_start``.

Ingest to scheduler and core
----------------------------

================= ===== ====================================================
signal            dir   meaning
================= ===== ====================================================
``pic_start``     out   one-cycle pulse: a picture starts; ``cfg`` takes the
                        geometry bound to the picture on this edge
``done_valid``    out   the completion pointer is valid in this picture
``done_row``      out   source CTU row of the completion pointer (9 bits)
``done_col``      out   source CTU column (9 bits)
``ingest_idle``   out   both buffers empty and written
``rec_taken``     out   a record was taken this cycle (for the counter)
``sop_taken``     out   pulse one edge after a ``sop`` record's handshake;
                        ``core_ctrl`` binds the pending geometry, if any,
                        to that picture
``err_record``    out   pulse for ``ERROR.RECORD``
``err_short``     out   pulse for ``ERROR.SHORT_PICTURE``
================= ===== ====================================================

Scheduler to ingest (release)
-----------------------------

================== ===== ======================================================
signal             dir   meaning
================== ===== ======================================================
``sched_idle``     out   every target CTU of the picture has finished its reads
``rel_fy0``        out   ``fy0(t)`` of the oldest unfinished CTU (10 bits)
``rel_fy0_next``   out   ``fy0(t + 1)``, or 1023 for the last row
``rel_fx0``        out   ``fx0(c)`` (9 bits)
================== ===== ======================================================

``sched_idle`` is high when all ``tw * th`` CTUs of the picture have finished
their reads, and while no picture is open (after ``rst_n``). ``rel_*`` change only after the last SRAM read of a CTU.

Scheduler to field store (reads)
--------------------------------

One request per cycle; the window returns a fixed number of cycles later
(``FIELD_READ_LATENCY`` in ``hmp_pkg``, counted from the request cycle).

================== ====================== ==================================================
signal             width                  meaning
================== ====================== ==================================================
``rd_valid``       1                      read a unit row this cycle
``rd_ring_row``    5                      ring row ``r``
``rd_unit``        9                      first unit column of the window
``rd_bank_busy``   out                    statistics and mode banks that this read will use,
                                          for the write arbitration (inside the field store)
``win_valid``      1                      the window of the request that many cycles back
``win_data``       48 * (2 * LANES + 1)   unit ``j`` of the window at
                                          ``48 * j``: statistics slot in bits 31:0, mode
                                          slot in bits 47:32
================== ====================== ==================================================

Ingest to field store (writes)
------------------------------

Per band (``n`` north, ``s`` south): ``wr_valid``, ``wr_ready``, ``wr_mode``
(0 statistics, 1 mode), ``wr_bank`` (bank number within its field), ``wr_addr``
(8 bits), ``wr_data`` (128 bits). A word is accepted in a cycle where
``wr_valid`` and ``wr_ready`` are both high. The field store raises
``wr_ready`` only where the word reaches a bank that no read uses in that
cycle. ``wr_done`` pulses when an accepted word has been written in its SRAM
(for the completion pointer).

Lanes to aggregator
-------------------

One beat per leaf group, valid/ready. The scheduler holds back its reads when
results cannot leave, and never loses a result.

================================= ============= ====================================
signal                            width         meaning
================================= ============= ====================================
``lr_valid``                      1
``lr_ready``                      1             from the aggregator
``lr_ctu_col``                    7             target CTU column ``c``
``lr_ctu_row``                    7             target CTU row ``t``
``lr_first_ctu``                  1             first CTU of the picture
``lr_last_ctu``                   1             last CTU of the picture
``lr_leaf_row``                   3             leaf row within the CTU
``lr_leaf_col``                   3             leaf column of lane 0
``lr_count``                      3             leaves in the group (1 to ``LANES``)
``lr_energy``                     18 per lane
``lr_bits``                       18 per lane
``lr_vi``, ``lr_vn``, ``lr_vs``   10 per lane
================================= ============= ====================================

Aggregator to walker and prior
------------------------------

The aggregator raises ``walk_ready`` and ``prior_ready`` for a bank on the
edge that writes the CTU's root word and root decision. The walker releases
the bank when ``hint_out`` takes its result, and the prior after its fifth
node read, each with its own done signal. The aggregator refills a bank only
when both have released it. The score bank carries the 21 may and must
decisions and the CTU's position and picture flags.

Node readback
-------------

``core_ctrl`` asks for one node word with ``node_rd_req`` (pulse),
``node_rd_bank`` and ``node_rd_index``. The aggregator reads it in a cycle
where that node SRAM is otherwise idle and answers with ``node_rd_done``
(pulse) and ``node_rd_data`` (64 bits).

Size and lane count
===================

The first synthesis (``flow/synth.tcl``, RTL of commit 89fc10a) gave 103,987
logic cells with four lanes, 89,397 with three and 72,279 with two, against a
plan of about 50,000. Two lanes come nearest, but they measure 130.5 cycles a
CTU on the workload against 128, and three lanes measure 99.5 against 96. We
keep four lanes, which measure 87.1 against 96. Because two and three lanes
miss the rate goal, the first estimate of 50,000 cells is replaced by the
measured count with four lanes, 109,450 cells in the synthesized netlist of
the first full pass. A lane is about 12,800 cells, most of them in its six
16x15 and three 12x12 products, and the ingest's two combining buffers hold
about 5,500 flops. The run record is ``runs/lane_count.rst``.

Floorplan
=========

The synthesized netlist has about 15,400 um2 of cells and the SRAMs take
17,576 um2 (twelve of 16.72 x 84.0 um and two of 16.72 x 21.6 um). At 53%
starting utilization the core needs about 62,000 um2, so the 4:1 core is
498.7 x 124.2 um on rows and sites, and the die with its margins
499.8 x 124.7 um (62,348 um2, the outline of the first full pass's LEF and
sign-off). The data flows from west to east.

========= ================= ====================================================
zone      x (um)            contents
========= ================= ====================================================
west      0 to 80           record and AXI4-Lite pins, ingest with its two
                            combining buffers, registers, reset synchronizers
field     80 to 348.6       twelve field SRAMs in six upright pairs on the south
                            edge, the bank control of each column in the band
                            north of them
east      348.6 to 499.8    scheduler, lanes, aggregator with the node SRAMs on
                            the north and south edges, walker, prior, hint output
                            and the hint pins
========= ================= ====================================================

The west zone is wider than the 45 um first planned, because the ingest holds
about a third of the flops. Pins sit only on the short edges: records,
AXI4-Lite, clocks, resets and test inputs on the west edge, hints and scan
outputs on the east edge.

The plan turned the field SRAMs by 90 degrees into two bands. A detailed-route
trial on one turned SRAM found no access point for its pins (its M4 pins lie
along M4's direction inside the macro's M4 obstruction), so the SRAMs stand
upright (``runs/field_sram_access.rst``). Upright SRAMs are 84 um tall in a
124.7 um die, so two of them cannot face each other across the die. The
first upright layout alternated them between the north and south edges. That
left no straight horizontal channel over the field: at every x one band of
about 40 um was free, on alternating sides, and M6 was the only horizontal
layer that ran straight through. The first global routes overflowed there by
19,950 to 33,013 (``runs/first_placement.rst``), with 1,400 to 1,700 nets
crossing each cut of the field.

All twelve field SRAMs therefore stand on the south edge in six pairs. A pair
is the even bank (mirrored, pins east), an 8 um pin channel and the odd bank
(pins west), with 4 um to the next pair, so the field is 6 x 45.44 - 4 =
268.6 um long as before. North of the SRAMs a band of about 38 um runs the
whole length of the field with rows and every horizontal layer free. The
bank control of each column sits in that band above its pairs, and the
window, the two write buses and the read requests run along it. The SRAM
pins leave their channel upward on M5 and M7, or over the SRAM body on M6.
The band names of the write buses (north and south) stay as names of the two
buses and no longer say where their banks stand.

The grid has M1 and M2 rails, M5 and M6 straps at 5.4 um, and M7 straps of
0.544 um at 21.6 um, which are the block's supply pins. The two node SRAMs,
32 um east of the field, stand under one VDD and one VSS M7 strap and have
M5 straps of their own at 1.08 um, because with the core's straps alone
their 84 supply vias a net gave 2.44% of static drop on VDD at sign-off,
against 2% (``runs/third_pass.rst``). Every SRAM now gets 327 to 448 vias on
each supply net, counted by ``scripts/check_floorplan.py``. The
walker's neighbourhood is held to 60% density by a partial blockage east of
the south node SRAM.

Clock tree
==========

Both clocks enter on the west edge. The tree builder builds one tree for
each, with SLVT buffers (BUFx4f to BUFx12f) and wires estimated on M5, and
the clock gates' own subtrees below them. Its leaves hold at most 20 sinks
within 30 um, because leaves of 24 sinks within 40 um gave some clock pins
190 ps of slew at the typical corner, against a limit of 60 ps. Dummy loads
are left out, because the tree builder finds no master for its dummy cell in
this kit.

The tree builder balances the clock gates' subtrees against the ungated
registers only coarsely. On the first pass the 64 gated ingest groups, which
also capture the block records, arrived up to 100 ps after the hint
registers, and the port registers missed their skew limit. We therefore
treat every clock gate and every leaf buffer of the ungated tree as a branch
and measure its registers' mean arrival at the slow corner. Each branch that
is more than half a buffer's delay earlier than the late branches (the 95th
percentile of the branch means) gets a delay buffer ahead of its input, and
this repeats until none is left. The step of each branch's buffer is
measured after its first one.

The scan chains are stitched by location at global placement, when no flop
has a clock leaf yet. After the tree each chain is stitched again leaf by
leaf, with the leaves from west to east and the flops of a leaf by x, and
keeps its flops, its first and its last. Most shift paths then stay within
one leaf, where hold is easy.

The SRAM clock pins are taken off the net before the tree is built, since
the builder would give them a macro tree balanced apart from the registers.
Each SRAM then gets a buffer beside its clock pin, fed from the tree net
whose arrival lies nearest 90 ps ahead of the registers' mean at the slow
corner. The SRAM inputs need 50 ps of hold, and the registers that drive
them launch later than the SRAM's clock, so their clock-to-output covers
most of it. The lead is then set for each SRAM from both sides: the tap
moves by half the difference between the setup slack of the SRAM's read
data and that of its inputs, within 40 and 250 ps. Column 1's read data
into the window merge and column 0's inputs from ingest are the two tight
sides.

The AXI4-Lite tree has about 250 sinks against 17,000 on ``clk``, so it
arrives about 330 ps earlier. Buffers between its port and its root bring
its mean arrival to within 10 to 15 ps of the core clock's at the slow
corner, because every AXI4-Lite access crosses between the two. After the
tree the SDC is read again, so that the port budgets count from the mean
register arrival, and setup and hold are repaired at the slow and fast
corners. A second session then reads the shift-mode SDC and repairs hold and
removal there, because with ``test_mode`` high the reset synchronizers are
bypassed and each reset port reaches its registers within a shift cycle.

Hold is repaired with a 30 ps margin at the tree, because global routing
took 40 to 60 ps from the hold slack seen with placement parasitics. A
50 ps margin added 13.8% of cell area and left no room to legalize. What
remains after detailed routing is repaired by the routed ECO stage
(``flow/6_3_eco.tcl``) against extracted parasitics.

Verification
============

The reference model computes hint records from records and register settings,
and the commit check's verdict. The testbench drives the ports, checks every
hint record against the model's expected output and every register access
against the interface document, and measures the rate.

RTL freeze
==========

The RTL is frozen at commit 4bb342b, after the first full pass from the
checkout to GDS and sign-off. The units of that commit are those of the
first pass. From here on an RTL change needs a reason from a report, a
review or a failing test, named in its commit message. The ECO of the B
stepping (the near-threshold split) is a patch applied to a copy, and the
frozen RTL stays as it is.
