Layout pass of the mended sources
=================================

The mended sources (the four RTL mends and the two flow mends of the B
stepping in the README's Status section) are laid out by one ``make
signoff`` in a clean checkout beside the project's checkout, with a build
folder of its own, on the committed flow and settings (``flow/config.mk``,
eight routing threads).

The pass began in a checkout of commit 913e621, whose RTL, constraints and
flow scripts are those of the later commits; it was stopped by the end of a
session during the first ECO round's route, and went on in a clean
checkout of commit 58a2fff. That checkout's synthesis gave a netlist
identical to the first one's (the same MD5 of ``1_synth.v``), so every
later stage's inputs were unchanged and ``make`` restarted at the first ECO
round, whose repair it ran again from the routed database.

Stages
------

Figures from each stage's report in the build folder (``reports/``; setup
and hold in ps at SS and FF with the stage's parasitics, area of the
standard cells and SRAMs), times on eight threads:

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Setup WNS / TNS
     - Hold WNS
     - Other
   * - synthesis
     - 141 s
     -
     -
     - 112,319 cells
   * - global placement
     - 655 s
     - -165.8
     -
     -
   * - detailed placement with repair
     - 504 s
     - +10.0 / 0
     -
     - 34,399 um2 (56%); 1 slew pin (place22253/A, 450.7 ps); congestion
       trial: 150 overflow (M2 30, M4 58, M6 61)
   * - clock tree, scan order and repair, shift-mode hold
     - 655 + 559 + 93 s
     - -15.9 / -49.8
     - +23.4 (shift mode +30.0)
     - 36,394 um2 (59%); 1 slew pin (u_axi_regs.write_data[13]/SI, 487.2 ps)
   * - global route with repair
     - 1,911 s
     - +10.0 / 0
     - -32.3
     - 1,492,994 um of wire; 1 slew pin (place18021/A, 754.9 ps)
   * - detailed route
     - 6,828 s
     - -69.6 / -2,352.9 (route parasitics)
     - -39.7 (552 endpoints)
     - no router marker, no antenna violation; 1,419,358 vias; peak
       memory 40.6 GB; 34 slew misses

The detailed route's figures are those that the first ECO round reads from
the route stage's parasitics before it repairs.

First ECO round
---------------

On the routed database the ECO (``flow/6_3_eco.tcl``) added 1,738 cells (10
clock split buffers, 81 useful-skew buffers, the rest hold buffers) and
resized 204, and 3,880 nets were to be routed again. Its own report::

    Repaired again on global-route parasitics
      ss   setup WNS    68.5 TNS       0.0  hold WNS    14.5 TNS       0.0
      ff   setup WNS   235.1 TNS       0.0  hold WNS     5.0 TNS       0.0
      failing endpoints: setup 0, hold 0
      slew misses 0, capacitance misses 0

With ``ECO_ROUTE_ATTEMPTS = 0`` the block is then routed again on its kept
guides (``flow/6_3_eco_full.tcl``).

That route took 6,255 s on eight threads and left no router marker. Fill
and extraction of the first round's block (``6_4_eco_final``, 228 s), the
flow's own report::

    worst slack max -25.1   (u_field_store.stat_window0[16]/D)
    worst slack min  -1.6   (u_ingest.fill_stat[1688]/D, FF)
    tns max         -75.5
    max slew: place22232/A 349.8 ps
    Design area 36733 um^2 59% utilization

Setup misses on five clk registers (``stat_window0[16]`` -25.1 ps,
``stat_window0[3]`` -9.2, ``column1_select[101]`` -7.7, the walker's
``quadrant[0]`` and ``[1]`` -4.5 and -4.3) and three AXI4-Lite read data
registers (``s_axi_rdata[30]``, ``[13]``, ``[16]``: -8.3 to -3.8 ps); hold
misses on three ingest registers (-1.6 ps at most). The third pass's first
round read -57.9 ps at the same point. The second round (``6_5_eco2``)
repairs against this extraction.

