=============
Design review
=============

The plan was reviewed before any design work by reviewers who had no part in
it and worked concrete cases through it. A second set of cases came later from
a reading of the plan and the requirements. Each row names the test or run
that covers it. A row stays open until that test or run exists and passes.
Bench rows stand as ``make test`` runs on the current sources. Rows closed
by sign-off stand as the sign-off of the runs of record of release 1.0
(sources of commit 3d8871f, ``runs/third_pass.rst``); the layout of the
current sources has not been signed off, so those rows wait for it too.

Open rows and what they wait for:

* R2: the bench run ``avc_4096`` records the AVC rate at 4096 wide and 2:1,
  one record a macroblock: 133.5 cycles a CTU, against 96. The target row's
  16 unit rows fill the 16-row ring, so the ingest waits for the scheduler.
  The row stays open as a listed miss of the rate (``signoff/pending``).
* S4: the skew allowance is in the SDC and the integration notes, and
  sign-off timing passed in both modes on release 1.0 (setup +5.0 ps at SS,
  hold +3.7 ps at FF); the row waits for the sign-off of the current
  sources' layout.
* P1, P2, P4, P6 to P12 (picture start and ingest rate): each is open as
  its row says. P2 is a listed miss of the rate.
* F3 and F4: sign-off's ``ir`` passed on release 1.0 (1.29% on VDD and
  1.37% on VSS, against 2%); the rows wait for the sign-off of the current
  sources' layout.

First review
============

===== ========================================================= ========== =============================================== ============================================ ======
id    failing case                                              severity   fix                                             covered by                                   status
===== ========================================================= ========== =============================================== ============================================ ======
R1    Read-modify-write of partial words puts all eight mode    high       The ingest combines a region in a buffer and    bench ``workload`` (rate with 16x16 coding   closed
      words of a 64x64 source CTU in one bank at 2:1 with                  writes each word once, whole. Mode bank is      units), bench ``avc`` (8x8 blocks)
      16x16 coding units: 160 cycles per target CTU.                       ``(word + ring row) mod 4``.
R2    Release by ring row idles the lanes at 2:1: 97 cycles     high       Release per column span as each target CTU      bench ``workload`` (three target rows),      open
      per CTU for HEVC, 112 for AVC at 4096 wide.                          finishes. The ring depth follows the width.     bench ``avc_4096`` records its rate
R3    1.95:1 at phase 0 needs 17 rows of a 16-row ring and      high       The commit check refuses every setting whose    bench ``registers`` (refused settings),      closed
      deadlocks.                                                           span does not fit (condition 6).                model self-test
R4    Three lanes leave no slack; two lanes take 128 cycles.    medium     Four lanes. The rate goal follows the lane      bench ``workload`` prints ``ctu_cycles``     closed
                                                                           count.                                          and ``lanes``
R5    The last target row and column run past the source        high       Footprints, completion and weights are          bench ``edges`` (1080 lines, 4096 wide at    closed
      (1080 to 720 lines), and a 4096-wide source at 1.5:1                 clipped to the source picture.                  1.5:1, next picture)
      wraps a word index.
R6    The ring must hold from a footprint's first row to the    high       Condition 6 of the commit check, with the CTU   bench ``registers`` (refused), bench         closed
      end of the source CTU row that completes it (AV1 3840                size as a register field.                       ``superblocks`` (128x128 at a supported
      to 2560).                                                                                                            scale)
R7    Live configuration in the AXI reset domain; threshold     high       Staging registers, a checked commit, active     bench ``resets`` (AXI reset mid-traffic),    closed
      writes mid-walk; write order changes the outcome.                    copies on ``clk`` taken at picture start and    bench ``thresholds``, bench ``registers``
                                                                           per CTU. ``s_axi_aresetn`` clears only the      (both write orders)
                                                                           bus side.
R8    Counters on ``s_axi_aclk`` miss half the events, and a    high       Counters, status and errors on ``clk``;         bench ``registers`` (counters at full        closed
      command fires twice.                                                 commands as pulses.                             rate, one command acts once)
R9    Gated flops miss their synchronous reset.                 medium     ``clock_gate`` ORs the reset into the enable.   gate-level simulation from random and        closed
                                                                                                                           all-ones starts; the four-state run
R10   Turned SRAMs get no reliable supply: their M4 stripes     high       M6 straps cross the stripes with stacked vias   floorplan check in CI (supply vias per       closed
      run parallel to M5.                                                  (or M5 on the stripes).                         SRAM); sign-off macros and grid
