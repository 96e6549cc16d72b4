# The macro columns block Metal2 to Metal4, so a wire between a channel and anything outside it can only leave
# through the channel's end at the spine. The resizer's repeaters follow straight lines over the macros instead,
# which sends the router round the columns through the pad ring. Every net that leaves a channel half is therefore
# split here: one buffer at the half's spine end drives the pins inside the half, and one there takes a driver
# inside the half out to the rest of the net.

set channel_buffer_cell sg13g2_buf_4
set channel_end_inset 12

# channel halves from the banks: MX banks face the channel above them, R0 banks the channel below
proc channel_halves {} {
  set west_edge [[core_box] xMax]
  set east_edge [[core_box] xMin]
  set spans {}
  foreach inst [insts_of_master RM_IHPSG13_1P_512x64_c2_bm_bist] {
    set box [$inst getBBox]
    set west_edge [expr {min($west_edge, [$box xMax])}]
    set east_edge [expr {max($east_edge, [$box xMin])}]
    if {[$inst getOrient] eq "MX"} {
      dict lappend spans [$box yMax] $inst
    } else {
      dict lappend spans [$box yMin] $inst
    }
  }
  # a channel is bounded by one MX row below and one R0 row above
  set edges [lsort -integer [dict keys $spans]]
  set halves {}
  foreach {bottom top} $edges {
    foreach side {west east} {
      if {$side eq "west"} {
        set box [list [[core_box] xMin] $bottom $west_edge $top]
        set end_x [expr {$west_edge - [um $::channel_end_inset]}]
      } else {
        set box [list $east_edge $bottom [[core_box] xMax] $top]
        set end_x [expr {$east_edge + [um $::channel_end_inset]}]
      }
      set banks {}
      foreach inst [concat [dict get $spans $bottom] [dict get $spans $top]] {
        set centre [expr {([[$inst getBBox] xMin] + [[$inst getBBox] xMax]) / 2}]
        if {$centre >= [lindex $box 0] && $centre <= [lindex $box 2]} {
          lappend banks $inst
        }
      }
      dict set halves "$side$bottom" [list $box $end_x [expr {($bottom + $top) / 2}] $banks]
    }
  }
  return $halves
}

# a pin lies deep in a half, in the spine (with the mouths of the channels), or over a column elsewhere
proc region_of { iterm halves } {
  global spine_x1 spine_x2
  set inst [$iterm getInst]
  dict for {name half} $halves {
    lassign $half box end_x end_y banks
    if {$inst in $banks} {
      return $name
    }
  }
  lassign [$inst getLocation] x y
  if {$x >= $spine_x1 && $x < $spine_x2} {
    return spine
  }
  dict for {name half} $halves {
    lassign $half box end_x end_y banks
    lassign $box x1 y1 x2 y2
    if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} {
      return $name
    }
  }
  return over
}

proc pin_name { iterm } {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

set halves [channel_halves]
if {[dict size $halves] != 4} {
  stage_fail "expected four channel halves, found [dict size $halves]"
}

# cells this close to the spine reach it directly
set mouth_depth 150
set spine_x1 [[core_box] xMax]
set spine_x2 [[core_box] xMin]
dict for {name half} $halves {
  lassign $half box end_x
  if {[string match west* $name]} {
    set spine_x1 [expr {min($spine_x1, [lindex $box 2] - [um $mouth_depth])}]
  } else {
    set spine_x2 [expr {max($spine_x2, [lindex $box 0] + [um $mouth_depth])}]
  }
}

# nets to split, collected before any buffer changes them
set clock_pins {CLK A_CLK A_BIST_CLK GATE}
set plans {}
foreach net [[top_block] getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} {
    continue
  }
  set driver ""
  set sinks {}
  set skip 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isOutputSignal]} {
      set driver $iterm
      if {[string match sg13g2_tie* [$master getName]] || [$master getType] eq "PAD"
          || [string match PAD* [$master getType]]} {
        set skip 1
      }
    } elseif {[$iterm isInputSignal]} {
      if {[[$iterm getMTerm] getName] in $clock_pins} {
        set skip 1
      }
      lappend sinks $iterm
    }
  }
  if {$skip || $driver eq "" || [llength $sinks] == 0} {
    continue
  }
  # only nets whose straight wires would cross a macro column
  set driver_half [region_of $driver $halves]
  set groups {}
  foreach sink $sinks {
    dict lappend groups [region_of $sink $halves] $sink
  }
  set regions [lsort -unique [concat $driver_half [dict keys $groups]]]
  set deep [lsearch -all -inline -not -regexp $regions {^(spine|over)$}]
  if {[llength $deep] == 0 || ([llength $deep] == 1 && "over" ni $regions)} {
    continue
  }
  lappend plans [list [$net getName] $driver_half $groups]
}

# one buffer at the spine end of every half that the net enters, then one for a driver inside a half
set inserted 0
set buffer_index 0
foreach plan $plans {
  lassign $plan net_name driver_half groups
  dict for {half group} $groups {
    if {$half in {spine over} || $half eq $driver_half} {
      continue
    }
    lassign [dict get $halves $half] box end_x end_y
    set pins [lmap iterm $group {get_pins [pin_name $iterm]}]
    insert_buffer -buffer_cell $channel_buffer_cell -load_pins $pins \
      -location [list [dbu $end_x] [dbu $end_y]] -buffer_name channel_in_[incr buffer_index]
    incr inserted
  }
  if {$driver_half ni {spine over}} {
    set net [[top_block] findNet $net_name]
    set outside {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [region_of $iterm $halves] ne $driver_half} {
        lappend outside [get_pins [pin_name $iterm]]
      }
    }
    if {[llength $outside]} {
      lassign [dict get $halves $driver_half] box end_x end_y
      insert_buffer -buffer_cell $channel_buffer_cell -load_pins $outside \
        -location [list [dbu $end_x] [dbu $end_y]] -buffer_name channel_out_[incr buffer_index]
      incr inserted
    }
  }
}
puts "FLOW-CHANNEL [llength $plans] nets leave a channel half, $inserted buffers at the spine ends"
