# Top clock tree and functional repair

source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] measure.tcl]
set reports $build/reports
set block [ord::get_db_block]
set db [ord::get_db]
read_sdc $::env(TOP_SDC)

# Find each tile's clock pin, and the clock mux in front of it; the tiles of group 0 have none
set tile_pins {}
set muxes {}
for {set index 0} {$index < 8} {incr index} {
  set inst [$block findInst u_tile_$index]
  set pin [$inst findITerm clk]
  lappend tile_pins $pin
  set driver [[$pin getNet] getFirstOutput]
  dict set muxes [$inst getName] [expr {$driver eq "NULL" ? "" : [$driver getInst]}]
}

# Swap the clock gates to SLVT. Each gate's enable is captured at the gate's own clock pin, a gate and a
# subtree ahead of the registers that the port budgets count from, and the RVT gate's setup time (72 ps at SS)
# took most of what was left on paths from the queue-manager ready inputs.
foreach inst [$block getInsts] {
  if {[string match ICGx*_ASAP7_75t_R [[$inst getMaster] getName]]} {
    $inst swapMaster [$db findMaster ICGx2_ASAP7_75t_SL]
  }
}

# Place each clock mux beside its tile's clock pin and give it a stronger LVT cell
foreach pin $tile_pins {
  set tile [$pin getInst]
  set mux [dict get $muxes [$tile getName]]
  if {$mux eq ""} {
    continue
  }
  set box [$pin getBBox]
  set x [expr {[$tile getOrient] eq "MY" ? [$box xMax] + 1000 : [$box xMin] - 2000}]
  $mux setLocation $x [$box yMin]
  $mux swapMaster [$db findMaster AO22x2_ASAP7_75t_L]
}
detailed_placement

# Take the tiles off the clock ports' nets before the tree is built: each mux's two clock inputs, and the group 0
# tile's clock pin with its exit latches. Left on clk_core, they made the tree builder delay every register by
# the tile's insertion delay through chains of delay buffers (205 of them), whose share of each branch differed,
# which left 105 ps of skew at the fast corner.
proc source_port {net} {
  while {[llength [$net getBTerms]] == 0} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "cts: no port drives [$net getName]"
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return [[lindex [$net getBTerms] 0] getName]
}
set detached {}
for {set index 0} {$index < 8} {incr index} {
  set tile [$block findInst u_tile_$index]
  set mux [dict get $muxes u_tile_$index]
  if {$mux ne ""} {
    set shift_port [source_port [[$mux findITerm B1] getNet]]
    dict set detached u_tile_$index clk_core [list [$mux findITerm A1]]
    dict set detached u_tile_$index $shift_port [list [$mux findITerm B1]]
  } else {
    set loads [list [$tile findITerm clk]]
    for {set chain [expr {4 * $index}]} {$chain < 4 * $index + 4} {incr chain} {
      lappend loads [[$block findInst scan_exit_latch_$chain] findITerm CLK]
    }
    dict set detached u_tile_$index clk_core $loads
  }
  dict for {port loads} [dict get $detached u_tile_$index] {
    foreach load $loads {
      $load disconnect
    }
  }
}

# Build the registers' tree from strong LVT buffers, clustering the registers by location
set_placement_padding -global -left 0 -right 0
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_L -buf_list {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L} \
  -sink_clustering_enable -sink_clustering_size 24 -sink_clustering_max_diameter 20 \
  -balance_levels -repair_clock_nets -apply_ndr none
detailed_placement

# Give the tiles an H-tree of their own from each clock port, so that their clock pins can arrive early by the
# tile's insertion delay. Every port's tree has the same shape, so a mux's functional and test inputs see the
# same delay and capture mode keeps the functional mode's timing. The tree builder was not used for these
# branches: on eight distant sinks it stopped with CTS-0065.
set master_trunk [$db findMaster BUFx12f_ASAP7_75t_L]
set master_leaf [$db findMaster BUFx4f_ASAP7_75t_L]
set clock_buffers 0
proc clock_buffer {master name x y input} {
  global block clock_buffers
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  incr clock_buffers
  return $net
}

