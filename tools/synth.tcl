# gatesyn script for both levels; the make include passes the level and its files in the environment
set level $::env(SYNTH_LEVEL)
set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
file mkdir $out
set_thread_count $::env(SYNTH_THREADS)

# libraries: LVT first, so that its units lead; the SRAM and block views last
foreach lib [concat $::env(SYNTH_LIBS) $::env(SYNTH_MACRO_LIBS)] {
  read_liberty $lib
}

# Registers map to DFFHQN, whose scan twin SDFH the layout swaps in. Flops and clock gates stay LVT.
# Cells of the xp family crowd the pins on M1 and M2.
set dont_use {
  *xp*_ASAP7_75t_* SDF* DFFHQx4_* DFFL* DHL* DLL* ICG*DC_*
  DFFHQN*_ASAP7_75t_R DFFHQN*_ASAP7_75t_SL ICG*_ASAP7_75t_R ICG*_ASAP7_75t_SL
}

# The flop with asynchronous clear has no scan twin. Only the top's clock muxes and reset
# synchronizers need it, and they stay out of the chains.
if {$level ne "suhail_tr"} {
  lappend dont_use DFFASRHQN*
}
set_dont_use $dont_use

# sources
read_rtl -top $top -unit_per_file {*}$::env(SYNTH_FILES)
foreach box $::env(SYNTH_BLACKBOXES) {
  read_rtl -blackbox $box
}

# Registers keep their names and their stored polarity and none is merged, so that the RTL check of
# sign-off pairs them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs $::env(SYNTH_RESETS)

# clock gates on register banks
set_clock_gating -cells $::env(SYNTH_CLOCK_GATE) -min_bits 4

# The constraints source the speed grades from constraints/, above their own folder, which the SDC
# reader opens only as DESIGN_HOME.
set ::env(DESIGN_HOME) [file normalize constraints]
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -effort $::env(SYNTH_EFFORT) -stages $out/stages

report_results > $out/synth_results.txt
report_estimate -path_count 4 > $out/synth_estimate.txt
report_cell_usage > $out/synth_cells.txt
report_checks -path_count 20 > $out/synth_paths.txt
write_register_record $out/synth_registers.tsv
write_netlist $out/1_synth.v