R11   The ingest's traffic crosses the whole field: 2,560       high       No read-back. One write bus per band,           first global route: overflow and the         closed
      nets against 2,455 tracks.                                           registered at each column. The window is        congestion map in runs/
                                                                           merged as it travels east.
R12   The limits' cell ceiling allows 150,000 cells; the rate   medium     The rate goal follows the lane count. Two and   synthesis cell count and bench               closed
      goal fails two lanes; 4 mW per SRAM.                                 three lanes miss it, so four lanes stay, and    ``workload`` rate (run record Lane count
                                                                           the plan's size is corrected to the measured    at first synthesis); 4 mW per SRAM as F4
                                                                           count (109,450 cells).
R13   The node SRAM cannot take read-merge-write sums (171      high       Open-node sums in flops, each node word         bench ``workload`` (rate), bench             closed
      accesses per CTU with four lanes).                                   written once.                                   ``registers`` (node words read back)
===== ========================================================= ========== =============================================== ============================================ ======

Second review
=============

==== ======================================================== ======== ============================================== ============================================ ========
id   failing case                                             severity fix                                            covered by                                   status
==== ======================================================== ======== ============================================== ============================================ ========
S1   A geometry change at a picture start corrupts the last   high     A sop record waits in the ingest until every   bench ``geometry`` (4096 at 2:1, then 2048)  closed
     CTUs of the previous picture: the ring pitch changes              target CTU of the previous picture has
     under CTUs still waiting.                                         finished. Ingest, field store and scheduler
                                                                       switch in one cycle.
S2   A source CTU counts as complete before its words are     high     The completion pointer moves only when the     bench ``race`` (1:1, one record a CTU)       closed
     in the SRAMs, so a 1:1 target CTU reads old words.                buffer's last word is written.
S3   A reset of one domain makes a false commit through a     high     Commands are pulses, low in reset, acted on    bench ``resets`` (each reset alone after a   closed
     command toggle.                                                   at the rising edge. Commands in core reset     commit)
                                                                       answer SLVERR.
S4   Skew between the two clock ports is taken as zero on     medium   A 20 ps skew allowance between the ports, in   sign-off timing in both modes; integration   open
     unsynchronized crossings.                                         the SDC as inter-clock uncertainty and in the  notes
                                                                       integration notes.
==== ======================================================== ======== ============================================== ============================================ ========

Floorplan review
================

The field SRAMs moved to one row on the south edge (see the plan's
Floorplan section). That change was reviewed in the same way, from the
requirements and the plan alone.

==== ======================================================== ======== ============================================== ============================================ ========
id   failing case                                             severity fix                                            covered by                                   status
==== ======================================================== ======== ============================================== ============================================ ========
F1   About 1,600 nets cross each cut of the field against     medium   The window is assembled per column and is      global route of every stage                  closed
     1,370 straight tracks in the band (M4 and M6), so the             432 bits wide. Nets that do not fit the band   (``reports/6_1_grt_congestion.rpt``),
     cut holds only if some nets run on M6 over the SRAMs.             use M6 over the SRAMs, which the router does   detailed-route DRC count
                                                                       unaided. The placed congestion trial gave 13
                                                                       overflow.
F2   An 8 um channel holds 291 vertical tracks on M5 and M7   medium   No change. Pins also leave over the SRAM       detailed-route DRC count; sign-off           closed
     for about 560 SRAM pins.                                          body on M6, and M3 in the channel adds 222     ``routing``
                                                                       tracks.
F3   The 45.44 um pair pitch and the 21.6 um M7 pitch drift   medium   No change. The SRAMs take their supply from    floorplan check in CI (81 or more vias a     open
     apart, so some SRAMs have no M7 strap of one net over             M5 straps on their M4 stripes, and every       net on every SRAM); sign-off ``ir``
     their body.                                                       SRAM has 81 or more vias on each net.
F4   The plan gives no static-drop budget for twelve SRAMs    medium   The flat block takes the whole 2% (12.6 mV).   sign-off ``ir``                              open
     on one edge (76 mA).                                              The drop is measured at sign-off.
F5   Channels and the gaps between pairs are not keep-outs.   low      No change. The 2 um keep-out leaves no rows    floorplan check (keep-outs)                  closed
                                                                       in a 4 um gap and 4 um of rows in a channel,
                                                                       which hold the SRAM clock taps.
F6   The plan gave the die height twice (124.2 and 124.7 um). low      The plan gives the measured die, 499.8 x       floorplan check (outline)                    closed
                                                                       124.7 um, and core, 498.7 x 124.2 um.
F7   Window word counts assumed six lanes.                    low      The plan gives three statistics and two mode   bench ``workload`` (trace)                   closed
                                                                       words for four lanes.
==== ======================================================== ======== ============================================== ============================================ ========

B stepping review
=================

The near-threshold split of the B stepping was reviewed in the same way, from
the requirements, the plan and the change alone. The reviewer worked margins
0, 1, 8 and 15 at and one below the lowered threshold, thresholds below the
margin, the may and must thresholds together, commits in mid-picture and
across a bus reset, byte-strobe writes of byte 3, the readback, and the A
stepping's reserved bits, and found no fault in the RTL's function.

==== ======================================================== ======== ============================================== ============================================ ========
id   failing case                                             severity fix                                            covered by                                   status
==== ======================================================== ======== ============================================== ============================================ ========
E1   The requirements give one 4-bit margin, and the change   low      One margin in ``THRESH1[31:28]`` serves both   bench ``thresholds`` (margin phase),         closed
     had one for each depth. Software that set only                    depths. ``THRESH2[31:28]`` stays reserved.     bench ``registers`` (readback)
     ``THRESH1`` left 16x16 nodes unchanged (a score of 295
     against ``lo[2] = 300`` and margin 8 pruned).
E2   The ID read "HMPA" on both steppings. The documented     low      The B stepping reads "HMPB" (0x484D5042).      bench ``registers`` and ``reset_phases``     closed
     probe (write a margin, read it back) shares byte 3 with                                                          (ID per stepping)
     ``hi[1]``, so a byte-3 write of 0x80000000 from reset
     set ``hi[1]`` to 0 and the next commit was refused.
E3   The model took a threshold override without its          low      Thresholds and margin travel as one object,    ``model/test_model.py`` (override error)     closed
     margin: the margin came from another setting and gave             and an override without its margin raises an
     a maximum depth of 1 where the RTL gives 3.                       error.
E4   The model read margins in the A stepping too, so it      low      The model takes the stepping as an argument;   ``model/test_model.py`` (stepping A),        closed
     predicted a split at score 192 for ``THRESH1 =                    A ignores and reads zero in bits 31:28.        bench with ``+stepping=a`` on the A RTL
     0x840000C8``, where the A stepping reads ``0x040000C8``
     and prunes.
==== ======================================================== ======== ============================================== ============================================ ========

Two-cycle path of the lowered threshold
=======================================

Routed into the A layout, the subtraction of the margin missed setup by
200.7 ps at the slow corner, and the B stepping's constraints now time the
path from the copy (``new_lo``, ``new_margin``) to ``thr_lo`` over two
periods. That change, with its assertion in ``core_ctrl``, was reviewed in the
same way from the requirements, the plan and the change alone. The reviewer
worked commits from ``IDLE``, behind a clear and with a node read, a commit
with an empty target, resets in ``CHECK_START``, ``CHECK`` and ``DECIDE``,
command edges in back-to-back cycles and while busy, ``FINISH`` and the
unused state codes, and power-up before reset. The claim held in each case,
with capture four or more edges after the load, and the reviewer repeated the
induction proof.

==== ======================================================== ======== ============================================== ============================================ ========
id   failing case                                             severity fix                                            covered by                                   status
==== ======================================================== ======== ============================================== ============================================ ========
E5   The assertion and its helper register ``copy_loaded``    medium   Synthesis reads the RTL without assertions     B synthesis (no ``copy_loaded`` in the       closed
     reach the netlist: a thirteenth flop without reset or             (``read_slang --ignore-assertions``), so the   netlist; the A netlist is unchanged),
     scan, and a ``$check`` cell that placement cannot read.           helper register has no load and is removed.    sign-off ``equiv`` and ``rtl`` on B
E6   ``if (rst_n && accept)`` is silent while ``accept`` is   low      The assertion reads                            two-cycle proof (fails on the early-accept   closed
     unknown after reset.                                              ``!(accept && copy_loaded)`` whenever the      copy), B bench
                                                                       reset is released.
E7   A second command could be lost if ``axi_regs`` sent it   medium   No fault: ``axi_regs`` holds a CTRL write and  bench ``registers`` (commands)               no fault
     on ``core_busy`` alone before the core had raised it.             its response until ``core_busy`` has been
                                                                       seen to rise and fall, so no command edge
                                                                       meets a running command.
E8   A register that the constraint's patterns miss would be  low      Accepted. A missed register fails safe, and    sign-off ``slack`` on B                      accepted
     timed in one cycle.                                               the sign-off records what each exception
                                                                       covers.
E9   The plan said the margin is copied into active           low      The plan gives the lowered ``lo`` in the       document                                     closed
     registers, gave three edges where an accepted commit              active thresholds, four or more edges (five
     takes four or more, and claimed every run of the                  behind a clear), every RTL run, and the
     bench for the assertion.                                          ECO's placement of the subtraction.
==== ======================================================== ======== ============================================== ============================================ ========

Picture start and ingest rate
=============================

The picture start (a picture takes the geometry pending when its ``sop``
record is taken at the port), the early release of two- and four-row
buffers with their retirement queue, and the plan's Sustained rate section
were reviewed in the same way, from the requirements, the plan and the
interface alone, with a cycle model of the plan's ingest, release and
completion rules for the rates. Cases that held: a refused commit between
pictures, two ``sop`` records waiting, a one-record picture with the next
waiting, the short-picture judgement on the previous picture's own
geometry, ``rst_n`` alone with a picture waiting, the first record after
``rst_n`` on the fourth edge, the release rule with early loading, the ring
table, the commit-check table and the AVC rate at 1920 wide.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 30 15 8

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - P1
     - A second commit while a geometry is pending replaces it, and the
       text invited the host to commit without waiting for
       ``GEOMETRY_PENDING`` to fall, so a waiting picture could take the
       later picture's geometry.
     - high
     - Plan and interface: a commit replaces a pending geometry, and the
       host commits the next geometry once ``GEOMETRY_PENDING`` has fallen.
     - no bench run replaces a pending geometry
     - open
   * - P2
     - Above 2048 wide at 2:1 with 16- or 32-sample CTUs (3840 with a
       17-row ring) the next target row's regions trail the scheduler, so
       the rate misses 96, not only at 4096 wide.
     - high
     - Plan, Sustained rate: stated as a miss for every width above 2048.
     - bench ``avc_4096`` (4096 only)
     - open, listed in ``signoff/pending``
   * - P3
     - A commit accepted near a ``sop`` handshake: the accept edge is not
       visible at the ports, and the text read two ways when both fall in
       one cycle.
     - high
     - Plan and interface: the same-cycle commit stays pending with
       ``GEOMETRY_PENDING`` set, and a ``sop`` taken between the ``CTRL``
       write's landing and its B may take either geometry.
     - bench ``sop_commit`` (every offset, one change along the sweep)
     - closed
   * - P4
     - Each picture start idles the scheduler while the first target row's
       span arrives, so small pictures take more cycles a CTU.
     - medium
     - Plan, Pictures: said, with the runs that the rates come from.
     - no bench run of small pictures
     - open
   * - P5
     - "Written" was not defined for a buffer freed early, so a picture
       could seem to start before its predecessor's last words.
     - medium
     - Plan: buffers count as written once every loaded word is in its SRAM
       and the retirement queue is empty.
     - bench ``picture_ends_16``, ``picture_ends_32``, ``avc_1080``
     - closed
   * - P6
     - A ``sop`` record whose origin lies outside the picture: closes the
       open buffer or not, and judged on which geometry.
     - medium
     - Plan: it closes the buffer and starts its picture, only its units are
       dropped, and it is judged on its own picture's geometry.
     - no bench run
     - open
   * - P7
     - A CTU that starts while a commit's thresholds are being made active
       may take either setting, which the text did not say.
     - medium
     - Interface, Commands: either setting between the ``CTRL`` write's
       landing and its B.
     - none
     - open (document only)
   * - P8
     - A bus reset between a ``CTRL`` write's landing and the core's first
       edge: does the command run?
     - medium
     - None yet.
     - none
     - open
   * - P9
     - The hints of a short picture read what the ring holds, which after
       ``rst_n`` is undefined, so a testbench cannot compare them.
     - medium
     - None yet.
     - none
     - open
   * - P10
     - ``SHORT_PICTURE`` timing read differently in the plan and the
       interface.
     - low
     - Interface: the short picture's last buffer is the one that the next
       ``sop`` record closes.
     - bench ``resets``, ``geometry``
     - open (document only)
   * - P11
     - A bus reset alone does not say that pending and bound geometries are
       kept.
     - low
     - None yet.
     - none
     - open
   * - P12
     - Counter events within the three edges before CLEAR.
     - low
     - None yet.
     - none
     - open
   * - P13
     - ``REC_COUNT``: records taken at the port or at decode, which now
       differ while a ``sop`` record waits.
     - low
     - Interface: at the port.
     - document
     - closed
   * - P14
     - ``rec_ready`` was said to fall when both buffers are busy, with no
       input register, and the AVC record count had no mix.
     - low
     - Plan: the two-entry input register and the partition mix.
     - document
     - closed