# Find the rows of the tiles' clock pins
set rows [lsort -integer -unique [lmap pin $tile_pins {[$pin getBBox] yMin}]]
if {[llength $rows] != 4} {
  error "cts: expected the tiles' clock pins in 4 rows, found [llength $rows]"
}
set middle [expr {([lindex $rows 0] + [lindex $rows 3]) / 2}]

# Build one port's H-tree: a trunk up the spine's centre to the middle of the rows, then branches to the pairs
# of rows and to each row that has a tile on this port
proc tile_tree {port rows_used} {
  global block master_trunk rows middle
  set term [$block findBTerm $port]
  set box [[lindex [$term getBPins] 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set net [clock_buffer $master_trunk ${port}_tiles_root $x [expr {[$box yMax] + 2000}] [$term getNet]]
  set net [clock_buffer $master_trunk ${port}_tiles_trunk $x [expr {$middle / 2}] $net]
  set net [clock_buffer $master_trunk ${port}_tiles_middle $x $middle $net]
  set row_nets {}
  foreach {pair lower upper} {0 0 1 1 2 3} {
    if {$lower ni $rows_used && $upper ni $rows_used} {
      continue
    }
    set y [expr {([lindex $rows $lower] + [lindex $rows $upper]) / 2}]
    set pair_net [clock_buffer $master_trunk ${port}_tiles_pair_$pair $x $y $net]
    foreach row [list $lower $upper] {
      if {$row in $rows_used} {
        dict set row_nets $row [clock_buffer $master_trunk ${port}_tiles_row_$row $x [lindex $rows $row] $pair_net]
      }
    }
  }
  return $row_nets
}

# Hang each tile's detached inputs on its port's tree, then put every tile's clock pin and exit latches behind a
# leaf buffer, where the tile's padding and the branch's delay are added later
set ports {}
foreach pin $tile_pins {
  set name [[$pin getInst] getName]
  set row [lsearch -exact $rows [[$pin getBBox] yMin]]
  dict for {port loads} [dict get $detached $name] {
    dict lappend ports $port $row
  }
}
set port_rows {}
dict for {port used} $ports {
  dict set port_rows $port [tile_tree $port [lsort -unique $used]]
}
foreach pin $tile_pins {
  set tile [$pin getInst]
  set name [$tile getName]
  set box [$pin getBBox]
  set row [lsearch -exact $rows [$box yMin]]
  set mux [dict get $muxes $name]
  dict for {port loads} [dict get $detached $name] {
    set row_net [dict get $port_rows $port $row]
    if {$mux eq ""} {
      set x [expr {[$tile getOrient] eq "MY" ? [$box xMax] + 1000 : [$box xMin] - 2000}]
      set leaf_net [clock_buffer $master_leaf clk_core_${name}_leaf $x [$box yMin] $row_net]
      foreach load $loads {
        $load connect $leaf_net
      }
    } else {
      foreach load $loads {
        $load connect $row_net
      }
    }
  }
  if {$mux ne ""} {
    set x [expr {[$tile getOrient] eq "MY" ? [$box xMax] + 2000 : [$box xMin] - 3000}]
    set mux_net [[$mux findITerm Y] getNet]
    set leaf_net [odb::dbNet_create $block clk_${name}_leaf_net]
    $leaf_net setSigType CLOCK
    foreach load [$mux_net getITerms] {
      if {[$load isInputSignal]} {
        $load disconnect
        $load connect $leaf_net
      }
    }
    set leaf [odb::dbInst_create $block $master_leaf clk_${name}_leaf]
    $leaf setLocation $x [$box yMin]
    $leaf setPlacementStatus PLACED
    [$leaf findITerm A] connect $mux_net
    [$leaf findITerm Y] connect $leaf_net
    incr clock_buffers
  }
}
puts "cts: tiles' trees of $clock_buffers buffers on [join [dict keys $ports] {, }] over rows [join $rows {, }]"
detailed_placement

# Time the built trees; port budgets count from the mean arrival at the registers
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Read the clock arrival at the tile's port registers, measured on the tile's extracted wires. The view's
# midpoint of its earliest and latest register (177.4 ps) sat 6.5 ps before it, and only port registers meet the
# top's.
set insertion_file [open $::env(TOP_TILE_INSERTION)]
if {![regexp -line {^mean ([0-9.]+)$} [read $insertion_file] -> insertion]} {
  error "cts: no mean in $::env(TOP_TILE_INSERTION)"
}
close $insertion_file
set registers [all_registers -clock clk_core -edge_triggered -clock_pins]
set tile_clock_pins [get_pins u_tile_*/clk]

# The tree builder puts the ungated registers (576 here, most of them in the ingress and register blocks, the rest
# control registers spread along the spine) on a tree of their own, clk_core_regs, behind a chain of delay buffers
# that matches it to the clock gates' side. Its few taps are far apart: leaves beside row 1 hung on 86 to 118 um
# of wire from a tap at row 2 and arrived 85 ps after the other registers, and the whole tree arrived 28 ps late
# (run L, 4_cts.odb). Those registers drive the tiles and the link outputs, so the tile boundary and the port
# registers' skew take that lateness. First take delay buffers off the tree's root chain while it is late, then
# feed each leaf that is still late from the nearest earlier buffer of the ungated tree, through a chain of small
# buffers beside the leaf, sized to its lateness and corrected by measurement.
proc regs_tree_pins {registers} {
  set mine {}
  set other {}
  foreach pin $registers {
    set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
    if {$driver ne "NULL" && [string match clkbuf_*_clk_core_regs [[$driver getInst] getName]]} {
      lappend mine $pin
    } else {
      lappend other $pin
    }
  }
  return [list $mine $other]
}
proc leaf_sinks {leaf} {
  set pins {}
  foreach iterm [[[$leaf findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend pins [get_pins [[$iterm getInst] getName]/CLK]
    }
  }
  return $pins
}
proc output_arrival {inst} {
  return [get_property [get_pins [$inst getName]/Y] arrival_max_rise]
}
proc distance_um {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  return [expr {(abs($ax - $bx) + abs($ay - $by)) / 1000.0}]
}
set regs_tolerance 8
set regs_buffer [$db findMaster BUFx4f_ASAP7_75t_L]
set regs_root [$block findInst clkbuf_regs_0_clk_core]
if {$regs_root eq "NULL"} {
  error "cts: the tree builder made no tree for the ungated registers"
}
for {set step 0} {$step < 6} {incr step} {
  estimate_parasitics -placement
  lassign [regs_tree_pins $registers] mine other
  set gap [expr {[mean_arrival $mine] - [mean_arrival $other]}]
  puts [format "cts: ungated registers' tree, %d registers %.1f ps after the other %d" [llength $mine] $gap \
    [llength $other]]
  set above [[[$regs_root findITerm A] getNet] getFirstOutput]
  if {$gap < 12 || $above eq "NULL" || ![string match delaybuf_* [[$above getInst] getName]]} {
    break
  }
  set delay [$above getInst]
  set input [[$delay findITerm A] getNet]
  [$regs_root findITerm A] disconnect
  [$regs_root findITerm A] connect $input
  set output [[$delay findITerm Y] getNet]
  odb::dbInst_destroy $delay
  odb::dbNet_destroy $output
  puts "cts: delay buffer taken off the ungated registers' root"
}

# Feed the late leaves
estimate_parasitics -placement
set target [mean_arrival $other]
set sources {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {([string match clkbuf_*_clk_core $name] || [string match clkbuf_*_clk_core_regs $name]) &&
      ![string match clkbuf_leaf_*_clk_core_regs $name] && [$inst findITerm Y] ne "NULL" &&
      [[$inst findITerm Y] getNet] ne "NULL"} {
    lappend sources $inst
  }
}
set fed {}
foreach leaf [$block getInsts] {
  if {![string match clkbuf_leaf_*_clk_core_regs [$leaf getName]]} {
    continue
  }
  set sinks [leaf_sinks $leaf]
  if {[llength $sinks] == 0} {
    continue
  }
  set late [expr {[mean_arrival $sinks] - $target}]
  if {$late <= $regs_tolerance} {
    continue
  }
  # The latest source within reach that leaves room for one buffer; the reach widens if none is found
  set wanted [expr {[get_property [get_pins [$leaf getName]/A] arrival_max_rise] - $late}]
  set best ""
  foreach reach {40 80 160} {
    foreach source $sources {
      set distance [distance_um $source $leaf]
      set arrival [output_arrival $source]
      if {$distance <= $reach && $arrival + 15 + 0.25 * $distance <= $wanted &&
          ($best eq "" || $arrival > [lindex $best 1])} {
        set best [list $source $arrival $distance]
      }
    }
    if {$best ne ""} {
      break
    }
  }
  if {$best eq ""} {
    puts "cts: no earlier source for [$leaf getName]"
    continue
  }
  lassign $best source arrival distance
  set count [expr {max(1, round(($wanted - $arrival - 0.25 * $distance) / 18.0))}]
  set name [$leaf getName]
  set net [[$source findITerm Y] getNet]
  lassign [$leaf getLocation] x y
  set chain {}
  for {set index 0} {$index < $count} {incr index} {
    set buffer [odb::dbInst_create $block $regs_buffer ${name}_feed_$index]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block ${name}_feed_${index}_net]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    lappend chain $buffer
  }
  [$leaf findITerm A] disconnect
  [$leaf findITerm A] connect $net
  dict set fed $name [list $leaf $chain $count]
  puts [format "cts: %s %.1f ps late, fed from %s (%.1f um, %.1f ps) through %d buffers" $name $late \
    [$source getName] $distance $arrival $count]
}

# Correct each fed leaf's chain by a buffer at a time
for {set round 0} {$round < 4} {incr round} {
  estimate_parasitics -placement
  set changed 0
  dict for {name entry} $fed {
    lassign $entry leaf chain next
    set late [expr {[mean_arrival [leaf_sinks $leaf]] - $target}]
    if {$late > $regs_tolerance && [llength $chain] > 1} {
      # Take the first buffer out: the second reads the source's net
      set first [lindex $chain 0]
      set input [[$first findITerm A] getNet]
      set output [[$first findITerm Y] getNet]
      set second [lindex $chain 1]
      [$second findITerm A] disconnect
      [$second findITerm A] connect $input
      odb::dbInst_destroy $first
      odb::dbNet_destroy $output
      set chain [lrange $chain 1 end]
      incr changed
    } elseif {$late < -$regs_tolerance} {
      # Put a buffer in front of the first
      set first [lindex $chain 0]
      set input [[$first findITerm A] getNet]
      lassign [$first getLocation] x y
      set buffer [odb::dbInst_create $block $regs_buffer ${name}_feed_$next]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set net [odb::dbNet_create $block ${name}_feed_${next}_net]
      $net setSigType CLOCK
      [$buffer findITerm A] connect $input
      [$buffer findITerm Y] connect $net
      [$first findITerm A] disconnect
      [$first findITerm A] connect $net
      set chain [concat [list $buffer] $chain]
      incr next
      incr changed
    }
    dict set fed $name [list $leaf $chain $next]
  }
  if {$changed == 0} {
    break
  }
  puts "cts: round $round, $changed fed leaves corrected by a buffer"
}
estimate_parasitics -placement
lassign [regs_tree_pins $registers] mine other
set worst 0.0
foreach pin $mine {
  set worst [expr {max($worst, [get_property $pin arrival_max_rise])}]
}
puts [format "cts: ungated registers at a mean of %.1f ps, latest %.1f ps; the other registers at %.1f ps" \
  [mean_arrival $mine] $worst [mean_arrival $other]]
detailed_placement

# Put a buffer in front of a load pin, beside the load or at a given place
proc pad_pin {iterm name master {point {}}} {
  global block
  lassign [[$iterm getInst] getLocation] x y
  if {$point ne ""} {
    lassign $point x y
  }
  set pad [odb::dbInst_create $block $master $name]
  $pad setLocation $x $y
  $pad setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$pad findITerm A] connect [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  [$pad findITerm Y] connect $net
}

# Place of a port's pin, a row inside the core
proc port_location {port} {
  global block
  set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - 2000)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - 1000)}]
  return [list $x $y]
}

