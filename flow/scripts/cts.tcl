# Clock tree synthesis

source [file dirname [info script]]/load.tcl
load_stage 3_2_detail_place
source $::env(FASTROUTE_TCL)
set block [ord::get_db_block]

# Take the memories off their clock nets
# The tree builder would give them a macro tree of their own, clocked well ahead of the registers. They are hung
# on the register tree once it is built.
set memory_clocks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$master isBlock] || [$master getName] == [expr { [info exists ::env(PARTITION_MASTER)] ? $::env(PARTITION_MASTER) : "" }] } {
    continue
  }
  foreach name $::env(MEMORY_CLOCK_PINS) {
    set pin [$inst findITerm $name]
    if { $pin != "NULL" && [$pin getNet] != "NULL" } {
      lappend memory_clocks $pin [$pin getNet]
      $pin disconnect
    }
  }
}

# Build the tree
# Clock wires are estimated on M5, the lowest clock layer that the tree's long wires take, in place of the
# platform's 51 ohm/um. The leaf clusters stay within one memory column's pin channel.
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
  -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) -balance_levels -repair_clock_nets

# Find the nets at the ends of the buffer tree below a net
proc clock_leaves { net } {
  set leaves {}
  set pending [list $net]
  while { [llength $pending] } {
    set pending [lassign $pending current]
    set below {}
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      if { [$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]] } {
        set output [$inst findITerm Y]
        if { [$output getNet] != "NULL" } {
          lappend below [$output getNet]
        }
      }
    }
    if { [llength $below] } {
      lappend pending {*}$below
    } else {
      lappend leaves $current
    }
  }
  return $leaves
}

# Report the slow-corner latency of the registers behind each clock gate
proc report_clock_groups { } {
  set groups [dict create]
  foreach pin [get_pins -hierarchical */CLK] {
    set inst [get_cells -of_objects $pin]
    if { ![regexp {^(SDF|DFF|DLL|ICG)} [get_property $inst ref_name] kind] } {
      continue
    }
    set gate root
    set net [get_nets -of_objects $pin]
    for { set depth 0 } { $depth < 40 } { incr depth } {
      set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
      if { $driver == "" } {
        break
      }
      set driver_inst [get_cells -of_objects $driver]
      if { [string match ICG* [get_property $driver_inst ref_name]] } {
        set gate [get_full_name $driver_inst]
        break
      }
      set net [get_nets -of_objects [get_pins [get_full_name $driver_inst]/A]]
    }
    dict lappend groups "$kind $gate" [get_property $pin arrival_max_rise]
  }
  dict for {key values} $groups {
    set sorted [lsort -real $values]
    set sum 0.0
    foreach value $values {
      set sum [expr { $sum + $value }]
    }
    puts [format "Clock group %-48s %5d sinks  %6.1f %6.1f %6.1f ps" $key [llength $values] [lindex $sorted 0] \
      [expr { $sum / [llength $values] }] [lindex $sorted end]]
  }
}

# Hang each memory on the tree through a buffer of its own
# The buffer is driven from the net above the leaf nearest to the memory, so the memory is clocked at about the
# time of the registers at that leaf. Hung on a leaf net itself, its long wire and pin load made it 100 to 300 ps
# later than them.
set index 0
foreach {pin net} $memory_clocks {
  lassign [$pin getAvgXY] found x y
  set source $net
  set best_distance -1
  foreach leaf [clock_leaves $net] {
    foreach iterm [$leaf getITerms] {
      if { [$iterm isOutputSignal] } {
        lassign [[$iterm getInst] getLocation] leaf_x leaf_y
        set distance [expr { abs($leaf_x - $x) + abs($leaf_y - $y) }]
        if { $best_distance < 0 || $distance < $best_distance } {
          set source [[[$iterm getInst] findITerm A] getNet]
          set best_distance $distance
        }
      }
    }
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(MEMORY_CLOCK_BUFFER)] memory_clock_buffer_$index]
  set output [odb::dbNet_create $block memory_clock_$index]
  $output setSigType CLOCK
  incr index
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $output
  $pin connect $output
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts "Memory [[$pin getInst] getName] clocked from [$source getName] through [$buffer getName]"
}

