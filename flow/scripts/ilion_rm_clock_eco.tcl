# ============================================================================
# ilion_rm_clock_eco.tcl : port register arrivals and clock-pin slew, routed top
# ============================================================================

if {![namespace exists ::clock_arrival]} { source /opt/signoff/sdc.tcl }
set block [ord::get_db_block]

# Sign-off holds the port registers within 5% of the clk_core period of the
# mean arrival at every corner. This stage times SS and FF only, and TT lies
# between them only roughly, so the target keeps 4 ps inside that limit.
set skew_limit [expr {0.05 * [[sta::find_clock clk_core] period]}]
set skew_target [expr {$skew_limit - 4e-12}]
set slack_floor -5.0

# ----------------------------------------------------------------------------
# Port registers, arrivals and the tree above them
# ----------------------------------------------------------------------------

# Port registers as sign-off finds them
proc port_registers {} {
  set inputs {}
  foreach port [all_inputs] {
    if {![sta::is_clock_src [sta::get_port_pin $port]]} { lappend inputs $port }
  }
  set found {}
  foreach end [sta::find_timing_paths -from $inputs -path_delay max -group_path_count 10000000 -endpoint_path_count 1] {
    if {[$end is_path_delay] || !([$end is_check] || [$end is_latch_check])} continue
    dict set found [get_full_name [[$end target_clk_path] pin]] 1
  }
  set outputs {}
  foreach end [sta::find_timing_paths -to [all_outputs] -path_delay max -group_path_count 10000000 -endpoint_path_count 1] {
    if {[$end is_output_delay]} { lappend outputs [$end pin] }
  }
  foreach pin [get_fanin -to $outputs -flat -startpoints_only] {
    if {![$pin is_top_level_port]} { dict set found [get_full_name $pin] 1 }
  }
  return $found
}

# Offsets from the clk_core mean, by corner
proc arrival_offsets {} {
  lassign [::clock_arrival::measure clk_core] name pins means
  set offsets {}
  dict for {pin corners} $pins {
    dict for {corner time} $corners {
      dict set offsets [get_full_name $pin] $corner [expr {$time - [dict get $means $corner]}]
    }
  }
  return $offsets
}

# Mean of early and late arrival
proc pin_arrivals {pin} {
  set times {}
  foreach edge {rise fall} {
    foreach side {min max} {
      dict for {key time} [::clock_arrival::edges [lindex [$pin vertices] 0] $edge $side] {
        if {[lindex $key 2] eq "rise"} { dict lappend times [lindex $key 1] $time }
      }
    }
  }
  dict map {corner values} $times {
    expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2}
  }
}

proc sta_pin {iterm} {
  sta::get_port_pin_error pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

proc sta_instance {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] || [$iterm isOutputSignal]} { return [[sta_pin $iterm] instance] }
  }
}

# Clock cells up to the port
proc clock_cells {iterm} {
  set cells {}
  set net [$iterm getNet]
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} { set driver [$pin getInst] }
    }
    if {$driver eq ""} break
    lappend cells $driver
    set input [$driver findITerm A]
    if {$input eq "NULL"} { set input [$driver findITerm CLK] }
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  return $cells
}

# Registers below each clock cell
# A cell that also clocks an engine or a memory is marked, since a change
# there would move that macro's clock too.
proc map_tree {} {
  set ::cell_path {}
  set ::registers_below {}
  dict for {name corners} $::offsets {
    set path [clock_cells [sta::sta_to_db_pin [sta::get_port_pin_error pin $name]]]
    dict set ::cell_path $name $path
    foreach inst $path { dict lappend ::registers_below [$inst getName] $name }
  }
  set ::macro_cells {}
  foreach inst [$::block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "CLOCK"} continue
      foreach cell [clock_cells $iterm] { dict set ::macro_cells [$cell getName] 1 }
    }
  }
}