# Name each tile's leaf buffer
proc leaf_of {name} {
  global block
  set leaf [$block findInst clk_${name}_leaf]
  return [expr {$leaf eq "NULL" ? [$block findInst clk_core_${name}_leaf] : $leaf}]
}

# Find the top's registers beside each tile: those that drive its inputs and those that capture its outputs
proc clock_pins_of {cells} {
  global register_set
  set pins {}
  foreach cell $cells {
    set name [get_full_name $cell]/CLK
    if {[dict exists $register_set $name]} {
      lappend pins $name
    }
  }
  return [lsort -unique $pins]
}
set register_set {}
foreach pin $registers {
  dict set register_set [get_full_name $pin] 1
}
set beside {}
foreach pin $tile_pins {
  set name [[$pin getInst] getName]
  set drivers [get_fanin -to [get_pins "$name/in_* $name/out_grant"] -flat -startpoints_only -only_cells]
  set captures [get_fanout -from [get_pins "$name/out_* $name/in_credit $name/stat_malformed"] -flat \
    -endpoints_only -only_cells]
  dict set beside $name [get_pins [clock_pins_of [concat $drivers $captures]]]
  puts "cts: $name has [llength [dict get $beside $name]] top registers beside it"
}

# Set each tile's clock pin ahead of the mean of the top registers beside it by the tile's port-register
# arrival: a tile that is early gets a buffer behind its leaf, and when a tile is late the registers' tree is
# delayed at its root. Behind the mux, the delay serves the test clocks too. A step adds about 18 ps, so each
# tile is held within 10 ps; the tile boundary's budget is 20 ps between the two sides' registers.
set pad_master [$db findMaster BUFx2_ASAP7_75t_L]
set delay_master [$db findMaster BUFx4f_ASAP7_75t_L]
set port_net [[$block findBTerm clk_core] getNet]
set port_point [port_location clk_core]
set tolerance 10
for {set step 0} {$step < 40} {incr step} {
  estimate_parasitics -placement
  set early {}
  set late 0
  foreach pin $tile_pins {
    set name [[$pin getInst] getName]
    set arrival [get_property [get_pins $name/clk] arrival_max_rise]
    set gap [expr {[mean_arrival [dict get $beside $name]] - $insertion - $arrival}]
    puts [format "cts: step %d, %s clock pin %.1f ps ahead of its wanted arrival" $step $name $gap]
    if {$gap > $tolerance} {
      lappend early $name
    } elseif {$gap < -$tolerance} {
      incr late
    }
  }
  if {$late > 0} {
    foreach load [$port_net getITerms] {
      if {![string match *_tiles_root [[$load getInst] getName]]} {
        pad_pin $load clk_core_registers_delay_$step $delay_master $port_point
      }
    }
    puts "cts: step $step, $late tiles late, the registers' tree delayed at its root"
  } elseif {[llength $early] > 0} {
    foreach name $early {
      pad_pin [[leaf_of $name] findITerm A] clk_${name}_pad_$step $pad_master
    }
    puts "cts: step $step, [llength $early] tile clock branches padded by a buffer"
  } else {
    break
  }
}

