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
