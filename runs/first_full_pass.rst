=====================================
First full pass: checkout to sign-off
=====================================

``make signoff`` ran in a clean checkout of commit 4bb342b with an empty
build folder and no ``HOME``. The stages after placement were changed while
it ran, and the run went on from the first stage whose inputs had changed
(the stamps hash every script and setting). The stages that made the
results, and the commit of their scripts:

============== ========= ======================================================
stage          time (s)  commit of its scripts and settings, and what it gave
============== ========= ======================================================
1_synth        127       4bb342b: 109,450 cells
2_floorplan    11        4bb342b: die 498.1 x 124.7 um, field SRAMs in one row
3_pdn          9         4bb342b
4_1_gpl        628       4bb342b: WNS -297.1 ps, TNS -12.9 ns (ideal clocks)
4_place        294       4bb342b: WNS +8.8 ps, TNS 0; congestion trial overflow 10
5_cts          1715      4e4f304: hold margin 30 ps; WNS -58.9 ps, hold +3.7 ps
6_1_grt        1833      8baa946: overflow 0; WNS -47.0 ps, TNS -0.97 ns, hold -39.7 ps
6_2_route      5244      8baa946: 12 threads; 30,962 markers after the first pass, 0 after the fourth
6_3_eco        153       dd588e6: report only (ECO_REPAIR = 0); WNS -85.7 ps, TNS -1.75 ns, hold -57.2 ps
6_final        288       e10f866: fill, extraction; same slack; design area 37,031 um2 (60%)
6_gds          32        e10f866: GDS from the DEF and the kit's cell layouts
============== ========= ======================================================

Slack here is the flow's own, at the slow corner for setup and the fast one
for hold, with 5% derates and the SDC's uncertainty, from placement, global
route or extracted parasitics as the stage has them.

Sign-off
========

``signoff run -j 14 signoff/hint_mapper.toml`` (version 1.6d) read the
final database, the GDS and the synthesized netlist. Its own lines::

  PASS  size         2 of 2 items passed
  PASS  bench        16 of 16 items passed
  PASS  structure    7 of 7 items passed
  PASS  design       14 of 14 items passed
  PASS  coverage     7 of 7 items passed
  PASS  placement    4 of 4 items passed
  PASS  crossings    4 of 4 items passed
  PASS  equiv        6 of 6 items passed
  PASS  mutants      2 of 2 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  lvs          7 of 7 items passed
  FAIL  rtl          4 of 6 items passed
  PASS  grid         7 of 7 items passed
  PASS  drc          3 of 3 items passed
  ERROR power        0 of 1 items passed
  ERROR ir           0 of 1 items passed
  PASS  macros       11 of 11 items passed
  FAIL  electrical   7 of 13 items passed
  FAIL  parasitics   0 of 3 items passed
  FAIL  slack        35 of 45 items passed
  PASS  corners      11 of 11 items passed
  PASS  exceptions   3 of 3 items passed
  PASS  constrained  19 of 19 items passed
  FAIL  clocks       11 of 16 items passed
  PASS  sdc          21 of 21 items passed
  PASS  routing      5 of 5 items passed, 3104 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        1 of 1 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  ERROR record       0 of 1 items passed, 0 s
  SIGNOFF FAIL hint_mapper (not signed off): 20 passed; failed: rtl, power, ir, parasitics,
    slack, clocks, electrical, record; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The run took 53 minutes on 14 cores, most of it in the routing check (3,104
s). Its figures: ``die_area_um2=62348``, ``cell_area_um2=19213``,
``wire_length_um=1.2379e+06``, ``setup_slack_ns=-0.085743``,
``hold_slack_ns=-0.081687`` (the shift-mode removal), ``ctu_cycles_over_rate=-8.9``.

``lock`` was not applicable in this run, because the clean checkout stood
outside the folder next to which the locked limits are kept; ``make test``
in the working checkout compares them and passes.

