# Static drop of the routed top at the typical corner, fed from the bumps that sign-off's IR check
# uses, with each lane drawing its own sign-off run's power. An estimate between layouts: sign-off
# reads the workload's power instead of a fixed activity.
source flow/common.tcl
source flow/suhail_tr/settings.tcl
set ::clock_tree_built 1
load_stage 10_finish {tt}
extract_parasitics -for_timing -ext_model_file $rc_rules

# M8 and M9 carry no resistance in the platform's estimates
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# the bumps, as the sign-off configuration lists them
set config [read [open signoff/suhail_tr.toml]]
file mkdir $build/ir
foreach net {VDD VSS} volts {0.7 0.0} {
  set first [string first "sources.$net = \[" $config]
  set points [string range $config $first [string first "\n\]" $config $first]]
  set sources [open $build/ir/$net.src w]
  foreach {-> x y} [regexp -all -inline {\["M9", ([0-9.]+), ([0-9.]+)\]} $points] {
    puts $sources "$x, $y, 2.0, $volts"
  }
  close $sources
}

# each lane at its own run's power at GRADE, or at the 24 mW of its first run before there is one
set lane_power_mw 24.0
set lane_report build/signoff/tr_lane-$::env(GRADE)/report.json
if {[file exists $lane_report]} {
  regexp {"power_mw": ([0-9.]+)} [read [open $lane_report]] -> lane_power_mw
}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq $lane_master} {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$lane_power_mw / 1000.0}]
  }
}
set_power_activity -global -activity 0.2

set report $build/reports/ir.txt
file delete $report
tee -quiet -append -file $report {report_power}
puts [format "ir: each lane at %.1f mW" $lane_power_mw]
foreach net {VDD VSS} {
  tee -quiet -append -file $report [list analyze_power_grid -net $net -vsrc $build/ir/$net.src \
    -voltage_file $build/ir/$net.csv]
}