# Port registers beyond the target
proc outliers {} {
  set found {}
  dict for {name corners} $::offsets {
    if {![dict exists $::port_names $name]} continue
    set late [tcl::mathfunc::max {*}[dict values $corners]]
    set early [tcl::mathfunc::min {*}[dict values $corners]]
    if {$late > $::skew_target} { lappend found [list $name 1 $late] }
    if {-$early > $::skew_target} { lappend found [list $name -1 [expr {-$early}]] }
  }
  lsort -real -decreasing -index 2 $found
}

# Cells that clock one side only
# Every register below such a cell lies on the outlier's side by a quarter
# of the limit at every corner, more than a Vt step moves it.
proc one_sided_chain {name side} {
  set chain {}
  foreach inst [dict get $::cell_path $name] {
    if {[dict exists $::macro_cells [$inst getName]]} break
    foreach below [dict get $::registers_below [$inst getName]] {
      foreach offset [dict values [dict get $::offsets $below]] {
        if {$side * $offset < $::skew_limit / 4} { return $chain }
      }
    }
    lappend chain $inst
  }
  return $chain
}

# Faster or slower Vt twin
proc vt_twin {master side} {
  if {![regexp {^(.*)(_75t_(R|L|SL))$} $master -> base vt]} { return "" }
  set index [expr {[lsearch -exact {_75t_R _75t_L _75t_SL} $vt] + $side}]
  if {$index < 0 || $index > 2} { return "" }
  set twin $base[lindex {_75t_R _75t_L _75t_SL} $index]
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern $twin]} { return "" }
  }
  if {[[ord::get_db] findMaster $twin] eq "NULL"} { return "" }
  return $twin
}

# Worst slacks and clock-pin slew
proc register_timing {names} {
  set worst [dict create capture_max 1e9 capture_min 1e9 launch_max 1e9 launch_min 1e9 slew 0.0]
  foreach name $names {
    set clock_pin [sta::get_port_pin_error pin $name]
    dict set worst slew [expr {max([dict get $worst slew], [get_property $clock_pin slew_max])}]
    set iterator [[$clock_pin instance] pin_iterator]
    while {[$iterator has_next]} {
      set pin [$iterator next]
      if {$pin eq $clock_pin} continue
      set role [expr {[sta::pin_direction $pin] eq "input" ? "capture" : "launch"}]
      foreach side {max min} {
        set slack [get_property $pin slack_$side]
        if {![string is double -strict $slack] || abs($slack) > 1e6} continue
        dict set worst ${role}_$side [expr {min([dict get $worst ${role}_$side], $slack)}]
      }
    }
    $iterator finish
  }
  return $worst
}

# Worst slacks with a group's clock moved
# Paths inside the group keep their slack, and no path gets credit for the
# move, so that the guess errs on the safe side.
proc shifted_slacks {names shift} {
  set group {}
  set clock_pins {}
  set data_pins {}
  foreach name $names {
    dict set group $name 1
    set clock_pin [sta::get_port_pin_error pin $name]
    lappend clock_pins $clock_pin
    set iterator [[$clock_pin instance] pin_iterator]
    while {[$iterator has_next]} {
      set pin [$iterator next]
      if {$pin ne $clock_pin && [sta::pin_direction $pin] eq "input"} { lappend data_pins $pin }
    }
    $iterator finish
  }
  set delta [expr {$shift * 1e12}]
  set worst [dict create max 1e9 min 1e9]
  foreach side {max min} sign {1 -1} {
    foreach end [sta::find_timing_paths -to $data_pins -path_delay $side -group_path_count 1000000 -endpoint_path_count 8] {
      if {[dict exists $group [get_full_name [get_property $end startpoint]]]} continue
      dict set worst $side [expr {min([dict get $worst $side], [$end slack] * 1e12 + min(0.0, $sign * $delta))}]
    }
    foreach end [sta::find_timing_paths -from $clock_pins -path_delay $side -group_path_count 1000000 -endpoint_path_count 8] {
      if {[$end target_clk_path] ne "NULL" && [dict exists $group [get_full_name [[$end target_clk_path] pin]]]} continue
      dict set worst $side [expr {min([dict get $worst $side], [$end slack] * 1e12 + min(0.0, -$sign * $delta))}]
    }
  }
  return $worst
}