Timing::

  fail setup/func/SS: -0.085743 ns, u_field_store.u_column1.gen_bank[0].u_sram.u_ram/rd_out[8]
       to u_field_store.stat_window1[264]/D; 154 of 36186 endpoints miss, by 2.155 ns in all
  fail hold/func/FF: -0.057154 ns, u_field_store.stage_mode_next[4]/QN to
       u_field_store.entry_data[247]/SI; 1088 of 36184 endpoints miss, by 16.63 ns in all
  fail removal/shift/SS: -0.081687 ns, s_axi_aresetn to u_axi_reset.stage1/RESETN
  fail port_skew/func/SS/clk: 0.077996 ns (at most 0.04715), u_ingest.fill_stat[424]/CLK
  fail slew/func/TT: 191.56 ps (at most 60), u_field_store.bus1_data[38]/CLK; 99 of 17151 pins over
  fail slew/func/SS: 163 pins over; worst place16144/A 0.4174 ns (at most 0.32)

The setup misses are SRAM read paths of column 1 into the window merge: the
SRAM output drives a long wire to the merge logic in the band, and the
fakeram model's output delay (218 ps, 10% derate) leaves about 600 ps. The
hold misses are mostly scan-in pins, where neighbouring flops of one chain
sit on different clock-gate subtrees; extraction took 40 to 60 ps more from
them than the tree stage's placement parasitics, past the 30 ps margin. The
routed repair stage that would buffer them was off in this pass. The removal
miss is the AXI4-Lite reset in shift mode, which the flow never times.

Parasitics, power and IR drop::

  fail SS: 226 of 152872 loaded nets have no or partial parasitics (unrouted or open?):
       hint_data[1], hint_data[5], hint_data[2], ...
  error run: the parasitics do not fit the layout (pin hint_data[211]:8 not found)

Synthesis names each flop after the wire it drives (``rename -wire
-move-to-cell``), so the flops that drive the ``hint_data`` and
``s_axi_rdata`` ports carry the port names, and the SPEF's internal nodes of
those nets (``hint_data[211]:8``) read as pins of the flops. The nets lose
their parasitics, and the power check stops. The fix belongs in synthesis
(flop names with a suffix) and needs a new pass.

RTL comparison::

  fail outputs: 24 of 299 outputs differ from the RTL: hint_data[21], hint_data[23], ...
  fail registers: 317 of 17286 registers' next states differ from the RTL: u_hint_out.walk_valid,
       u_walker.depth[0], u_walker.node[0], ...
  note: 195 registers of the RTL have no partner: hint_data[79], hint_data[77], ...

The same final netlist passes the bench from three random starts and from
all ones (``gatesim``), and is proved equal to the synthesized netlist
(``equiv``). The unmatched registers are the hint record's head flops and
walker state, so the register matching by name may be at fault, but that is
not shown, and the item stays open.

Project checks
==============

======================== ======================================================== ========
check                    result on the final database or netlist                  verdict
======================== ======================================================== ========
``make vt-share``        SLVT 11.5% of 151,506 cells, LVT 15.4%, RVT 73.1%         pass
``make clock-skew``      skew within ``clk`` 151.4 ps at SS, 109.2 ps at FF        fail
                         (limit 60); offset at exchanging registers -36.1 and
                         -59.0 ps (limit 30)
``make check-floorplan`` 18 of 20: walker centre 2.9 um north of its area, and     fail
                         the area's density counts fill cells (99.4%)
``make four-state``      first attempt stopped: no model for taps and fillers,     pass
                         and Icarus cannot compile the RTL's field store; after
                         the script's fix, every control output known on the
                         final netlist
``make scan-shift``      16 chains, 17,147 flops, 17,403 shift cycles             pass
                         every chain intact and of its stitched length
======================== ======================================================== ========

The four-state script gave taps and fillers empty models and moved the scan
flops' late wire declarations ahead of their use, which Icarus 13 needs;
``make four-state`` now runs on the final netlist only. Its bad case is a
copy of the RTL and no longer compiles under Icarus, so the script was not
seen to fail on a bad input in this pass, only in the earlier one on the RTL.

``make views`` then wrote the hand-off views from the final database in
1,014 s (GDS, LEF, Liberty for ss, tt and ff from a session each, netlists
with and without supplies, SPEF, SDC), and its checks passed: pins on the
short edges, supplies on M7, one Liberty cell a corner with 146 setup and
273 clock-to-output arcs, ff clock-to-output at 0.67 of ss, the GDS inside
the LEF outline.

What went unchecked: the routed repair (``ECO_REPAIR = 0``) and IR drop and
power (no parasitics read).

After the run, the floorplan stage renames the 226 flops that carry port
names (suffix ``_reg``), which is the fix for the parasitics miss. It has
been tried through global placement only, so the next pass shows whether the
parasitics, power and IR checks then read.
