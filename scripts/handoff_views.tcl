set handoff $::env(HANDOFF)
set platform $::env(PLATFORM_DIR)
set lines [open $::env(HANDOFF_CHECK)/views.txt w]
set sizes [open $::env(HANDOFF_CHECK)/lef_sizes.txt w]
set failed 0
set port_clocks {func_a clk_a func_b clk_b shift scan_clk}
set block_libs [concat {*}[lmap mode [dict keys $port_clocks] { lmap corner {ss tt ff} { string cat suhail_tr_${mode}_$corner.lib } }]]

proc say {status text} {
  puts $::lines [format "%-4s %s" $status $text]
  if {$status ne "ok"} {
    set ::failed 1
  }
}

proc finish {} {
  close $::lines
  close $::sizes
  exit $::failed
}

foreach name [concat suhail_tr.lef tr_lane.lef $block_libs tr_lane_ss.lib tr_lane_tt.lib tr_lane_ff.lib tr_lane.v suhail_tr.pins] {
  if {![file isfile $handoff/$name]} {
    say FAIL "$name is missing"
  }
}
if {$failed} finish

# abstracts, on the kit's technology
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
# pin shapes of each macro: design -> pin -> {layer x_centre y_bottom direction}
set macro_pins [dict create]
foreach design {tr_lane suhail_tr} {
  if {[catch {read_lef $handoff/$design.lef} message]} {
    say FAIL "$design.lef can't be read: $message"
    continue
  }
  set master ""
  foreach library [[ord::get_db] getLibs] {
    if {[file rootname [$library getName]] eq $design || [$library findMaster $design] ne "NULL"} {
      set master [$library findMaster $design]
    }
  }
  if {$master eq "" || $master eq "NULL"} {
    say FAIL "$design.lef holds no macro $design"
    continue
  }
  set micron [expr {double([[ord::get_db] getDbuPerMicron])}]
  set width [expr {[$master getWidth] / $micron}]
  set height [expr {[$master getHeight] / $micron}]
  puts $sizes "$design $width $height"

  set signals 0
  set supplies {}
  set layers {}
  set supply_layers {}
  foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    set supply [expr {[$mterm getSigType] in {POWER GROUND}}]
    if {$supply} {
      lappend supplies $name
    } else {
      incr signals
    }
    set shapes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [[$box getTechLayer] getName]
        lappend [expr {$supply ? "supply_layers" : "layers"}] $layer
        lappend shapes [list $layer [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}] \
          [expr {[$box yMin] / $micron}] [string tolower [$mterm getIoType]]]
      }
    }
    dict set macro_pins $design $name $shapes
  }
  set blocked [lsort -unique [lmap box [$master getObstructions] { [$box getTechLayer] getName }]]
  say ok [format "%s.lef: macro %s of class %s, %.3f x %.3f um, %d signal pins on %s, %s on %s, obstructions on %s" \
    $design $design [string tolower [$master getType]] $width $height $signals [join [lsort -unique $layers] /] \
    [join [lsort $supplies] /] [join [lsort -unique $supply_layers] /] [join $blocked /]]
}

