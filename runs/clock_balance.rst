Clock tree balance, scan order and SRAM lead
============================================

The first full pass failed sign-off's clock checks and missed hold and setup
in ways that the tree explained::

    slew/func/TT        fail  191.56 ps (at most 60), u_field_store.bus1_data[38]/CLK; 99 of 17151 pins over
    port_skew/func/SS/clk  fail  0.077996 ns (at most 0.04715), u_ingest.fill_stat[424]/CLK at 0.5962, mean 0.5182

and the project's skew script read 151.4 ps inside ``clk`` at SS against 60.

Diagnosis
---------

We grouped the sign-off arrivals at SS by register group. The ungated hint
registers arrived at 0.475 to 0.49 ns, the 64 gated ingest fill groups at
0.46 to 0.61 ns (mean 0.567), and the gated drain rows at 0.545. The tree
builder treats the clock gates as macro sinks, clusters them four at a time
over up to 168 um and balances that tree against the register tree with
delay buffers at the root, which left the gated branches 50 to 100 ps late.
The fill registers are also the capture registers of the block records, so
they set the port skew.

The worst clock-pin slew was on a leaf of 25 sinks, four of them 25 um from
the leaf buffer. Leaves of 24 sinks within 40 um allow that.

The 1,088 hold misses at FF were mostly scan inputs. The chains are stitched
by location at global placement, so consecutive flops sat on different
leaves and on different gated branches.

Fixes
-----

- Leaves of at most 20 sinks within 30 um (``CTS_CLUSTER_SIZE``,
  ``CTS_CLUSTER_DIAMETER``).
- Branch balance (``flow/5_cts.tcl``): every clock gate and every leaf
  buffer of the ungated tree is a branch. Each branch more than half a
  buffer's delay earlier than the 95th percentile of the branch means gets
  a BUFx2 ahead of its input, and the step is measured per branch after the
  first. A first try moved late branches up the tree instead, onto earlier
  nets. That loaded the trunk and made the tree later everywhere (maximum
  590 to 644 ps in three rounds), so it was dropped.
- Scan order by leaf (``flow/scan_reorder.tcl``): after the tree each chain
  keeps its flops, its first and its last, and is stitched again leaf by
  leaf. This runs in a session of its own, because after the tree's buffer
  insertions the parasitics estimate stopped on the restitched nets
  (EST-0104).
- SRAM lead per SRAM: the tap moves by half the difference between the
  setup slack of the SRAM's read data and that of its inputs, within 40 and
  250 ps. A first version could pick a tap's own output net as its source,
  which closed a loop through the tap buffer; tap nets are now left out.
- Shift mode: a third session reads the shift SDC and repairs hold and
  removal, which the first pass never timed in the flow.

Results on the first pass's placement
-------------------------------------

Tree and branch balance only, at SS with placement parasitics:

.. list-table::
   :header-rows: 1

   * - Setting
     - Branch means (ps)
     - Register arrivals (ps)
     - Delay buffers
   * - first pass (leaves of 24 within 40 um, no balance)
     - 476.8 to 586.6
     - 473.9 to 590.4
     - 0
   * - leaves of 20 within 30 um, before balance
     - 476.8 to 557.1
     - 467.0 to 558.7
     - 0
   * - leaves of 20 within 30 um, BUFx2 balance
     - 530.6 to 560.3
     - not measured
     - 459
   * - leaves of 20 within 30 um, BUFx4f balance
     - 537.1 to 565.1
     - not measured
     - 722
   * - moving late branches up the tree (dropped)
     - 509.1 to 606.1
     - 445.3 to 644.1
     - none

The scan order was tried on the first pass's tree: 15 chains of 1,126 or
1,127 flops ran over 99 to 188 leaves each, and the scan shift script passed
on the restitched netlist (16 chains, 17,147 flops, 17,403 shift cycles).

The second full pass carries these settings through routing and sign-off;
its figures are in the README and in ``runs/runs.csv``.

Skew on the run of record, by branch
------------------------------------

``make clock-skew`` reads 111.4 ps within ``clk`` at SS on the A run of
record (supply pins on M7, clean checkout of commit 9e145ba), against the
project's 60 ps. To find where the spread comes from, a probe (an OpenROAD
session on the same database and SPEF at SS, with the functional SDC and
the derates; not in the repository) took each register's arrival as the
skew script does (midway between early and late at its clock pin) and
walked its clock net's drivers back to the port, so that each register is
known to sit behind a clock gate (``ICG``), behind one of the ECO rounds'
useful skew buffers (``eco_skew_*``) or behind an ECO clock split
(``eco_clock_split_*``). Arrivals at SS, flip-flops only (the SRAMs are left
out, as in the skew script):