Second ECO round
----------------

The second round's repair on that extraction (``6_5_eco2``, 346 s), its own
report::

    Routed, with the route stage's parasitics
      ss   setup WNS   -25.1 TNS     -75.5  hold WNS    11.4 TNS       0.0
      ff   setup WNS   174.7 TNS       0.0  hold WNS    -1.6 TNS      -3.0
      failing endpoints: setup 11, hold 3
      slew misses 6, capacitance misses 0
    Repaired again on global-route parasitics
      ss   setup WNS    67.6 TNS       0.0  hold WNS    15.0 TNS       0.0
      ff   setup WNS   234.7 TNS       0.0  hold WNS     5.0 TNS       0.0
      failing endpoints: setup 0, hold 0
      slew misses 0, capacitance misses 0
    Slew repair on the extraction: 2 drivers sized up, 1 buffers
    Cells: 167 added (0 clock split buffers, 18 skew buffers), 57 resized

A session's end stopped its first route on the kept guides; ``make`` in the
same checkout ran the repair again from the first round's block (424 s, the
same 167 cells added and 57 resized) and routed it on the kept guides in
6,701 s on eight threads, no router marker, peak 40.5 GB. Fill and
extraction (``6_6_eco2_final``, 195 s), the flow's own report::

    worst slack max -6.3   (s_axi_rdata[13]_reg/D)
    worst slack min  4.2   (u_ingest.drain_stat[1049]/D, FF)
    tns max          -6.3
    max slew: place17131/A 325.7 ps

End of the ECO rounds
---------------------

The misses left after the second round, one setup endpoint at -6.3 ps and
one slew pin 5.7 ps over the limit, lie within the threshold swap's
margins (setup endpoints within 12 ps, drivers of nets within 25 ps of the
slew limit), and hold passes. ``ECO_ROUNDS`` went from 4 to 2 in
``flow/config.mk`` (commit 41ad07f), which saves two rounds of about two
hours each; the checkout then moved to that commit, and ``make`` kept every
stage before the last round's fill and extraction (``6_10_last_final``,
224 s), whose stamp names ``ECO_ROUNDS``.

Threshold swap
--------------

``flow/6_11_vt_swap.tcl`` on that extraction (189 s), its own report::

    Input (6_10_last_final), its extraction
      ss   setup WNS    -6.3 TNS      -6.3  hold WNS    29.4 TNS       0.0
      ff   setup WNS   174.9 TNS       0.0  hold WNS     4.2 TNS       0.0
    Setup swaps (margin 12.0 ps, hold guard 10.0 ps)
      pass 0: 25 endpoints below the margin, 107 cells swapped
    Slew swaps (margin 25.0 ps)
      30 drivers swapped
    Hold check
      0 swaps undone
    Cells swapped: 137
    Result
      ss   setup WNS     5.7 TNS       0.0  hold WNS    29.4 TNS       0.0
      ff   setup WNS   174.9 TNS       0.0  hold WNS     4.2 TNS       0.0
      failing endpoints: setup 0, hold 0; slew misses 0, capacitance misses 0

Fill and extraction of the swapped block (``6_12_vt_final``, 259 s): setup
+5.7 ps, hold +4.2 ps, worst slew ``place17131/A`` 316.9 ps at SS, no miss.
The slew round exists for a miss that the swap leaves (on the release 1.0
layout, ``place18663/A`` at 351.9 ps); it works to 300 ps because its own
route on the kept guides moves neighbouring nets. Here no pin misses, and
without that route the swapped block's wires stand, so ``SLEW_ROUND`` went
from 1 to 0 (commit e756397) and the final stage fills and extracts the
swapped block. The cost is margin: ``place17131/A`` keeps 3.1 ps to the
limit in the flow's reading. A slew round would also have taken about two
hours more than the session had left.