# the pin order against the block's abstract: each pin on its layer, at its place on the south edge
if {[dict exists $macro_pins suhail_tr]} {
  set listed 0
  set wrong {}
  set unlisted [dict get $macro_pins suhail_tr]
  set stream [open $handoff/suhail_tr.pins]
  foreach line [split [read $stream] \n] {
    if {[string match #* $line] || [string trim $line] eq ""} continue
    lassign $line x layer port direction group
    incr listed
    if {![dict exists $macro_pins suhail_tr $port]} {
      lappend wrong "$port is not in suhail_tr.lef"
      continue
    }
    set shapes [dict get $macro_pins suhail_tr $port]
    set match [lsearch -inline -index 0 $shapes $layer]
    if {$match eq ""} {
      lappend wrong "$port is not on $layer"
    } elseif {abs([lindex $match 1] - $x) > 0.001 || [lindex $match 2] != 0 || [lindex $match 3] ne $direction} {
      lappend wrong "$port lies at x [format %.3f [lindex $match 1]], y [lindex $match 2], [lindex $match 3]"
    }
    dict unset unlisted $port
  }
  close $stream
  set unlisted [lmap port [dict keys $unlisted] { expr {$port in {VDD VSS} ? [continue] : $port} }]
  if {[llength $unlisted]} {
    lappend wrong "[llength $unlisted] pins of suhail_tr.lef are not listed, [lindex $unlisted 0] first"
  }
  if {[llength $wrong]} {
    say FAIL "suhail_tr.pins: [llength $wrong] of $listed pins differ from suhail_tr.lef, [lindex $wrong 0]"
  } else {
    say ok "suhail_tr.pins: $listed pins west to east, each on the layer, x and edge that suhail_tr.lef gives"
  }
}

# timing models: a library each, read as a timer reads it, a mode's model with most of its setup arcs
# against that mode's port clock
foreach file [concat $block_libs tr_lane_ss.lib tr_lane_tt.lib tr_lane_ff.lib] {
  if {[catch {read_liberty $handoff/$file} message]} {
    say FAIL "$file can't be read: $message"
    continue
  }
  set library [file rootname $file]
  set cells [get_lib_cells -quiet $library/*]
  if {[llength $cells] != 1} {
    say FAIL "$file holds [llength $cells] cells, expected one"
    continue
  }
  set cell [lindex $cells 0]
  set design [get_name $cell]
  set pins [lmap pin [get_lib_pins -quiet $library/$design/*] { get_name $pin }]
  set roles [dict create]
  set clocks {}
  set arcs 0
  foreach arc_set [$cell timing_arc_sets] {
    set role [string map {{Reg Clk to Q} {clock to output}} [$arc_set role]]
    if {$role ni {{clock to output} setup hold combinational}} {
      set role other
    }
    dict incr roles $role
    incr arcs [llength [$arc_set timing_arcs]]
    if {$role eq "setup"} {
      lappend clocks [[$arc_set from] bus_name]
    }
  }
  set described [lmap role {{clock to output} setup hold combinational other} {
    expr {[dict exists $roles $role] ? "[dict get $roles $role] $role" : [continue]}
  }]
  set text "$file: library $library, cell $design, [llength $pins] pins, [tcl::mathop::+ {*}[dict values $roles]] arc sets\
    ($arcs arcs) of which [join $described {, }], setup against [join [lsort -unique $clocks] /]"
  if {[regexp {^suhail_tr_(func_a|func_b|shift)_} $file -> mode]} {
    set counts [lsort -stride 2 -index 1 -integer -decreasing [concat {*}[lmap clock [lsort -unique $clocks] {
      list $clock [llength [lsearch -all -exact $clocks $clock]] }]]]
    set expected [dict get $port_clocks $mode]
    if {[lindex $counts 0] ne $expected} {
      say FAIL "$text; most setup arcs against [lindex $counts 0] ([lindex $counts 1]), expected $expected in $mode"
      continue
    }
    append text " ([lindex $counts 1] against $expected)"
  }
  if {![dict exists $macro_pins $design]} {
    say FAIL "$text; no abstract to hold its pins against"
    continue
  }
  set abstract [lmap pin [dict keys [dict get $macro_pins $design]] { expr {$pin in {VDD VSS} ? [continue] : $pin} }]
  set missing [lmap pin $abstract { expr {$pin in $pins ? [continue] : $pin} }]
  set extra [lmap pin $pins { expr {$pin in $abstract ? [continue] : $pin} }]
  if {[llength $missing] || [llength $extra]} {
    say FAIL "$text; [llength $missing] pins of $design.lef missing, [llength $extra] not in it"
  } else {
    say ok "$text; the pins of $design.lef"
  }
}

# the lane's netlist on its own
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*] 0]
  }
}
if {[catch {read_verilog $handoff/tr_lane.v; link_design tr_lane} message]} {
  say FAIL "tr_lane.v can't be read: $message"
} else {
  set instances [get_cells *]
  set registers [all_registers -cells]
  set sram [get_cells -quiet -filter "ref_name == fakeregfile_128x64" *]
  say ok "tr_lane.v: module tr_lane, [llength $instances] instances, [llength $registers] registers,\
    [llength $sram] SRAM, [llength [get_ports *]] ports"
}

finish