# Drive each partition's clock pin from a buffer of its own at the pin
# The tree hangs the partitions on leaf nets in the middle of the spine, and the wire to each pin gave it a slew
# of up to 120 ps at the typical corner.
if { [info exists ::env(PARTITION_MASTER)] } {
  set index 0
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] != $::env(PARTITION_MASTER) } {
      continue
    }
    set pin [$inst findITerm clk]
    set source [$pin getNet]
    lassign [$pin getAvgXY] found x y
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CTS_ROOT_BUFFER)] partition_clock_buffer_$index]
    set output [odb::dbNet_create $block partition_clock_$index]
    $output setSigType CLOCK
    incr index
    $pin disconnect
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $output
    $pin connect $output
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts "Partition [$inst getName] clocked from [$source getName] through [$buffer getName]"
  }
}

# Delay the configuration clock's tree to the core clock's
# The two clocks are timed together, and the core tree is built late to meet the partitions' own insertion. A
# chain of the tree's own buffer at the configuration clock's root brings its registers to the same mean
# latency, so that the paths between the two domains keep their period.
proc register_clock_pins { port } {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if { ![$master isSequential] || [$master isBlock] } {
      continue
    }
    set clock_pin [$inst findITerm CLK]
    if { $clock_pin != "NULL" && [clock_root $clock_pin] == $port } {
      lappend pins [get_pins [$inst getName]/CLK]
    }
  }
  return $pins
}

proc mean_latency { pins } {
  set sum 0.0
  foreach pin $pins {
    set sum [expr { $sum + [get_property $pin arrival_max_rise] }]
  }
  return [expr { $sum / max([llength $pins], 1) }]
}

source [file dirname [info script]]/scan.tcl
set_propagated_clock [all_clocks]
foreach clock [all_clocks] {
  set name [get_name $clock]
  if { $name == "clk" } {
    continue
  }
  estimate_parasitics -placement
  set target [mean_latency [register_clock_pins clk]]
  set pins [register_clock_pins $name]
  set latency [mean_latency $pins]
  set port_net [[$block findBTerm $name] getNet]
  lassign [[lindex [$port_net getBTerms] 0] getFirstPinLocation] found x y
  set count 0
  while { $latency < $target - 10.0 && $count < 64 } {
    # Move the loads of the root net behind a new buffer
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CTS_ROOT_BUFFER)] clock_delay_buffer_$count]
    set output [odb::dbNet_create $block clock_delay_net_$count]
    $output setSigType CLOCK
    foreach iterm [$port_net getITerms] {
      $iterm disconnect
      $iterm connect $output
    }
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm Y] connect $output
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr count
    estimate_parasitics -placement
    set latency [mean_latency $pins]
  }
  puts [format "Clock %s delayed by %d buffers: mean register latency %.1f ps against %.1f ps" $name $count \
    $latency $target]
}

# Bring late clock gates forward with the level's own step, ahead of the balancing of early gates
if { [info exists ::env(CTS_LATE_GATES_TCL)] } {
  source $::env(CTS_LATE_GATES_TCL)
}

# Delay the early clock gates toward the mean register latency
# Each gate's subtree is balanced on its own, and in run 24 the gated groups of clk ended 635 to 755 ps from the
# root, which put the port registers up to 76 ps from their mean. Buffers at a gate's clock input raise all of
# its registers together, so only groups earlier than the mean by more than the margin are moved. Later groups
# stay, because the tree can't be made faster here.
proc gate_sinks { gate } {
  set pins {}
  foreach leaf [clock_leaves [[$gate findITerm GCLK] getNet]] {
    foreach iterm [$leaf getITerms] {
      set inst [$iterm getInst]
      if { [$iterm isInputSignal] && [regexp {^(SDF|DFF|DLL)} [[$inst getMaster] getName]] } {
        lappend pins [get_pins [$inst getName]/CLK]
      }
    }
  }
  return $pins
}