proc shift_allowed {names shift} {
  set before [shifted_slacks $names 0.0]
  set after [shifted_slacks $names $shift]
  foreach side {max min} {
    if {[dict get $after $side] < min([dict get $before $side], $::slack_floor)} { return 0 }
  }
  return 1
}

# Slack floor and slew limit
proc timing_kept {before after} {
  foreach key {capture_max capture_min launch_max launch_min} {
    if {[dict get $after $key] < min([dict get $before $key], $::slack_floor)} { return 0 }
  }
  expr {[dict get $after slew] <= max([dict get $before slew], $::clock_slew_limit)}
}

proc report_port_skew {label} {
  set line "Clock ECO: port registers $label"
  foreach corner [lsort -unique [concat {*}[lmap corners [dict values $::offsets] { dict keys $corners }]]] {
    set values [lmap name [dict keys $::port_names] {
      if {![dict exists $::offsets $name $corner] || [dict exists $::predicted $name]} continue
      dict get $::offsets $name $corner
    }]
    lappend values {*}[lmap name [dict keys $::predicted] { dict get $::predicted $name $corner }]
    append line [format ", %s %+.1f to %+.1f ps" $corner \
      [expr {[tcl::mathfunc::min {*}$values] * 1e12}] [expr {[tcl::mathfunc::max {*}$values] * 1e12}]]
  }
  puts $line
}

# Sign-off holds clock-pin slew to 60 ps at TT. This stage times SS and FF,
# and the SS slew, the larger one, is held to that limit.
set clock_slew_limit 60.0

# Port registers and their arrivals
set port_names [port_registers]
set offsets [arrival_offsets]
set predicted {}
puts "Clock ECO: [llength [lmap name [dict keys $port_names] { if {![dict exists $offsets $name]} continue; set name }]] clk_core port registers, limit [format %.1f [expr {$skew_limit * 1e12}]] ps"
report_port_skew before

# ----------------------------------------------------------------------------
# Port registers by threshold voltage
# ----------------------------------------------------------------------------

set original_masters {}
set twins {}
set refused {}
# Swap rounds, root side first
for {set round 1} {$round <= 8} {incr round} {
  map_tree
  set swaps {}
  foreach entry [outliers] {
    lassign $entry name side
    foreach inst [lreverse [one_sided_chain $name $side]] {
      set inst_name [$inst getName]
      if {[dict exists $swaps $inst_name]} break
      if {[dict exists $refused $inst_name]} continue
      set twin [vt_twin [[$inst getMaster] getName] $side]
      if {$twin eq ""} continue
      dict set swaps $inst_name [list $inst $twin [register_timing [dict get $registers_below $inst_name]]]
      break
    }
  }
  if {[dict size $swaps] == 0} break

  # Swap, then keep or undo
  dict for {inst_name swap} $swaps {
    lassign $swap inst twin
    if {![dict exists $original_masters $inst_name]} {
      dict set original_masters $inst_name [[$inst getMaster] getName]
    }
    replace_cell [sta_instance $inst] $twin
    dict set twins $inst_name $twin
  }
  dict for {inst_name swap} $swaps {
    lassign $swap inst twin before
    set after [register_timing [dict get $registers_below $inst_name]]
    if {[timing_kept $before $after]} {
      puts "Clock ECO: $inst_name to $twin"
      continue
    }
    replace_cell [sta_instance $inst] [dict get $original_masters $inst_name]
    dict set twins $inst_name [dict get $original_masters $inst_name]
    dict set refused $inst_name 1
    puts [format "Clock ECO: %s kept, as %s left setup %.1f/%.1f, hold %.1f/%.1f ps and slew %.1f ps" $inst_name $twin \
      [dict get $after capture_max] [dict get $after launch_max] [dict get $after capture_min] [dict get $after launch_min] [dict get $after slew]]
  }
  set offsets [arrival_offsets]
  report_port_skew "after Vt round $round"
}

