=====================================
Clock trees and the repair after them
=====================================

The first trees were built on the placed database of the row floorplan
(``runs/field_row.rst``) with ``flow/5_cts.tcl``: SLVT buffers, wires
estimated on M5, clusters of 24 sinks within 40 um, SRAM clock pins taken
off the net before the tree and tapped from it afterwards.

Tree and balance
================

``clk`` reaches 16,902 registers and ``s_axi_aclk`` 249, so the AXI4-Lite
tree arrived 330 ps earlier. The balance loop puts buffers between its port
and its root until the two means are within one step::

  Clock arrival after tree clk: 16902 registers, min 473.9 mean 519.3 max 590.4 ps
  Clock arrival after tree s_axi_aclk: 249 registers, min 177.0 mean 187.2 max 192.7 ps
  Clock balance: 23 buffers ahead of the s_axi_aclk tree
  Clock arrival balanced clk: 16916 registers, min 463.6 mean 516.6 max 593.2 ps
  Clock arrival balanced s_axi_aclk: 249 registers, min 509.9 mean 520.4 max 525.7 ps

The spread within ``clk`` (130 ps at the slow corner) comes from the clock
gates: the builder puts each gate on the main tree and balances its subtree
against the free registers only coarsely. ``-balance_levels`` did not narrow
it (118 ps without, 130 ps with).

The tree builder stopped on its dummy loads (``CTS-0118``, no master for
``INVx5_ASAP7_75t_L``, though the LEF has one), so they are left out.

SRAM clock taps
===============

Each SRAM is fed from the tree net nearest 90 ps ahead of the registers'
mean. All fourteen found a net at 450 to 453 ps against a target of 462.7 ps,
and the SRAM clock pins then arrived 76 ps ahead of the registers that drive
their inputs. No SRAM input appeared among the hold misses after the tree.

Clock gate enables from a port
==============================

After the first tree, the worst setup paths ended on the enables of the two
clock gates of ``hint_out``, which took ``hint_ready``::

  hint_ready (in)  470.0 1036.7 v input external delay
  u_hint_out.u_head_gate.u_icg/ENA   1274.7   data arrival time
  u_hint_out.u_head_gate.u_icg/CLK   1258.0   (the gate's clock, 315 ps latency)
  -129.4   slack (VIOLATED)

The port's budget counts from the registers' mean arrival (567 ps), but a
gate's clock pin sits about 250 ps earlier in the tree. The RTL now opens the
head's gate whenever the head may load and holds it with a mux, and loads
the spare on every push behind a valid head (commit 4bb342b). The bench and
its cycle-exact trace pass. With the same tree the worst path after repair
moved to ``hint_data`` at -18.2 ps.

Hold and global routing
=======================

Hold repair after the tree stopped early in one call (``RSZ-0064``, 19
buffers, -41.0 ps left); a second call on the saved database cleared it, so
the stage now calls it up to three times. Global routing then took 40 to
60 ps from the hold slack: on the same database the worst hold was -41.0 ps
with placement parasitics and -62.4 ps with global-route parasitics. Hold
repair with incremental global-route parasitics ran for over 30 minutes
without finishing its first pass, so hold is now repaired at the tree with
a margin, and what remains goes to the routed ECO stage.

With a 50 ps margin the repair found 24,733 endpoints and added 7.0, 4.7 and
1.6% of cell area in its three rounds, and detailed placement then failed
(``DPL-0036``). With 30 ps it found 17,423 endpoints and added 4.2% in its
first round. The stage keeps 30 ps.

Reset bound
===========

``set_max_delay 943 -ignore_clock_latency -from rst_n`` failed by 112 ps
after the tree: the port's input delay now follows the registers' mean
arrival (552 ps), while the bound ignores the latency. The bound is now
1886 ps from the port, two ``clk`` periods, which is well inside the reset's
minimum length of four edges. The reset paths then pass with 476 to 674 ps.
