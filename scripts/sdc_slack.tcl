# Worst slack of a written SDC on the routed level

foreach lib $::env(SLACK_LIBS) {
  read_liberty $lib
}
foreach lef $::env(SLACK_LEFS) {
  read_lef $lef
}
read_def $::env(SLACK_DEF)
read_sdc $::env(SLACK_SDC)
source [file join [file dirname [info script]] read_parasitics.tcl]
read_parasitics $::env(SLACK_SPEF)

# Time recovery, removal and clock-gating checks too, as sign-off does
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# Write the worst slack of each check with the path that sets it
set_cmd_units -time ns
set out [open $::env(SLACK_OUT) w]
foreach {check side} {setup max hold min} {
  set slack [worst_slack -$side]
  set worst [lindex [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack] 0]
  set from [get_full_name [get_property $worst startpoint]]
  set to [get_full_name [get_property $worst endpoint]]
  puts "sdc_slack: $check $slack ns, $from to $to"
  puts $out "$check\t$slack\t$from\t$to"
}
close $out
