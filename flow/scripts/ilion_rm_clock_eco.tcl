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
# Far leaves of late port registers
# ----------------------------------------------------------------------------

# The tree builder can hang a leaf far from the rest of its net. On the
# rebuilt top of run r22, clkbuf_leaf_0 and clkbuf_leaf_2 of the hit
# ingest's ungated stream_valid registers stood 110 um west of the wire
# buffer that drives their net (wire12410, which the flow's repair of long
# wires put on the clock net), and 13 loads shared that net. Their inputs
# ramped in 279 ps at SS, and the registers arrived +84.8 ps after the mean
# (limit 52 ps). A Vt twin of each leaf gained 15 ps, and nothing else in
# this stage moved them.
#
# A late port register whose leaf buffer ramps slower than twice the
# clock-pin slew limit, and lies more than split_reach from its net's
# driver, gets a branch of its own: one buffer on that net, between the
# far leaves and the driver, drives those leaves alone. The
# shared net then ends short of them. Both nets are renamed, so that the
# extracted parasitics of the old net, which still hold the far wire, are
# not read onto them again, and both are timed by the placement estimate
# with the clock wires on M5, as the tree step times them. The branch is
# kept when the registers below it come within the split goal at every
# corner and no setup slack of theirs falls under the slack floor. Hold is
# repaired after this script.
set split_reach 50.0
# Candidates from the slowest, so that the branch lands as near the goal
# as it can. A branch of BUFx12f in SLVT took the stream_valid registers
# from +84.8 to -15.3 ps at SS on the r22 route (placement estimate), and
# their capture setup from +75 to -25 ps: the flow's hold repair had put 13
# buffers on each input from the west strip while the registers were late,
# and an early capture clock costs them the same. BUFx2 in RVT gave +3.6 ps
# and -8.7 ps, so the slowest candidate also gives the far leaves their
# slower Vt twin. The goal keeps 18 ps below the target for the difference
# between the estimate and the extraction of the new wires.
set split_candidates {{BUFx2_ASAP7_75t_R 1}}
foreach master {BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4f_ASAP7_75t_R BUFx6f_ASAP7_75t_R
                BUFx12f_ASAP7_75t_R BUFx12f_ASAP7_75t_L BUFx12f_ASAP7_75t_SL} {
  lappend split_candidates [list $master 0]
}
set split_goal [expr {$skew_target - 18e-12}]
set split_slew [expr {2 * 60.0}]

proc inside_block {x y} {
  foreach inst [$::block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} { return 1 }
  }
  return 0
}

# A point reach um from the group towards the driver, further while on a
# block, or none short of the driver
proc branch_location {group_x group_y driver_x driver_y reach} {
  set length [expr {hypot($driver_x - $group_x, $driver_y - $group_y)}]
  set step [ord::microns_to_dbu $reach]
  while {$step < $length} {
    set x [expr {int($group_x + ($driver_x - $group_x) * $step / $length)}]
    set y [expr {int($group_y + ($driver_y - $group_y) * $step / $length)}]
    if {![inside_block $x $y]} { return [list $x $y] }
    incr step [ord::microns_to_dbu 10.0]
  }
  return ""
}

proc late_offsets {names} {
  set worst {}
  foreach name $names {
    dict for {corner offset} [dict get $::offsets $name] {
      if {![dict exists $worst $corner] || $offset > [dict get $worst $corner]} { dict set worst $corner $offset }
    }
  }
  return $worst
}

proc estimate_clock_nets {} {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  read_signoff_parasitics
}

map_tree
set far_leaves {}
foreach entry [outliers] {
  lassign $entry name side
  if {$side != 1} continue
  set leaf [lindex [dict get $cell_path $name] 0]
  if {$leaf eq "" || [dict exists $macro_cells [$leaf getName]]} continue
  set input [$leaf findITerm A]
  if {$input eq "NULL" || [get_property [sta_pin $input] slew_max] < $split_slew} continue
  set net [$input getNet]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm }
  }
  if {$driver eq ""} continue
  lassign [pin_centre $driver] driver_x driver_y
  lassign [pin_centre $input] leaf_x leaf_y
  set distance [ord::dbu_to_microns [expr {abs($leaf_x - $driver_x) + abs($leaf_y - $driver_y)}]]
  if {$distance <= $split_reach} continue
  if {[llength [$net getITerms]] <= 2} continue
  dict set far_leaves [$net getName] [$leaf getName] $input
}