# Delay the register clock's tree at its port until its registers arrive with the core clock's. The two are
# unrelated in the functional mode, but the tester pulses them together in shift and capture, where the scan
# chains cross between them: 390 ps apart, those links took chains of 25 hold buffers, which then missed the
# functional mode's crossing bound by 320 ps (run G).
set register_port_net [[$block findBTerm clk_reg] getNet]
set register_point [port_location clk_reg]
set register_pins [all_registers -clock clk_reg -edge_triggered -clock_pins]
set register_steps 0
while {$register_steps < 40} {
  estimate_parasitics -placement
  set gap [expr {[mean_arrival $registers] - [mean_arrival $register_pins]}]
  if {$gap < 12} {
    break
  }
  set pad [odb::dbInst_create $block $delay_master clk_reg_delay_$register_steps]
  $pad setLocation {*}$register_point
  $pad setPlacementStatus PLACED
  set pad_net [odb::dbNet_create $block clk_reg_delay_${register_steps}_net]
  $pad_net setSigType CLOCK
  foreach load [$register_port_net getITerms] {
    $load disconnect
    $load connect $pad_net
  }
  [$pad findITerm A] connect $register_port_net
  [$pad findITerm Y] connect $pad_net
  incr register_steps
}
puts [format "cts: clk_reg registers at %.1f ps after %d delay buffers, clk_core registers at %.1f ps" \
  [mean_arrival $register_pins] $register_steps [mean_arrival $registers]]

