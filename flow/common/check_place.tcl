# Fails on an unconstrained endpoint, a constraint that matches nothing, a
# macro that is not legally placed, or a supply pin or grid left unconnected.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(CHECK_STAGE).odb $::env(CHECK_SDC)

set block [ord::get_db_block]
set report [open $::env(CHECK_REPORT) w]
set failures {}

proc fail { text } {
  upvar 1 failures failures report report
  lappend failures $text
  puts $report "FAIL $text"
}

# constraints as written, with every query that finds nothing counted
set ::unmatched {}
foreach query {get_ports get_pins get_cells get_nets get_clocks} {
  rename $query ::check_$query
  proc $query { args } "
    set found \[::check_$query {*}\$args\]
    if { \[llength \$found\] == 0 && \[lsearch -exact \$args -quiet\] < 0 } {
      lappend ::unmatched \[list $query {*}\$args\]
    }
    return \$found
  "
}
read_sdc $::env(CHECK_SDC_SOURCE)
foreach query {get_ports get_pins get_cells get_nets get_clocks} {
  rename $query {}
  rename ::check_$query $query
}
foreach query $::unmatched {
  fail "constraint matches nothing: $query"
}

# endpoints without a timing check
check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops \
  > $::env(CHECK_REPORT).setup
set setup_file [open $::env(CHECK_REPORT).setup]
set setup [read $setup_file]
close $setup_file
puts $report $setup
if { [regexp {(\d+) unconstrained endpoint} $setup -> count] && $count > 0 } {
  fail "$count unconstrained endpoints"
}
if { [regexp {(\d+) unclocked register} $setup -> count] && $count > 0 } {
  fail "$count unclocked register or latch pins"
}

# macros: placed, fixed, inside the core, on the grid, apart from each other
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if { ![$inst isFixed] } {
    fail "macro $name is not fixed"
  }
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
       || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    fail "macro $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if { $x % $grid != 0 || $y % $grid != 0 } {
    fail "macro $name is off the manufacturing grid"
  }
}
for { set i 0 } { $i < [llength $macros] } { incr i } {
  for { set j [expr { $i + 1 }] } { $j < [llength $macros] } { incr j } {
    set a [[lindex $macros $i] getBBox]
    set b [[lindex $macros $j] getBBox]
    if { [$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax] } {
      fail "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
    }
  }
}
puts $report "[llength $macros] macros checked"

# supply pins, then the grid of each supply net
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if { $type != "POWER" && $type != "GROUND" } {
      continue
    }
    set net [$iterm getNet]
    if { $net == "NULL" || [$net getSigType] != $type } {
      incr open_supplies
      if { $open_supplies <= 20 } {
        puts $report "open supply pin [$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
if { $open_supplies > 0 } {
  fail "$open_supplies supply pins unconnected"
}

# Each macro supply pin needs a via of its own net on one of its shapes. The
# grid check below sees only shapes, and the cells are not legal yet.
foreach inst $macros {
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    set net [$iterm getNet]
    if { ($type != "POWER" && $type != "GROUND") || $net == "NULL" } {
      continue
    }
    set reached 0
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if { $reached || ![$wire isVia] || [$wire xMax] < [$box xMin] || [$wire xMin] > [$box xMax]
             || [$wire yMax] < [$box yMin] || [$wire yMin] > [$box yMax] } {
          continue
        }
        foreach cut [$wire getViaBoxes] {
          foreach shape [$iterm getGeometries] {
            lassign $shape layer rect
            if { [$cut getTechLayer] == $layer && [$cut xMin] < [$rect xMax] && [$rect xMin] < [$cut xMax]
                 && [$cut yMin] < [$rect yMax] && [$rect yMin] < [$cut yMax] } {
              set reached 1
            }
          }
        }
      }
    }
    if { !$reached } {
      fail "macro [$inst getName] pin [[$iterm getMTerm] getName] does not reach the grid"
    }
  }
}

foreach net [$block getNets] {
  set type [$net getSigType]
  if { $type == "POWER" || $type == "GROUND" } {
    if { [catch { check_power_grid -net [$net getName] -floorplanning } message] } {
      fail "grid of [$net getName] is not connected: $message"
    }
  }
}

close $report
set report [open $::env(CHECK_REPORT)]
puts [read $report]
close $report
if { [llength $failures] > 0 } {
  puts "check failed: [llength $failures] problems"
  exit 1
}
puts "check passed"
