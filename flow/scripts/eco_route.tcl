# Buffer ECO with routing on the routed database

# Runs after the threshold voltage ECO (eco.tcl) on its 5_route.odb, with
# the same extracted parasitics. It mends what a swap cannot:
#  - an input port that meets logic with no buffer (sign-off's port_buffers
#    item) gets a buffer beside its pin;
#  - the loads of a net still over their slew limit get a buffer at their
#    centre;
#  - a port register later than the target behind a split clock leaf, a
#    lockup latch tap or a retiming flop tap gets that buffer fed from one
#    level higher;
#  - a register that misses setup at SS, with slack to spare on the paths
#    it launches and on its own hold, gets its clock pin delayed by one or
#    two buffers (useful skew), within the port register bound;
#  - a hold miss at FF, or an endpoint under the hold margin, whose
#    endpoint has setup slack to spare at SS gets a buffer before the
#    endpoint pin.
# With none of these, the database is left as it is. Otherwise only the new
# buffers move in legalisation, global routing runs incrementally for the
# nets whose pins changed, and detailed routing runs again (in full by
# default; see below). flow.mk then runs the extraction and eco.tcl once
# more on the result.
source $::env(SCRIPTS_DIR)/load.tcl
# Constraints after the parasitics, as in eco.tcl, so that the port budgets
# count from the register that sign-off chooses
set empty_sdc $::env(RESULTS_DIR)/5_4_eco_load.sdc
close [open $empty_sdc w]
load_design 5_route.odb [file tail $empty_sdc]
set block [ord::get_db_block]
set scale [expr {double([$block getDbUnitsPerMicron])}]

if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}
source [file join [file dirname [info script]] eco_names.tcl]
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco.spef
}
set ::clock_tree_built 1
read_sdc $::env(DCU_FLOW_SDC)
set_propagated_clock [all_clocks]

proc report_corners {title} {
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    puts [format "%s, %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $title $corner \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
  }
}
report_corners "ECO route input"

# Edits, collected before any change
# Input ports: every load of the port's net must be a buffer. The clock
# ports are the tree's business.
set port_nets {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] eq "CLOCK"
      || [regexp {clk} [$bterm getName]]} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      lappend port_nets [list [$net getName] $bterm]
      break
    }
  }
}

# Slew is collected against a limit under the Liberty's 320 ps: in run 16
# net5887 (45 loads behind a BUFx10) was under the limit here and read
# 330 ps at FF after the new route, where only a threshold voltage swap was
# left. set_max_transition takes the tighter of the two and changes no
# delay; the ECO writes no constraints.
set slew_limit [expr {[info exists ::env(DCU_ECO_SLEW_LIMIT)] ? $::env(DCU_ECO_SLEW_LIMIT) : 288.0}]
set_max_transition $slew_limit [current_design]
utl::redirectStringBegin
report_check_types -max_slew -violators
set slew_report [utl::redirectStringEnd]
set slew_loads [dict create]
foreach line [split $slew_report "\n"] {
  if {[regexp {^(\S+)\s+.*\(VIOLATED\)} $line -> pin_name]} {
    set pin [get_pins -quiet $pin_name]
    if {$pin ne "" && [get_property $pin direction] eq "input"} {
      dict lappend slew_loads [get_full_name [get_nets -of_objects $pin]] $pin
    }
  }
}

# Hold misses at FF whose endpoint has setup to spare at SS. The path ends
# go stale at the next timing query, so their pins are taken first, each
# once: an endpoint comes once for each path group.
# Endpoints under the hold margin count as misses: in run 16 the scan_in[3]
# path to a chain head's SI read +0.3 ps here and -2.2 ps at sign-off after
# the new route, where no buffer could be added any more.
set ::hold_margin [expr {[info exists ::env(DCU_ECO_HOLD_MARGIN)] ? $::env(DCU_ECO_HOLD_MARGIN) : 8.0}]
proc hold_misses {} {
  set names [lsort -unique [lmap end [sta::find_timing_paths -path_delay min -scenes fast \
    -group_path_count 1000 -endpoint_path_count 1 -slack_max $::hold_margin] {get_full_name [$end pin]}]]
  set pins {}
  foreach name $names {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      puts "ECO route: hold miss at port $name left"
      continue
    }
    set spare [get_property $pin slack_max]
    if {$spare ne "" && $spare >= 40.0} {
      lappend pins $pin
    } else {
      puts "ECO route: hold miss at $name left, [expr {$spare eq "" ? "no" : $spare}] ps of setup"
    }
  }
  return $pins
}