set branches 0
dict for {net_name leaves} $far_leaves {
  set net [$block findNet $net_name]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm }
  }
  lassign [pin_centre $driver] driver_x driver_y
  set sum_x 0
  set sum_y 0
  set names {}
  dict for {leaf_name input} $leaves {
    lassign [pin_centre $input] x y
    incr sum_x $x
    incr sum_y $y
    lappend names {*}[dict get $registers_below $leaf_name]
  }
  set group_x [expr {$sum_x / [dict size $leaves]}]
  set group_y [expr {$sum_y / [dict size $leaves]}]
  set before_offsets [late_offsets $names]
  set before_timing [register_timing $names]

  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] port_branch_$branches]
  $buffer setPlacementStatus PLACED
  set branch_net [odb::dbNet_create $block port_branch_net_$branches]
  $branch_net setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $branch_net
  dict for {leaf_name input} $leaves {
    $input disconnect
    $input connect $branch_net
  }
  set old_name [$net getName]
  $net rename ${old_name}_near

  # Slowest candidate first, until the registers lie within the split goal
  set location [branch_location $group_x $group_y $driver_x $driver_y $split_reach]
  set chosen ""
  set tried {}
  set leaf_masters {}
  dict for {leaf_name input} $leaves {
    dict set leaf_masters $leaf_name [[[$input getInst] getMaster] getName]
  }
  if {$location ne ""} {
    lassign $location x y
    $buffer setLocation $x $y
    estimate_clock_nets
  }
  foreach candidate [expr {$location eq "" ? {} : $split_candidates}] {
    lassign $candidate master slower_leaves
    if {$master ne [[$buffer getMaster] getName]} { replace_cell [sta_instance $buffer] $master }
    set leaf_note ""
    dict for {leaf_name input} $leaves {
      set leaf [$input getInst]
      set twin [expr {$slower_leaves ? [vt_twin [dict get $leaf_masters $leaf_name] -1] : ""}]
      if {$twin eq ""} { set twin [dict get $leaf_masters $leaf_name] }
      if {$twin ne [[$leaf getMaster] getName]} { replace_cell [sta_instance $leaf] $twin }
      if {$twin ne [dict get $leaf_masters $leaf_name]} { set leaf_note ", leaves to their slower twin" }
    }
    set offsets [arrival_offsets]
    set after_offsets [late_offsets $names]
    set after_timing [register_timing $names]
    set line [join [lmap corner [dict keys $after_offsets] {
      format "%s %+.1f to %+.1f ps" $corner [expr {[dict get $before_offsets $corner] * 1e12}] [expr {[dict get $after_offsets $corner] * 1e12}]
    }] ", "]
    set setup_kept 1
    foreach key {capture_max launch_max} {
      if {[dict get $after_timing $key] < min([dict get $before_timing $key], $slack_floor)} { set setup_kept 0 }
    }
    lappend tried [format "%s%s: %s, setup %.1f/%.1f ps" $master $leaf_note $line [dict get $after_timing capture_max] [dict get $after_timing launch_max]]
    if {$setup_kept && [tcl::mathfunc::max {*}[dict values $after_offsets]] <= $split_goal} {
      set chosen $master$leaf_note
      break
    }
  }
  foreach entry $tried { puts "Clock ECO: port_branch_$branches tried $entry" }
  if {$chosen ne ""} {
    incr branches
    puts [format "Clock ECO: port_branch_%d (%s) at (%.1f, %.1f) um drives %s of %s, %d registers, latest %s" [expr {$branches - 1}] \
      $chosen [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [dict keys $leaves] $old_name [llength $names] $line]
    continue
  }
  # Undone
  dict for {leaf_name input} $leaves {
    set leaf [$input getInst]
    if {[[$leaf getMaster] getName] ne [dict get $leaf_masters $leaf_name]} {
      replace_cell [sta_instance $leaf] [dict get $leaf_masters $leaf_name]
    }
    $input disconnect
    $input connect $net
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $branch_net
  $net rename $old_name
  estimate_clock_nets
  set offsets [arrival_offsets]
  puts "Clock ECO: far leaves of $old_name kept, no candidate brought them within [format %.1f [expr {$split_goal * 1e12}]] ps with setup kept"
}
report_port_skew "after $branches far-leaf branches"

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
puts "Clock ECO: $branches far-leaf branches, $vt_cells cells given a Vt twin, $bypassed balance buffers removed, $moved registers moved"
