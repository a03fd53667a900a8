set flow_dir [file dirname [info script]]
source $flow_dir/platform.tcl
source $flow_dir/scenes.tcl

# The swapped database timed afresh on the extraction that chose the swaps. The wires are the same,
# and the new cells' pin loads come from their Liberty.
read_db $::env(RECOVER_OUT)
read_spef $::env(RECOVER_SPEF)
set ::clock_tree_built 1
read_constraints

set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
sta::redirect_string_begin
report_power -scene slow -digits 6
set report [sta::redirect_string_end]
regexp {\nTotal\s+\S+\s+\S+\s+(\S+)} $report -> leakage
puts [format "RECOVER after: setup WNS %.1f ps, hold WNS %.1f ps, leakage %.4f mW (default activity)" \
  $setup $hold [expr {$leakage * 1e3}]]

# A miss that the database held before the swaps is left to sign-off, so the check fails only where
# the swaps made setup or hold worse than the margin or the figure before.
set channel [open $::env(RECOVER_LIST).before]
lassign [string trim [read $channel]] setup_before hold_before
close $channel
if {$setup < min($::env(RECOVER_MARGIN), $setup_before) || $hold < min(0.0, $hold_before)} {
  report_checks -path_delay max -fields {slew cap} -digits 1
  error "threshold recovery left setup WNS at $setup ps and hold WNS at $hold ps (setup $setup_before ps and hold $hold_before ps before)"
}
