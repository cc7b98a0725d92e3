# hint_mapper B stepping, functional mode, read after func.sdc (ps)

# The lowered threshold. core_ctrl copies the staged thresholds and margin
# (new_lo, new_margin) when a command starts, in IDLE, and the active
# thresholds (thr_lo) take the subtraction max(0, lo - margin) only with
# accept, in DECIDE, which comes after CHECK_START and CHECK: at least three
# clk edges after the copy loads. The path is timed over two periods. An
# assertion in core_ctrl states it, and a proof by k-induction shows it for
# every input sequence (the B stepping's two-cycle proof among the tests).
set_multicycle_path -setup 2 -from [get_cells {u_core_ctrl.new_lo* u_core_ctrl.new_margin*}] -to [get_pins {thr_lo*/D}]
# Hold keeps its check at the launching edge, as on a single-cycle path.
set_multicycle_path -hold 1 -from [get_cells {u_core_ctrl.new_lo* u_core_ctrl.new_margin*}] -to [get_pins {thr_lo*/D}]
