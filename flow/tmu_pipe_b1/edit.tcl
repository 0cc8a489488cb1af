# B1's netlist edit on B0's routed partition, made only from spare cells.
# Each source register's functional loads move to a spare gate that gives
# source & ~control; its scan load stays on the register. A bit takes the
# nearest free MUX2 (A1 left on the tie, S on the control) or, where that is
# far, an AND2 (B on the control through the cluster's inverter). Nothing is added, removed or
# moved. Sourced by the routing and the apply sessions, which must make the
# same edit: it leaves the changed nets in ::eco_changed.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc eco_center { inst } {
  set box [$inst getBBox]
  list [$box xCenter] [$box yCenter]
}

proc eco_distance { a b } {
  expr { hypot([lindex $a 0] - [lindex $b 0], [lindex $a 1] - [lindex $b 1]) }
}

proc eco_net { inst pin } {
  set iterm [$inst findITerm $pin]
  if { $iterm eq "NULL" || [$iterm getNet] eq "NULL" } {
    utl::error ECO 31 "[$inst getName]/$pin has no net"
  }
  $iterm getNet
}

# source registers and the control register, by name
set sources {}
set control {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [regexp $::env(ECO_SOURCE) $name] } {
    lappend sources $inst
  } elseif { [regexp $::env(ECO_CONTROL) $name] } {
    lappend control $inst
  }
}
if { [llength $sources] != $::env(ECO_BITS) || [llength $control] != 1 } {
  utl::error ECO 32 "found [llength $sources] source and [llength $control] control registers"
}
set control_net [eco_net $control Q]
set sources [lsort -command { apply { {a b} { string compare [$a getName] [$b getName] } } } $sources]

# clusters with their free gates
set clusters {}
foreach inst [$block getInsts] {
  if { [regexp {^spare_(c\d+r\d+)_(\w+)$} [$inst getName] -> tag role] } {
    dict set clusters $tag $role $inst
  }
}
proc eco_free { tag role } {
  if { [dict exists $::eco_used $tag $role] || ![dict exists $::eco_clusters $tag $role] } {
    return 0
  }
  set inst [dict get $::eco_clusters $tag $role]
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" } {
      return 0
    }
  }
  return 1
}
set ::eco_clusters $clusters
set ::eco_used {}

# Moving a pin off its tie: the tie net loses a load and is routed again.
# Spare gates and their tie nets are dont-touch, which the edit lifts and
# then puts back.
proc eco_move { inst pin net } {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  $inst setDoNotTouch 0
  if { $old ne "NULL" } {
    lappend ::eco_changed $old
    set keep [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $keep
  }
  $iterm connect $net
  $inst setDoNotTouch 1
  lappend ::eco_changed $net
}

proc eco_drive { inst pin net } {
  $inst setDoNotTouch 0
  [$inst findITerm $pin] connect $net
  $inst setDoNotTouch 1
}

# An AND2 needs the cluster's inverter and one more control branch, so it
# counts as ECO_AND2_PENALTY further away than a MUX2.
set penalty [expr { $::env(ECO_AND2_PENALTY) * $dbu }]
set ::eco_changed [list $control_net]
set control_loads {}
set report {}
set inverted {}
foreach source $sources {
  set net [eco_net $source Q]
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && [lsearch -exact $::env(ECO_KEEP_PINS) [[$iterm getMTerm] getName]] < 0 } {
      lappend loads $iterm
    }
  }
  if { [llength $loads] == 0 } {
    utl::error ECO 33 "[$source getName] has no functional load"
  }

  # the gate goes near the middle of the register and its loads
  set points [list [eco_center $source]]
  foreach iterm $loads {
    lappend points [eco_center [$iterm getInst]]
  }
  set x 0
  set y 0
  foreach point $points {
    set x [expr { $x + [lindex $point 0] }]
    set y [expr { $y + [lindex $point 1] }]
  }
  set middle [list [expr { $x / [llength $points] }] [expr { $y / [llength $points] }]]

  set choice {}
  set best {}
  set reach {}
  dict for {tag roles} $::eco_clusters {
    foreach role {mux2 and2} {
      if { ![eco_free $tag $role] || ($role eq "and2" && ![dict exists $inverted $tag] && ![eco_free $tag inv]) } {
        continue
      }
      set distance [eco_distance $middle [eco_center [dict get $roles $role]]]
      set cost [expr { $distance + ($role eq "and2" ? $penalty : 0) }]
      if { $best eq {} || $cost < $best } {
        set best $cost
        set reach $distance
        set choice [list $tag $role]
      }
    }
  }
  if { $choice eq {} } {
    utl::error ECO 34 "no free spare gate for [$source getName]"
  }
  lassign $choice tag role
  set gate [dict get $::eco_clusters $tag $role]
  dict set ::eco_used $tag $role 1

  set gated [odb::dbNet_create $block "eco_alpha_[llength $report]"]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $gated
  }
  lappend ::eco_changed $net $gated
  if { $role eq "mux2" } {
    eco_move $gate A0 $net
    lappend control_loads [list $gate S]
    eco_drive $gate X $gated
  } else {
    if { ![dict exists $inverted $tag] } {
      set inverter [dict get $::eco_clusters $tag inv]
      dict set ::eco_used $tag inv 1
      set control_low [odb::dbNet_create $block "eco_error_n_$tag"]
      lappend control_loads [list $inverter A]
      eco_drive $inverter Y $control_low
      lappend ::eco_changed $control_low
      dict set inverted $tag $control_low
      lappend report [list [$inverter getName] [[$inverter getMaster] getName] [eco_center $inverter] \
        [eco_distance [eco_center $control] [eco_center $inverter]] [$control getName]]
    }
    eco_move $gate A $net
    eco_move $gate B [dict get $inverted $tag]
    eco_drive $gate X $gated
  }
  lappend report [list [$gate getName] [[$gate getMaster] getName] [eco_center $gate] $reach [$source getName]]
}