.. list-table::
   :header-rows: 1

   * - registers of ``clk``
     - count
     - earliest
     - latest
     - spread
   * - all
     - 17,172
     - 442.6 ps
     - 553.9 ps
     - 111.3 ps
   * - without the 40 behind skew buffers
     - 17,132
     - 442.6 ps
     - 539.2 ps
     - 96.6 ps
   * - without those and the 50 behind ECO clock splits
     - 17,082
     - 442.6 ps
     - 531.6 ps
     - 89.0 ps
   * - of those, ungated
     - 9,130
     - 442.6 ps
     - 488.8 ps
     - 46.2 ps
   * - of those, behind a clock gate
     - 7,952
     - 445.6 ps
     - 531.6 ps
     - 86.0 ps

The ungated tree meets the target by itself. The spread has two causes:

- Gated branches arrive up to 43 ps after the latest ungated register.
  Most registers after 510 ps sit behind the ingest's drain-row gates
  (``u_ingest.gen_drain_row[0..7].u_gate``, 1,645 registers) and its output
  gate (``gen_band[0].u_out_gate``, 140). The branch balance of the tree
  stage delays early branches; it does not speed up late ones.
- The useful skew buffers of the ECO rounds put 40 registers later on
  purpose, up to 553.9 ps (lane 2's ``weight_low`` registers behind four
  BUFx2, the aggregator's ``source_min`` and ``root_min``, ``thr_hi``).
  Those registers met setup only with that delay.

Within ``s_axi_aclk`` (83.2 ps) the same holds: 56.4 ps without its two
registers behind skew buffers (``s_axi_rdata[11]_reg`` at 534.7 ps).

So the target needs both a tree whose gated branches are balanced against
the ungated ones from the top (not only by delaying the early branches)
and setup closure of those 40 registers without useful skew. Both change
the clock tree, which the B stepping's sign-off keeps frozen against A; the
figures above are from the probe alone, and nothing was changed.

Balance by threshold swaps on the routed block (trial)
------------------------------------------------------

A second attempt left the tree's cells and wires in place and changed
only the threshold flavour of clock buffers, whose SLVT, LVT and RVT twins
have the same outline and pins, so that the extraction stays valid. An
OpenROAD stage run after fill and extraction of the A run of record took
each register's arrival at SS (late arrival over the OCV derate, about
1.5% above the skew script's midway figure), gave the buffers above late
registers their faster twin, nearest first, and gave the buffers above
early registers their slower twin, leaf first and then up to three or four
levels above. A swap was refused when any register below it would pass
the latest arrival, when setup or hold at the registers it moves fell
below 3 ps (or below their slack before, if less), or when a register's
clock-pin slew at SS would pass the largest before the stage (57.2 ps).
For scale, a BUFx8 with about 23 fF of load takes 35.6 ps as SLVT,
42.4 ps as LVT and 53.6 ps as RVT at SS.

.. list-table::
   :header-rows: 1

   * - trial
     - swaps
     - ``clk`` at SS
     - ``s_axi_aclk`` at SS
     - flow setup SS / hold FF
   * - before (run of record)
     - 0
     - 113.8 ps (stage's measure)
     - 85.5 ps
     - +12.4 / +3.7 ps
   * - three levels, latest register fixed
     - 420
     - 80.4 ps (77.8 ps midway, 448.9 to 526.7 ps)
     - 67.1 ps (65.5 ps midway)
     - +4.2 / +8.3 ps
   * - four levels, top raised to the latest left
     - 780
     - 78.3 ps (459.1 to 537.4 ps)
     - 60.0 ps
     - not read

It missed 60 ps by about 18 ps within ``clk``. The earliest registers left
were lane 2 and lane 3 registers on one leaf whose RVT twin broke the slew
bound, and the aggregator's ``bank_may`` and ``bank_must`` on a leaf whose
parent was already slowed. The latest were the ingest's ``fill_stat``
behind an ECO clock split and ``s_axi_rdata[11]_reg`` behind a skew
buffer, neither with a faster twin. The stage's script was not committed,
the trials ran outside the project's make flow, and the sign-off clock
checks and ``make clock-skew`` were not run on either trial's block, so
these figures come from the stage's own report and one probe.