# ----------------------------------------------------------------------------
# Balance buffers of late branches
# ----------------------------------------------------------------------------

# A branch still late after its Vt swaps loses the balance buffer on the
# path that feeds only it (branch_delay_* of ilion_rm_clock.tcl, delaybuf_*
# of the tree builder), and its swaps are undone. The parasitics read here
# have no node for the gate's clock pin on its new net, so the bypass is
# judged by the buffer's delay before it. That overstates the gain by the
# gate's slower input ramp, 7 ps at TT on r16.
map_tree
set bypasses {}
foreach entry [outliers] {
  lassign $entry name side
  if {$side != 1} continue
  set chain [one_sided_chain $name 1]
  foreach inst [lreverse $chain] {
    set output [$inst findITerm Y]
    if {![string match BUF* [[$inst getMaster] getName]] || $output eq "NULL"} continue
    if {![string match branch_delay_* [$inst getName]] && ![string match *delaybuf* [$inst getName]]} continue
    if {[llength [[$output getNet] getITerms]] != 2} continue
    dict set bypasses [$inst getName] [list $inst]
    break
  }
}

# Swapped cells below a buffer
proc swapped_below {inst_name} {
  set below {}
  foreach name [dict get $::registers_below $inst_name] { dict set below $name 1 }
  set found {}
  foreach cell_name [dict keys $::original_masters] {
    if {[dict get $::twins $cell_name] eq [dict get $::original_masters $cell_name]} continue
    set inside 1
    foreach name [dict get $::registers_below $cell_name] {
      if {![dict exists $below $name]} { set inside 0 }
    }
    if {$inside} { lappend found [$::block findInst $cell_name] }
  }
  return $found
}

proc set_masters {cells masters} {
  foreach cell $cells { replace_cell [sta_instance $cell] [dict get $masters [$cell getName]] }
}

# Swaps undone, arrivals again
set undone {}
dict for {inst_name bypass} $bypasses {
  dict set undone $inst_name [swapped_below $inst_name]
  set_masters [dict get $undone $inst_name] $original_masters
}
if {[dict size $bypasses] > 0} { set offsets [arrival_offsets] }