# Feed the clock gates of late port registers from one level higher in the tree. A gate and its own subtree
# put its registers about 100 ps behind the others, and registers on port paths must stay within 5% of the
# period of their mean arrival (run G: 5 of 2,273 over, by up to 108 ps).
set register_names {}
foreach pin $registers {
  dict set register_names [get_full_name $pin] 1
}
set port_inputs [lmap port [all_inputs -no_clocks] {
  expr {[get_full_name $port] in {scan_en test_mode rst_core_n rst_reg_n} ? [continue] : $port}
}]
set port_registers {}
foreach cell [concat [get_fanout -from $port_inputs -flat -endpoints_only -only_cells] \
    [get_fanin -to [all_outputs] -flat -startpoints_only -only_cells]] {
  set name [get_full_name $cell]/CLK
  if {[dict exists $register_names $name]} {
    dict set port_registers $name 1
  }
}
set port_registers [get_pins [dict keys $port_registers]]
set hoisted {}
for {set round 0} {$round < 2} {incr round} {
  estimate_parasitics -placement
  set mean [mean_arrival $port_registers]
  set gates {}
  foreach pin $port_registers {
    if {[get_property $pin arrival_max_rise] <= $mean + 30} {
      continue
    }
    # Walk up the tree to the clock gate that feeds this register
    set net [[sta::sta_to_db_pin $pin] getNet]
    for {set level 0} {$level < 6} {incr level} {
      if {$net eq "NULL"} {
        break
      }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        break
      }
      set inst [$driver getInst]
      if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend gates $inst
        break
      }
      set input [$inst findITerm A]
      if {$input eq "NULL"} {
        break
      }
      set net [$input getNet]
    }
  }
  set gates [lsort -unique $gates]
  if {[llength $gates] == 0} {
    break
  }
  foreach gate $gates {
    set clock [$gate findITerm CLK]
    set driver [[$clock getNet] getFirstOutput]
    if {$driver eq "NULL" || [[$driver getInst] findITerm A] eq "NULL"} {
      continue
    }
    set upper [[[$driver getInst] findITerm A] getNet]
    if {$upper eq "NULL" || [$upper getBTerms] ne ""} {
      continue
    }
    $clock disconnect
    $clock connect $upper
    lappend hoisted [$gate getName]
  }
  puts "cts: round $round, [llength $gates] clock gates of late port registers fed one level higher"
}
estimate_parasitics -placement
set mean [mean_arrival $port_registers]
set late [llength [lmap pin $port_registers {expr {[get_property $pin arrival_max_rise] > $mean + 44 ? 1 : [continue]}}]]
puts [format "cts: %d port registers on clk_core at a mean of %.1f ps, %d more than 44 ps behind" \
  [llength $port_registers] $mean $late]