if { [info exists ::env(GATE_BALANCE_MARGIN)] } {
  estimate_parasitics -placement
  set target [mean_latency [register_clock_pins clk]]
  set step $::env(GATE_BALANCE_STEP)
  set moved 0
  set added 0
  foreach gate [$block getInsts] {
    if { ![string match ICG* [[$gate getMaster] getName]] || [clock_root [$gate findITerm CLK]] != "clk" } {
      continue
    }
    set pins [gate_sinks $gate]
    if { ![llength $pins] } {
      continue
    }
    set latency [mean_latency $pins]
    set count [expr { int(($target - $latency) / $step) }]
    if { $target - $latency <= $::env(GATE_BALANCE_MARGIN) || $count < 1 } {
      continue
    }

    # Put a chain of buffers between the gate's clock pin and its net
    set clock_pin [$gate findITerm CLK]
    set source [$clock_pin getNet]
    lassign [$clock_pin getAvgXY] found x y
    for { set i 0 } { $i < $count } { incr i } {
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CTS_ROOT_BUFFER)] \
        gate_delay_buffer_${added}]
      set output [odb::dbNet_create $block gate_delay_net_${added}]
      $output setSigType CLOCK
      [$buffer findITerm A] connect $source
      [$buffer findITerm Y] connect $output
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set source $output
      incr added
    }
    $clock_pin disconnect
    $clock_pin connect $source
    incr moved
    puts [format "Clock gate %s: %d registers at %.1f ps against %.1f ps, %d buffers" [$gate getName] \
      [llength $pins] $latency $target $count]
  }
  estimate_parasitics -placement
  puts [format "Clock gates delayed: %d, with %d buffers; mean register latency %.1f ps" $moved $added \
    [mean_latency [register_clock_pins clk]]]
}

# Delay each partition's clock pin until its registers meet the top's mean register latency
# The tree builder balances a partition pin on the shortest and longest clock paths of its timing view, which
# say nothing of where its registers sit between them. The partition writes its registers' mean latency from the
# pin with extracted parasitics beside its views, and a partition whose registers would come out earlier than
# the top's mean by more than the margin gets root buffers ahead of its pin buffer, one at a time. A partition
# that comes out later is only reported, because the tree can't be made faster here.
if { [info exists ::env(PARTITION_MASTER)] && [info exists ::env(PARTITION_BALANCE_MARGIN)] } {
  set clock_file $::env(PARTITION_DIR)/$::env(PARTITION_MASTER)_clock_slow.txt
  set stream [open $clock_file]
  set inside ""
  foreach line [split [read $stream] "\n"] {
    regexp {^mean ([0-9.]+)$} $line -> inside
  }
  close $stream
  if { $inside == "" } {
    error "no mean register latency in $clock_file"
  }
  estimate_parasitics -placement
  set top_pins {}
  foreach pin [register_clock_pins clk] {
    if { ![string match ICG* [get_property [get_cells -of_objects $pin] ref_name]] } {
      lappend top_pins $pin
    }
  }
  set target [mean_latency $top_pins]
  set added 0
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] != $::env(PARTITION_MASTER) } {
      continue
    }
    set pin [get_pins [$inst getName]/clk]
    set arrival [get_property $pin arrival_max_rise]
    set start $arrival
    set buffer ""
    foreach iterm [[[$inst findITerm clk] getNet] getITerms] {
      if { [$iterm isOutputSignal] } {
        set buffer [$iterm getInst]
      }
    }
    if { $buffer == "" } {
      error "the clock pin of [$inst getName] has no driver"
    }
    lassign [[$inst findITerm clk] getAvgXY] found x y
    set count 0
    while { $arrival + $inside < $target - $::env(PARTITION_BALANCE_MARGIN) && $count < 16 } {
      set input [$buffer findITerm A]
      set source [$input getNet]
      set delay [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CTS_ROOT_BUFFER)] \
        partition_delay_buffer_${added}]
      set output [odb::dbNet_create $block partition_delay_net_${added}]
      $output setSigType CLOCK
      [$delay findITerm A] connect $source
      [$delay findITerm Y] connect $output
      $input disconnect
      $input connect $output
      $delay setLocation $x $y
      $delay setPlacementStatus PLACED
      incr count
      incr added
      estimate_parasitics -placement
      set arrival [get_property $pin arrival_max_rise]
    }
    puts [format "Partition %s: clock pin at %.1f ps, registers at %.1f ps against the top's %.1f ps, %d buffers,\
      pin now at %.1f ps" [$inst getName] $start [expr { $start + $inside }] $target $count $arrival]
  }
}

