# A commit that goes from IDLE straight to DECIDE: accept then comes in the
# cycle after new_lo and new_margin load
/end else if (commit_rise) begin/{
  n
  s/next_state = CHECK_START;/next_state = DECIDE;/
}