detailed_placement

# Repair slew and load, with the test controls free so that the clock muxes' select net is buffered too
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]
detailed_placement
estimate_parasitics -placement
foreach pin $tile_clock_pins {
  puts [format "cts: %s at %.1f ps" [get_full_name $pin] [get_property $pin arrival_max_rise]]
}
puts "cts: after the tree"
report_clock_skew -setup
report_clock_skew -hold
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
set hold_before [hold_buffers]

# Repair setup at the slow corner, then hold at the fast one with a margin kept for sign-off
repair_timing -setup -setup_margin $::env(TOP_SETUP_MARGIN) -repair_tns 100
detailed_placement
estimate_parasitics -placement
unset_dont_use {HB1xp67_ASAP7_75t_R}
repair_timing -hold -hold_margin $::env(TOP_HOLD_MARGIN) -max_buffer_percent 20
detailed_placement
check_placement -verbose
global_connect

# Report the functional mode after repair
estimate_parasitics -placement
puts "cts: after repair"
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -format full_clock_expanded -digits 1 > $reports/4_cts_func_setup.txt
report_checks -path_delay min -format full_clock_expanded -digits 1 > $reports/4_cts_func_hold.txt
report_hold_buffers func $hold_before
report_cells cts

write_db $build/4_cts_func.odb