set bypassed 0
dict for {inst_name bypass} $bypasses {
  set inst [lindex $bypass 0]

  # Gain and its checks
  set gain [pin_arrivals [sta_pin [$inst findITerm Y]]]
  dict for {corner time} [pin_arrivals [sta_pin [$inst findITerm A]]] {
    dict set gain $corner [expr {[dict get $gain $corner] - $time}]
  }
  set names [dict get $registers_below $inst_name]
  set fits 1
  foreach name $names {
    dict for {corner offset} [dict get $offsets $name] {
      if {abs($offset - [dict get $gain $corner]) > $skew_target} { set fits 0 }
    }
  }
  set most [tcl::mathfunc::max {*}[dict values $gain]]
  if {!$fits || ![shift_allowed $names [expr {-$most}]]} {
    set_masters [dict get $undone $inst_name] $twins
    puts [format "Clock ECO: %s kept, its %.1f ps would leave the branch outside %.1f ps or under the slack floor" \
      $inst_name [expr {$most * 1e12}] [expr {$skew_target * 1e12}]]
    continue
  }
  foreach cell [dict get $undone $inst_name] {
    dict set twins [$cell getName] [dict get $original_masters [$cell getName]]
    if {$cell ne $inst} { puts "Clock ECO: [$cell getName] back to [dict get $original_masters [$cell getName]], the bypass gives more" }
  }

  # Gate onto the buffer's input net
  set input_net [[$inst findITerm A] getNet]
  set output_net [[$inst findITerm Y] getNet]
  foreach iterm [$output_net getITerms] {
    if {[$iterm isOutputSignal]} continue
    $iterm disconnect
    $iterm connect $input_net
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output_net
  foreach name $names {
    dict for {corner offset} [dict get $offsets $name] {
      dict set predicted $name $corner [expr {$offset - [dict get $gain $corner]}]
    }
  }
  incr bypassed
  puts [format "Clock ECO: %s removed, %d registers about %.1f ps earlier" $inst_name [llength $names] [expr {$most * 1e12}]]
}
report_port_skew "after bypasses, removed branches as predicted"

# ----------------------------------------------------------------------------
# Registers on nets of leaf buffers
# ----------------------------------------------------------------------------

# The tree builder can leave a register on a net that drives leaf buffers
# (overflow_q[7], 31 um from its driver, read 70.8 ps at TT on r16). It moves
# to the nearest of those leaves. Registers on a leaf net are left to the
# ring leaves step above, which splits such nets.
set moved 0
foreach pin [all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if {[[[$iterm getInst] getMaster] isBlock] || [get_property $pin slew_max] <= $clock_slew_limit} continue
  set name [get_full_name $pin]
  lassign [pin_centre $iterm] pin_x pin_y
  set nearest ""
  foreach other [[$iterm getNet] getITerms] {
    set inst [$other getInst]
    if {![$other isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} continue
    set leaf_net [[$inst findITerm Y] getNet]
    if {$leaf_net eq "NULL"} continue
    set sinks [lmap sink [$leaf_net getITerms] { if {[$sink isOutputSignal]} continue; set sink }]
    if {![llength $sinks] || [llength [lmap sink $sinks { if {[[[$sink getInst] getMaster] isSequential]} continue; set sink }]]} continue
    lassign [pin_centre [$inst findITerm Y]] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "" || $distance < [lindex $nearest 0]} { set nearest [list $distance $leaf_net $sinks] }
  }
  if {$nearest eq ""} {
    puts "Clock ECO: $name at [format %.1f [get_property $pin slew_max]] ps on a leaf net, left as it is"
    continue
  }
  lassign $nearest distance leaf_net sinks

  # Shift to the leaf's registers and its checks
  set shift {}
  set arrivals [pin_arrivals $pin]
  foreach sink $sinks {
    dict for {corner time} [pin_arrivals [sta_pin $sink]] { dict lappend shift $corner [expr {$time - [dict get $arrivals $corner]}] }
  }
  set shift [dict map {corner values} $shift { expr {[tcl::mathop::+ {*}$values] / [llength $values]} }]
  set values [dict values $shift]
  set most [expr {[lindex $values 0] > 0 ? [tcl::mathfunc::max {*}$values] : [tcl::mathfunc::min {*}$values]}]
  set fits 1
  if {[dict exists $port_names $name]} {
    dict for {corner offset} [dict get $offsets $name] {
      if {abs($offset + [dict get $shift $corner]) > $skew_target} { set fits 0 }
    }
  }
  if {!$fits || ![shift_allowed [list $name] $most]} {
    puts "Clock ECO: $name kept, a move of [format %+.1f [expr {$most * 1e12}]] ps would break its slack or port skew"
    continue
  }
  # Move
  set slew [get_property $pin slew_max]
  $iterm disconnect
  $iterm connect $leaf_net
  incr moved
  puts [format "Clock ECO: %s at %.1f ps of slew to %s, %.1f um away, %+.1f ps" $name $slew \
    [$leaf_net getName] [ord::dbu_to_microns $distance] [expr {$most * 1e12}]]
}

# Summary
set vt_cells [llength [lmap inst_name [dict keys $twins] {
  if {[dict get $twins $inst_name] eq [dict get $original_masters $inst_name]} continue
  set inst_name
}]]
puts "Clock ECO: $vt_cells cells given a Vt twin, $bypassed balance buffers removed, $moved registers moved"