# The control's new loads hang on it directly while its fanout stays within
# ECO_MAX_FANOUT, and else behind spare buffers of ECO_MAX_FANOUT loads each,
# taken from the clusters nearest those loads.
set fanout 0
foreach iterm [$control_net getITerms] {
  if { [$iterm isInputSignal] } {
    incr fanout
  }
}
if { $fanout + [llength $control_loads] <= $::env(ECO_MAX_FANOUT) } {
  foreach load $control_loads {
    eco_move {*}$load $control_net
  }
} else {
  set control_loads [lsort -command { apply { {a b} {
    expr { [lindex [eco_center [lindex $a 0]] 0] - [lindex [eco_center [lindex $b 0]] 0] } } } } $control_loads]
  set group_count [expr { ([llength $control_loads] + $::env(ECO_MAX_FANOUT) - 1) / $::env(ECO_MAX_FANOUT) }]
  set size [expr { ([llength $control_loads] + $group_count - 1) / $group_count }]
  for { set first 0 } { $first < [llength $control_loads] } { incr first $size } {
    set group [lrange $control_loads $first [expr { $first + $size - 1 }]]
    set x 0
    set y 0
    foreach load $group {
      lassign [eco_center [lindex $load 0]] load_x load_y
      set x [expr { $x + $load_x }]
      set y [expr { $y + $load_y }]
    }
    set middle [list [expr { $x / [llength $group] }] [expr { $y / [llength $group] }]]
    set buffer {}
    set best {}
    dict for {tag roles} $::eco_clusters {
      if { [eco_free $tag buf] } {
        set distance [eco_distance $middle [eco_center [dict get $roles buf]]]
        if { $best eq {} || $distance < $best } {
          set best $distance
          set buffer [list $tag [dict get $roles buf]]
        }
      }
    }
    if { $buffer eq {} } {
      utl::error ECO 36 "no free spare buffer for the control's loads"
    }
    lassign $buffer tag inst
    dict set ::eco_used $tag buf 1
    set branch [odb::dbNet_create $block "eco_error_$tag"]
    eco_move $inst A $control_net
    eco_drive $inst X $branch
    lappend ::eco_changed $branch
    foreach load $group {
      eco_move {*}$load $branch
    }
    lappend report [list [$inst getName] [[$inst getMaster] getName] [eco_center $inst] \
      [eco_distance [eco_center $control] [eco_center $inst]] [$control getName]]
  }
}

# changed nets, once each
set names {}
foreach net $::eco_changed {
  dict set names [$net getName] $net
}
set ::eco_changed [dict values $names]

set ::eco_report {}
foreach entry $report {
  lassign $entry name master center distance source
  lappend ::eco_report [format "%-28s %-16s %9.2f %9.2f %8.1f  %s" $name $master \
    [expr { [lindex $center 0] / double($dbu) }] [expr { [lindex $center 1] / double($dbu) }] \
    [expr { $distance / double($dbu) }] $source]
}
utl::info ECO 35 "edit: [llength $sources] bits on [llength $report] spare cells, [llength $::eco_changed] nets changed"
