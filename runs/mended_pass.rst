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