# Clock each entry lockup latch from its partition's clock pin
# An entry latch sits at its partition's scan input pin, at the partition's corner, and the tree hung it on a
# leaf cluster whose wire made it about 50 ps later than the spine registers that feed it (hold -38 ps at the
# fast corner after the tree, in a trial of this flow), and whose repair would push the latch's half-period path
# into the partition further out. Clocked at the partition's pin, the latch closes before any spine register
# launches and opens half a period later, well ahead of the partition's registers: a buffer of the tree's
# smallest kind beside the latches of each partition takes its input from the net that drives the partition's
# pin buffer.
proc partition_of_latch { latch } {
  set pending [list [[$latch findITerm Q] getNet]]
  for { set depth 0 } { $depth < 8 && [llength $pending] } { incr depth } {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { [[$inst getMaster] getName] == $::env(PARTITION_MASTER) } {
        return $inst
      }
      if { [$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]] } {
        lappend pending [[$inst findITerm Y] getNet]
      }
    }
  }
  return ""
}

if { [info exists ::env(PARTITION_MASTER)] && [info exists ::env(LOCKUP_AT_PARTITION_CLOCK)] } {
  set latches [dict create]
  foreach inst [$block getInsts] {
    if { ![string match scan_lockup_entry_* [$inst getName]] } {
      continue
    }
    set partition [partition_of_latch $inst]
    if { $partition == "" } {
      error "entry lockup latch [$inst getName] drives no partition"
    }
    dict lappend latches [$partition getName] $inst
  }
  set index 0
  dict for {name group} $latches {
    set partition [$block findInst $name]
    set pin_net [[$partition findITerm clk] getNet]
    set source ""
    foreach iterm [$pin_net getITerms] {
      if { [$iterm isOutputSignal] } {
        set source [[[$iterm getInst] findITerm A] getNet]
      }
    }
    if { $source == "" } {
      error "the clock pin of $name has no buffer"
    }
    set sx 0
    set sy 0
    foreach latch $group {
      lassign [$latch getLocation] x y
      set sx [expr { $sx + $x }]
      set sy [expr { $sy + $y }]
    }
    set x [expr { $sx / [llength $group] }]
    set y [expr { $sy / [llength $group] }]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $::env(CTS_BUFFERS) 0]] \
      lockup_clock_buffer_$index]
    set output [odb::dbNet_create $block lockup_clock_$index]
    $output setSigType CLOCK
    incr index
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $output
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    foreach latch $group {
      set clock_pin [$latch findITerm CLK]
      $clock_pin disconnect
      $clock_pin connect $output
    }
    puts "Entry lockups of $name ([llength $group]) clocked from [$source getName] through [$buffer getName]"
  }
}

# Split the leaf nets whose sinks lie far from their buffer
# The builder's clusters gather the scattered registers of the ungated root last, and in run 28 one leaf buffer
# drove 20 registers spread along the spine (the bank arbiters' chip enables) with 169 ps of slew at the typical
# corner, against 60 ps. Sinks further than LEAF_REACH um from their leaf buffer are grouped by proximity, and
# each group gets a buffer of the leaf's kind at its centre, driven from the net above the leaf, so that it sits
# at the same depth of the tree.
proc manhattan { a b } {
  return [expr { abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1]) }]
}