# Instances and the pins of every net before the edits, to find the new
# buffers (insert_buffer appends a number to the names it is given) and the
# nets to route again
set old_insts [dict create]
foreach inst [$block getInsts] {
  dict set old_insts [$inst getName] 1
}
set before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set before [$net getName] [lsort [lmap iterm [$net getITerms] {$iterm getName}]]
  }
}
remove_fillers
source $::env(FASTROUTE_TCL)
source [file join [file dirname [info script]] grt_pre.tcl]
global_route -start_incremental

# Port registers late behind a split leaf or a tap buffer
# cts_post.tcl splits a leaf whose sinks lie far apart into two halves,
# each behind a BUFx12 at its centre (clock_split_*), for the clock pin
# slew. That adds a level, and in run 12 the registers of u_cp behind
# clock_split_0_0 were the four port registers over sign-off's 50 ps from
# the mean (57.2 ps at SS), with every buffer above them already SLVT after
# eco.tcl. The lockup latches and scan retiming flops hang on a tap buffer
# of their own (lockup_clock_buffer_*, retime_clock_buffer_*), and in run
# 16 scan_lockup_5 stayed 50.3 ps late at SS, its tap buffer already SLVT.
# Such a buffer above a port register that is later than the target is fed
# from one level higher: the net that drives the input of its present
# driver. It still drives its own sinks, so the clock pin slew stays as
# the tree made it. A move that leaves its register earlier than the
# target at either corner is taken back.
source [file join [file dirname [info script]] eco_skew.tcl]
set skew_target [expr {[info exists ::env(DCU_ECO_SKEW_TARGET)] ? $::env(DCU_ECO_SKEW_TARGET) : 42.0}]
set port_pins [port_registers]
lassign [port_offsets $port_pins] offsets worst worst_pin
puts [format "ECO route: %d port registers, worst %.1f ps from the mean (%s)" [dict size $offsets] $worst $worst_pin]
set split_moves [dict create]
dict for {label corners} $offsets {
  set late 0
  dict for {corner off} $corners {
    if {$off > $skew_target} {
      set late 1
    }
  }
  if {!$late} {
    continue
  }
  set pin [get_pins $label]
  for {set depth 0} {$depth < 4} {incr depth} {
    set net [get_nets -quiet -of_objects $pin]
    set driver [lindex [get_pins -quiet -of_objects $net -filter "direction == output"] 0]
    if {$driver eq ""} {
      break
    }
    set inst [$driver instance]
    if {[regexp {^(clock_split_|lockup_clock_buffer_|retime_clock_buffer_)} [get_full_name $inst]]} {
      dict set split_moves [get_full_name $inst] $label
      break
    }
    set pin [lindex [get_pins -of_objects $inst -filter "direction == input"] 0]
  }
}
set moved_from [dict create]
dict for {split_name label} $split_moves {
  set split [$block findInst $split_name]
  set input [$split findITerm A]
  set parent [[$input getNet] getFirstOutput]
  set upper [[[$parent getInst] findITerm A] getNet]
  puts "ECO route: $split_name, above $label, moves from [[$input getNet] getName] to [$upper getName]"
  dict set moved_from $split_name [$input getNet]
  $input disconnect
  $input connect $upper
}
if {[dict size $split_moves]} {
  lassign [port_offsets $port_pins] offsets worst worst_pin
  dict for {split_name label} $split_moves {
    set early 0
    dict for {corner off} [dict get $offsets $label] {
      if {$off < -$skew_target} {
        set early 1
      }
    }
    if {$early} {
      set input [[$block findInst $split_name] findITerm A]
      $input disconnect
      $input connect [dict get $moved_from $split_name]
      dict unset split_moves $split_name
      puts "ECO route: $split_name taken back, $label would be more than $skew_target ps early"
    }
  }
  lassign [port_offsets $port_pins] offsets worst worst_pin
  puts [format "ECO route: %d buffers fed one level higher; worst %.1f ps from the mean (%s), the moved pins without extracted wire" \
    [dict size $split_moves] $worst $worst_pin]
}

