source [file join [file dirname [info script]] backend.tcl]
load_clocked_stage
estimate_parasitics -placement

slack_line before

# setup, then hold at the slow and fast corners together
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns $::env(TNS_END_PERCENT) -skip_last_gasp
slack_line setup
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -allow_setup_violations \
  -max_buffer_percent $::env(HOLD_MAX_BUFFER_PERCENT)
slack_line hold

# Hold buffers cost setup where gated branches run late, so setup is repaired once more without removing buffers.
# That pass also resizes delay cells on paths that miss both checks, so hold is repaired last.
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns $::env(TNS_END_PERCENT) -skip_last_gasp \
  -skip_buffer_removal
slack_line recovery
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -allow_setup_violations \
  -max_buffer_percent $::env(HOLD_MAX_BUFFER_PERCENT)
slack_line hold_last

detailed_placement
require_legal "after repair"
estimate_parasitics -placement
slack_line legal

# each macro's worst read path, with both clock arrivals
set report [open $::env(REPORTS)/macro_read_paths.txt w]
close $report
foreach macro [insts_of_master RM_IHPSG13_*] {
  report_checks -from [get_pins [$macro getName]/A_CLK] -path_delay max -format full_clock_expanded -digits 3 \
    >> $::env(REPORTS)/macro_read_paths.txt
}

save_stage
