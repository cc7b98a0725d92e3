Register comparison with the RTL
================================

The first full pass failed sign-off's comparison of the final netlist with the
RTL, while the comparison with the synthesized netlist (equiv) and the bench on
the final netlist (gatesim) passed::

    outputs    fail  24 of 299 outputs differ from the RTL: hint_data[21], hint_data[23], ...
    registers  fail  317 of 17286 registers' next states differ from the RTL: u_hint_out.walk_valid, ...
    note  195 registers of the RTL have no partner: hint_data[79], hint_data[77], ...
    note  21 registers of the final netlist have no partner: _194647_, _194648_, _194649_, u_aggregator.grant[0], ...

Cause
-----

The names were not at fault: the failing flops carry their RTL names in both
netlists. We ran the check with `--only rtl` on the synthesized netlist alone
(a database made by reading it, without floorplan or scan), and it failed in
the same way, so the cause lay in synthesis and not in the layout stages.

Three steps of the stock Yosys script took registers away from the RTL:

- The state machine pass recoded the walker's `depth` to one-hot
  (`00 -> --1, 10 -> -1-, 01 -> 1--`). Its three new flops had no RTL
  partner (`_194647_` to `_194649_`), and the walker's `node`, `quadrant`,
  `sub` and `walking` and `u_hint_out.walk_valid` then differed.
- Plain `opt` merged flops that always hold equal values. Region bits of
  the hint record share one flop (`BUFx2 _194670_ (.A(hint_data[17]),
  .Y(hint_data[21]))`), which gave the 24 outputs. The shifted copies in
  `lane_step`, the low bits of `span_frac` and `queue_frac` and a few more
  were merged the same way.
- Flops that are constant after reset were dropped, and so were the
  registers that only they enable: `waiting[0]` is always 0, so lane 0's
  `cur_*` registers went, and every `leaf_*` register lost its partner.

`grant` and the lanes' `span_offset` appeared on both sides because their
next states read registers that had lost their partners.

Fix
---

Synthesis now runs the steps of `synth` without the state machine pass, with
`-keepdc` on every `opt` (flow/synth.tcl). Only this comparison's names
changed. A variant that removed the constant flops after the merge step still
left 68 RTL registers without a partner, so the constant flops stay.

Results
-------

All with `signoff run --only rtl`, on databases made from each netlist:

.. list-table::
   :header-rows: 1

   * - Netlist
     - Outputs
     - Registers
     - Unpartnered (RTL / netlist)
   * - stock script, synthesized netlist
     - 24 of 299 differ
     - 317 of 17,286 differ
     - 195 / 21
   * - without the state machine pass only
     - 24 of 299 differ
     - 301 of 17,290 differ
     - 195 / 17
   * - new script, synthesized netlist
     - 299 of 299 proved
     - 17,423 of 17,423 proved
     - 0 / 0
   * - new script, after the floorplan stage (scan flops, renamed port flops)
     - 299 of 299 proved
     - 17,423 of 17,423 proved
     - 0 / 0

The new script gives 110,456 cells against 109,451 (+0.9%), 17,423 flops
against 17,151 and 14,357.3 um2 of cell area against 14,217.9. Of the 272
extra flops, 55 have a constant data input (32 of them in `lane_step`).
These runs did not include timing, the bench, gatesim or the later stages:
the second full pass carries the new netlist through them.