# Setup misses mended by a later clock (useful skew)
# In run 16 every cell on the fill_valid paths to u_tracker.poison[1] and
# [3] was SLVT after eco.tcl, and they read -32.5 and -17.7 ps here, with
# their clock pins 21 and 11 ps ahead of the mean at SS and 57 to 70 ps of
# setup on the paths that they launch. A register with less setup at SS
# than the margin gets a BUFx2 (about 25 ps at SS and 12 at FF)
# between its clock pin and its leaf, and a second one in front of the
# first if it still misses. A buffer is kept only if the register's setup
# got better, the paths it launches keep the setup margin at SS, its own
# hold keeps the hold margin at FF, and, for a port register, its clock
# stays within the target of the mean at both corners; otherwise it is
# taken out again. Clock gates, latches and the registers behind a tap
# buffer are left alone.
set setup_margin [expr {[info exists ::env(DCU_ECO_SKEW_SETUP_MARGIN)] ? $::env(DCU_ECO_SKEW_SETUP_MARGIN) : 5.0}]

proc remove_skew_buffer {name} {
  set block [ord::get_db_block]
  set buffer [$block findInst $name]
  set upper [[$buffer findITerm A] getNet]
  set lower [[$buffer findITerm Y] getNet]
  foreach iterm [$lower getITerms] {
    if {[$iterm getInst] ne $buffer} {
      $iterm disconnect
      $iterm connect $upper
    }
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $lower
}

proc skew_ok {reg clock_pin before port_pins offsets skew_target setup_margin} {
  set d [get_pins -of_objects $reg -filter "lib_pin_name == D"]
  set q [lindex [get_pins -of_objects $reg -filter "direction == output"] 0]
  set setup [get_property $d slack_max]
  set launched [get_property $q slack_max]
  set hold [get_property $d slack_min]
  set reasons {}
  if {$setup eq "" || $setup <= $before} {
    lappend reasons "setup $setup"
  }
  if {$launched ne "" && $launched < $setup_margin} {
    lappend reasons [format "launched paths %.1f ps" $launched]
  }
  if {$hold ne "" && $hold < $::hold_margin} {
    lappend reasons [format "hold %.1f ps" $hold]
  }
  if {[lsearch -sorted $port_pins $clock_pin] >= 0} {
    if {![dict exists $offsets $clock_pin]} {
      lappend reasons "no clock arrival measured"
      return [list $setup $reasons]
    }
    dict for {corner off} [dict get $offsets $clock_pin] {
      if {abs($off) > $skew_target} {
        lappend reasons [format "%.1f ps from the mean at %s" $off $corner]
      }
    }
  }
  return [list $setup $reasons]
}

set skew_buffers {}
set skew_ends [lsort -unique [lmap end [sta::find_timing_paths -path_delay max -scenes slow \
  -group_path_count 1000 -endpoint_path_count 1 -slack_max $setup_margin] {get_full_name [$end pin]}]]
set skew_index 0
foreach name $skew_ends {
  set pin [get_pins -quiet $name]
  if {$pin eq "" || [get_property $pin lib_pin_name] ne "D"} {
    continue
  }
  set reg [$pin instance]
  if {![regexp {^(DFF|SDF)} [get_property $reg ref_name]]} {
    continue
  }
  set clock_pin [get_pins -of_objects $reg -filter "lib_pin_name == CLK"]
  set clock_name [get_full_name $clock_pin]
  set leaf_driver [lindex [get_pins -quiet -of_objects [get_nets -of_objects $clock_pin] -filter "direction == output"] 0]
  if {$leaf_driver eq "" || ![string match BUF* [get_property [$leaf_driver instance] ref_name]]
      || [regexp {_clock_buffer_} [get_full_name [$leaf_driver instance]]]} {
    puts "ECO route: setup miss at $name left, its clock pin is not on a tree buffer's leaf"
    continue
  }
  set start [get_property $pin slack_max]
  set slack $start
  set db_reg [sta::sta_to_db_inst $reg]
  set box [$db_reg getBBox]
  set location [list [expr {[$box xMin] / $scale}] [expr {[$box yMin] / $scale}]]
  set load $clock_pin
  for {set count 0} {$count < 2 && $slack < $setup_margin} {incr count} {
    set buffer_name eco_skew_buffer_$skew_index
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [list $load] -location $location \
      -buffer_name $buffer_name -net_name eco_skew_clock_$skew_index
    set buffer_name [get_full_name [[lindex [get_pins -of_objects [get_nets -of_objects $load] \
      -filter "direction == output"] 0] instance]]
    incr skew_index
    lassign [port_offsets $port_pins] new_offsets new_worst new_worst_pin
    lassign [skew_ok $reg $clock_name $slack $port_pins $new_offsets $skew_target $setup_margin] new_slack reasons
    if {[llength $reasons]} {
      remove_skew_buffer $buffer_name
      puts [format "ECO route: %s at %.1f ps, a clock buffer more taken back (%s)" $name $slack [join $reasons ", "]]
      break
    }
    lappend skew_buffers $buffer_name
    puts [format "ECO route: %s from %.1f to %.1f ps behind %s" $name $slack $new_slack $buffer_name]
    set slack $new_slack
    set load [get_pins $buffer_name/A]
  }
}
if {[llength $skew_buffers]} {
  lassign [port_offsets $port_pins] offsets worst worst_pin
  puts [format "ECO route: %d clock buffers for setup; worst port register %.1f ps from the mean (%s), new nets without wire" \
    [llength $skew_buffers] $worst $worst_pin]
}

set hold_pins [hold_misses]
puts "ECO route: [llength $port_nets] unbuffered input ports, [dict size $slew_loads] nets over the slew limit, [llength $hold_pins] hold misses to buffer"
if {![llength $port_nets] && ![dict size $slew_loads] && ![llength $hold_pins] && ![dict size $split_moves]
    && ![llength $skew_buffers]} {
  puts "ECO route: nothing to change, 5_route.odb left as it is"
  exit
}

set index 0
foreach entry $port_nets {
  lassign $entry net_name bterm
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2 / $scale}]
  set y [expr {([$box yMin] + [$box yMax]) / 2 / $scale}]
  # Keep the buffer inside the core, a few microns in from the pin
  set die [$block getCoreArea]
  set x [expr {min(max($x, [$die xMin] / $scale + 3.0), [$die xMax] / $scale - 3.0)}]
  set y [expr {min(max($y, [$die yMin] / $scale + 3.0), [$die yMax] / $scale - 3.0)}]
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [get_nets $net_name] -location [list $x $y] \
    -buffer_name eco_port_buffer_$index -net_name eco_port_buffered_$index
  incr index
}

