Sign-off of the second pass's routed block
==========================================

The second pass (commit 66f2ed8, a clean checkout beside the project's
checkout) routed with no violation, but its routed ECO stopped in the
incremental route with DRT-1231 (see the routed ECO record). To learn what
the routed block gives at every check, the flow was finished with the ECO
off and sign-off was run on it::

    make gds picture ECO_REPAIR=0
    signoff run -j 14 signoff/hint_mapper.toml

It ran without ``--record``, because this is not the run of record. It took
about 40 minutes on 14 cores, and its routing check alone 2,096 s. The verdict::

    SIGNOFF FAIL hint_mapper (not signed off): 19 passed; failed: rtl,
    structure, power, parasitics, goals; open: ir, slack, clocks, electrical,
    record; not applicable: frozen, antenna, rebuilt, levels, faults

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Cause or next step
   * - rtl, power, parasitics
     - every item passed; failed only on their pending rows
     - rows removed. The flop renaming at the floorplan and the synthesis
       that keeps every register closed these classes
   * - structure
     - fail: two allowances match nothing (``s_axi_bresp[0]``,
       ``s_axi_rresp[0]`` as constant outputs)
     - with every register kept, those bits come from flops, so the
       allowance was removed
   * - goals
     - fail: die 62,672 um2 against 62,500
     - the floorplan sized the die from the netlist, one row pair taller
       than at RTL freeze. It now takes the outline of the first pass
       (499.824 x 124.74 um)
   * - slack
     - setup -42.7 ps at SS on 74 endpoints, hold -18.2 ps at FF on 78 and
       -9.5 ps at TT on 4
     - the routed ECO, whose repair reached +0.2 ps and +5.1 ps before its
       route stopped
   * - electrical
     - 12 pins over 320 ps at SS (worst 383.5 ps), 2 at TT, 1 at FF
     - the routed ECO (3 left before its route)
   * - clocks
     - clock-pin slew 102.5 ps at TT on 32 pins
       (``u_field_store.bus1_data[119]/CLK``); port skew 49.7 ps against
       47.15 ps on one of 376 port registers
     - not yet diagnosed
   * - ir
     - VDD 2.44% (17.1 mV) at node SRAM ``u_aggregator.g_sram[0]`` on the
       north edge; VSS within 2%
     - the grid near the node SRAMs, not yet diagnosed
   * - record
     - no row
     - the run of record writes it
   * - DRC, LVS, routing, grid, macros, placement, corners, crossings,
       gatesim, equiv, bench, coverage, mutants, sdc, constrained,
       exceptions, size, design, lock
     - pass
     -

The tool's lines for the open items::

    fail setup/func/SS: -0.042737 ns (at least 0), s_axi_araddr[7] to
      s_axi_rdata[16]_reg/D; 74 of 36675 endpoints miss, by 0.779 ns in all
    fail hold/func/FF: -0.018154 ns (at least 0), u_ingest.act_stat[7]/QN to
      u_ingest.fill_stat[1959]/D; 78 of 36673 endpoints miss, by 0.3368 ns in all
    fail drop/VDD: 2.4364 % (at most 2), 17.1 mV at
      u_aggregator.g_sram[0].u_sram.u_ram (397, 114.456)
    fail port_skew/func/SS/clk: 0.049658 ns (at most 0.04715),
      u_ingest.fill_stat[468]/CLK at 0.5551, mean 0.5055

Project checks on the same database
-----------------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make scan-shift``
     - pass: 16 chains, 17,419 flops, 17,675 shift cycles
   * - ``make four-state``, ``four-state-bad``
     - pass; the script fails on the netlist with ``hint_valid`` cut
   * - ``make vt-share``
     - pass: SLVT 11.8% of 142,793 cells
   * - ``make check-floorplan`` on the final database
     - 20 of 20
   * - ``make clock-skew``
     - fail: skew within ``clk`` 114.0 ps at SS (463.0 to 577.0 ps) and
       89.9 ps at FF against 60 ps; exchange offset +22.0 ps at SS and
       +13.6 ps at FF, within 30 ps

Power on the workload was 129.9 mW. The hand-off views were not written for
this pass.