if { [info exists ::env(LEAF_REACH)] } {
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr { $::env(LEAF_REACH) * $dbu }]
  set split_count 0
  set leaves_split 0
  foreach net [$block getNets] {
    if { [$net getSigType] != "CLOCK" } {
      continue
    }
    set driver ""
    set sinks {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { [$iterm isOutputSignal] } {
        set driver $inst
      } elseif { [$iterm isInputSignal] } {
        lappend sinks $iterm
      }
    }
    if { $driver == "" || ![string match BUF* [[$driver getMaster] getName]] } {
      continue
    }
    # Only leaves: every sink a register, latch or clock gate, or one of the builder's dummy loads (a buffer
    # with its output open), which stays where it is
    set leaf 1
    set registers {}
    foreach iterm $sinks {
      set master [[$iterm getInst] getMaster]
      if { [$master isSequential] && ![$master isBlock] } {
        lappend registers $iterm
      } elseif { ![string match BUF* [$master getName]] || [[[$iterm getInst] findITerm Y] getNet] != "NULL" } {
        set leaf 0
        break
      }
    }
    if { !$leaf } {
      continue
    }
    set origin [lrange [[$driver findITerm Y] getAvgXY] 1 2]
    set far {}
    foreach iterm $registers {
      set at [lrange [$iterm getAvgXY] 1 2]
      if { [manhattan $origin $at] > $reach } {
        lappend far [list $iterm $at]
      }
    }
    if { ![llength $far] } {
      continue
    }
    set above [[$driver findITerm A] getNet]
    incr leaves_split
    while { [llength $far] } {
      # Seed each group with the sink furthest from the buffer, and take every sink within half the reach of it
      set seed [lindex [lsort -real -decreasing -index 0 [lmap item $far \
        { list [manhattan $origin [lindex $item 1]] $item }]] 0 1]
      set group {}
      set rest {}
      foreach item $far {
        if { [manhattan [lindex $seed 1] [lindex $item 1]] <= $reach / 2 } {
          lappend group $item
        } else {
          lappend rest $item
        }
      }
      set far $rest
      set sx 0
      set sy 0
      foreach item $group {
        set sx [expr { $sx + [lindex $item 1 0] }]
        set sy [expr { $sy + [lindex $item 1 1] }]
      }
      set x [expr { $sx / [llength $group] }]
      set y [expr { $sy / [llength $group] }]
      set buffer [odb::dbInst_create $block [$driver getMaster] leaf_split_buffer_$split_count]
      set output [odb::dbNet_create $block leaf_split_net_$split_count]
      $output setSigType CLOCK
      incr split_count
      [$buffer findITerm A] connect $above
      [$buffer findITerm Y] connect $output
      foreach item $group {
        set iterm [lindex $item 0]
        $iterm disconnect
        $iterm connect $output
      }
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
    }
  }
  puts "Leaf nets split: $leaves_split, with $split_count buffers for sinks beyond $::env(LEAF_REACH) um"
}

# Legalize the tree
detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -digits 1
report_clock_latency -digits 1 -include_internal_latency
report_clock_groups
save_stage 4_1_cts_tree

# Read the constraints again against the built tree
# Port budgets count from the mean clock arrival at the registers, which the SDC measures once the tree stands.
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair setup, then hold at both corners
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 -verbose
# A failed hold repair leaves the database as far as it got, for the report below.
tighten_input_hold
if { [catch { repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin 0 -verbose } message] } {
  puts "Hold repair stopped: $message"
}
restore_input_hold
detailed_placement
optimize_mirroring
global_connect
check_placement -verbose

# Report the tree and the timing
estimate_parasitics -placement
report_stage 4_1_cts
report_vt_share
save_stage 4_1_cts
save_picture 4_1_cts