set index 0
dict for {net_name pins} $slew_loads {
  set xs {}
  set ys {}
  foreach pin $pins {
    set box [[sta::sta_to_db_inst [$pin instance]] getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set x [expr {([tcl::mathop::+ {*}$xs] / [llength $xs]) / $scale}]
  set y [expr {([tcl::mathop::+ {*}$ys] / [llength $ys]) / $scale}]
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $pins -location [list $x $y] \
    -buffer_name eco_slew_buffer_$index -net_name eco_slew_buffered_$index
  puts "ECO route: $net_name, [llength $pins] loads over the slew limit, behind eco_slew_buffer_$index"
  incr index
}

# One buffer in front of each missing endpoint a round, until hold is met
# or no miss has setup to spare. A new net has no extracted parasitics and
# is timed without wire; each buffer sits beside its endpoint.
set index 0
for {set round 0} {$round < 4 && [llength $hold_pins]} {incr round} {
  foreach pin $hold_pins {
    set slack [get_property $pin slack_min]
    set box [[sta::sta_to_db_inst [$pin instance]] getBBox]
    set x [expr {[$box xMin] / $scale}]
    set y [expr {[$box yMin] / $scale}]
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [list $pin] -location [list $x $y] \
      -buffer_name eco_hold_buffer_$index -net_name eco_hold_buffered_$index
    puts [format "ECO route: hold round %d, %s at %.1f ps behind eco_hold_buffer_%d" $round [get_full_name $pin] $slack $index]
    incr index
  }
  set hold_pins [hold_misses]
}
report_corners "ECO route buffers placed (new nets without wire)"

# Legalise the new buffers only
set added {}
foreach inst [$block getInsts] {
  if {![dict exists $old_insts [$inst getName]]} {
    lappend added [$inst getName]
  }
}
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $old_insts [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
# A new buffer that abuts a placed cell changes that cell's pin access, and
# on run 12 the router then stopped on pins without an access point
# (DRT-1231) on nets that the ECO had not touched. Four free sites on each
# side keep the neighbours' access as the full route found it.
if {[llength $added]} {
  set_placement_padding -instances [get_cells $added] -left 4 -right 4
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Nets whose pins changed lose their wires
set cleared 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [lsort [lmap iterm [$net getITerms] {$iterm getName}]]} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr cleared
  }
}
puts "ECO route: [llength $added] buffers added, $cleared nets to route again"
global_route -end_incremental

set drt_args [list -output_drc $::env(REPORTS_DIR)/5_5_eco_route_drc.rpt -verbose 1]
if {[env_var_exists_and_non_empty DETAILED_ROUTE_END_ITERATION]} {
  lappend drt_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}
# Detailed routing
# On run 12's routed database, the incremental detailed route (only the
# nets above without wires) found about 600 violations in the first 30% of
# its first iteration, away from the edits, and stopped at 75% on a pin
# without an access point (DRT-1231, g_tag_old[0].row[80]/SE) on a net the
# ECO had not touched, both with 14 new buffers and with no new cell and
# two clock nets moved. Clearing that net and trying again in the same
# session started from the aborted try's violations and stopped on the next
# such pin. So by default every signal wire is cleared and the router runs
# in full on the global routes, as the flow's own route stage does (68
# minutes on run 12). DCU_ECO_DRT=incremental keeps the untouched wires.
set drt_mode [expr {[info exists ::env(DCU_ECO_DRT)] ? $::env(DCU_ECO_DRT) : "full"}]
if {$drt_mode eq "full"} {
  set cleared_all 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr cleared_all
    }
  }
  puts "ECO route: every signal wire cleared ($cleared_all nets); full detailed route on the global routes"
} elseif {$drt_mode ne "incremental"} {
  error "ECO route: DCU_ECO_DRT is $drt_mode, not full or incremental"
}
if {[catch {detailed_route {*}$drt_args} message]} {
  error "ECO route: detailed routing failed: $message"
}
# Antennas, as the flow's route stage repairs them
if {[repair_antennas]} {
  puts "ECO route: antenna diodes added; detailed route again"
  if {[catch {detailed_route {*}$drt_args} message]} {
    error "ECO route: detailed routing after the antenna repair failed: $message"
  }
}
check_antennas -report_file $::env(REPORTS_DIR)/5_5_eco_route_antennas.log
set violations [detailed_route_num_drvs]
puts "ECO route: detailed route ended with $violations violations"
if {$violations > 0} {
  error "ECO route: $violations routing violations left"
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# The new nets carry no extracted parasitics here; the final stage and
# sign-off extract the whole database again.
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
puts "ECO route: written"
