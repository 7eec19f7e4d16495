# COUNTS
set passed 0
set failed 0
set skipped 0

proc item {name ok text} {
  global passed failed
  if {$ok} {
    incr passed
    puts [format "PASS  %-28s %s" $name $text]
  } else {
    incr failed
    puts [format "FAIL  %-28s %s" $name $text]
  }
}

proc skip {name text} {
  global skipped
  incr skipped
  puts [format "SKIP  %-28s %s" $name $text]
}

proc um {value} {
  expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

# TARGETS
# Utilization is the starting figure on the specification's basis (Floorplan,
# Sizes): the standard-cell area of the synthesized netlist, plus the
# macros' outline area, over the core area that the rows span. It must lie
# within one point of the level's target.
set targets [dict create \
  reduce_slice {utilization 48.0 top_layer M5 supply_layer M5 pins {north *}} \
  reduce_frontend {utilization 52.0 top_layer M6 supply_layer M6 pins {west ingress* east beat* east release*}} \
  reduce_top {top_layer M7 supply_layer M9 pins {west ingress* east egress* south ring_* south core_clk south ring_clk south core_rst_n south ring_rst_n south scan_*}}]
set utilization_band 1.0
set channel_limit 12.0
set keep_out_size 25.0
set slice_corner 6.5

# INPUTS
# CHECK_LEVEL, CHECK_DEF and CHECK_CONFIG name the level, its placed DEF and
# its config.mk, CHECK_SYNTH the synthesis report of a level with a
# utilization target, and CHECK_LEFS adds the partitions' views for the top.
# An input that cannot be read ends the check with exit status 2, a failed
# item with 1.
set level $env(CHECK_LEVEL)
if {![dict exists $targets $level]} {
  puts "cannot check level $level"
  exit 2
}
set target [dict get $targets $level]
set platform $env(FLOW_HOME)/platforms/asap7
set lefs [list $platform/lef/asap7_tech_1x_201209.lef]
foreach vt {L R SL} {
  lappend lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x64 fakeregfile_128x64 fakeram7_256x34} {
  lappend lefs $platform/lef/$macro.lef
}
if {[info exists env(CHECK_LEFS)]} {
  lappend lefs {*}$env(CHECK_LEFS)
}
set inputs [list $env(CHECK_DEF) $env(CHECK_CONFIG)]
if {[dict exists $target utilization]} {
  if {![info exists env(CHECK_SYNTH)]} {
    puts "cannot read the synthesis report: CHECK_SYNTH is not set"
    exit 2
  }
  lappend inputs $env(CHECK_SYNTH)
}
foreach file [concat $lefs $inputs] {
  if {![file readable $file]} {
    puts "cannot read $file"
    exit 2
  }
}
if {[dict exists $target utilization]} {
  set in [open $env(CHECK_SYNTH)]
  set report [read $in]
  close $in
  if {![regexp -line {^cell area um2\s+([0-9.]+)\s*$} $report -> synthesized_area]} {
    puts "cannot read the cell area from $env(CHECK_SYNTH)"
    exit 2
  }
}
if {[catch {
  foreach lef $lefs {
    read_lef $lef
  }
  read_def $env(CHECK_DEF)
} message]} {
  puts "cannot read the layout: $message"
  exit 2
}

# The flow's settings, from the plain assignments of the level's config.mk.
set settings [dict create]
set in [open $env(CHECK_CONFIG)]
foreach line [split [read $in] "\n"] {
  if {[regexp {^\s*(?:export\s+)?([A-Z_0-9]+)\s*[:?]?=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $in

# A fault of the script itself ends the check as unreadable input does.
if {[catch {

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]
set core [$block getCoreArea]

# UTILIZATION
if {[dict exists $target utilization]} {
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
  }
  set rows [$block getRows]
  if {[llength $rows] == 0} {
    item utilization 0 "no rows, so no core area"
  } else {
    set box [[lindex $rows 0] getBBox]
    set x1 [$box xMin]; set y1 [$box yMin]; set x2 [$box xMax]; set y2 [$box yMax]
    foreach row $rows {
      set box [$row getBBox]
      set x1 [expr {min($x1, [$box xMin])}]
      set y1 [expr {min($y1, [$box yMin])}]
      set x2 [expr {max($x2, [$box xMax])}]
      set y2 [expr {max($y2, [$box yMax])}]
    }
    set core_area [expr {[um [expr {$x2 - $x1}]] * [um [expr {$y2 - $y1}]]}]
    set utilization [expr {100.0 * ($synthesized_area + $macro_area) / $core_area}]
    set goal [dict get $target utilization]
    item utilization [expr {abs($utilization - $goal) <= $utilization_band}] \
      [format "%.1f%% starting, (%.1f + %.1f) / %.1f um2, target %.0f%% (%.0f to %.0f)" $utilization \
        $synthesized_area $macro_area $core_area $goal [expr {$goal - $utilization_band}] [expr {$goal + $utilization_band}]]
  }
}

# PIN SIDES
proc pin_side {bterm} {
  set die [[ord::get_db_block] getDieArea]
  set box [$bterm getBBox]
  set sides {}
  if {[$box xMin] <= [$die xMin]} { lappend sides west }
  if {[$box xMax] >= [$die xMax]} { lappend sides east }
  if {[$box yMin] <= [$die yMin]} { lappend sides south }
  if {[$box yMax] >= [$die yMax]} { lappend sides north }
  return $sides
}

foreach {side pattern} [dict get $target pins] {
  set total 0
  set wrong {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL" || ![string match $pattern [$bterm getName]]} {
      continue
    }
    incr total
    if {[llength [$bterm getBPins]] == 0 || $side ni [pin_side $bterm]} {
      lappend wrong [$bterm getName]
    }
  }
  if {$total == 0} {
    set text "no signal pin matches $pattern"
  } elseif {[llength $wrong]} {
    set text "$total pins $pattern, [llength $wrong] not on the $side edge, first [lindex $wrong 0]"
  } else {
    set text "$total pins $pattern, all on the $side edge"
  }
  item "pins $pattern" [expr {$total > 0 && [llength $wrong] == 0}] $text
}

# ROUTED WIRES
# Signal wiring is read from the DEF text, one segment between each pair of
# points of a path, since the database gives no layer for its wire shapes.
proc def_segments {file} {
  set in [open $file]
  set text [read $in]
  close $in
  set start [string first "\nNETS " $text]
  set stop [string first "\nEND NETS" $text]
  set segments {}
  if {$start < 0 || $stop < 0} {
    return $segments
  }
  foreach statement [split [string range $text $start $stop] ";"] {
    if {![regexp {^\s*-\s+(\S+)} $statement -> net]} {
      continue
    }
    set tokens [regexp -all -inline {\S+} $statement]
    set layer ""
    set previous {}
    for {set i 0} {$i < [llength $tokens]} {incr i} {
      set token [lindex $tokens $i]
      if {$token in {ROUTED NEW FIXED COVER NOSHIELD}} {
        incr i
        set layer [lindex $tokens $i]
        set previous {}
      } elseif {$token eq "("} {
        set x [lindex $tokens [expr {$i + 1}]]
        set y [lindex $tokens [expr {$i + 2}]]
        if {$x eq "*"} { set x [lindex $previous 0] }
        if {$y eq "*"} { set y [lindex $previous 1] }
        if {[llength $previous] && $layer ne ""} {
          lappend segments [list $net $layer \
            [expr {min($x, [lindex $previous 0])}] [expr {min($y, [lindex $previous 1])}] \
            [expr {max($x, [lindex $previous 0])}] [expr {max($y, [lindex $previous 1])}]]
        }
        set previous [list $x $y]
        while {[lindex $tokens $i] ne ")"} {
          incr i
        }
      }
    }
  }
  return $segments
}
set segments [def_segments $env(CHECK_DEF)]

# ROUTING LAYERS
proc layer_number {name} {
  set layer [[[ord::get_db] getTech] findLayer $name]
  if {$layer eq "NULL"} {
    return -1
  }
  $layer getRoutingLevel
}

set top_layer [dict get $target top_layer]
set setting [expr {[dict exists $settings MAX_ROUTING_LAYER] ? [dict get $settings MAX_ROUTING_LAYER] : "unset"}]
item "routing layer setting" [expr {$setting eq $top_layer}] "MAX_ROUTING_LAYER $setting, target $top_layer"

set top_level [layer_number $top_layer]
set supply_level [layer_number [dict get $target supply_layer]]
set high_signal {}
set high_supply {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set level_number [[$box getTechLayer] getRoutingLevel]
      if {[$bterm getSigType] in {POWER GROUND}} {
        if {$level_number > $supply_level} { lappend high_supply [$bterm getName] }
      } elseif {$level_number > $top_level} {
        lappend high_signal [$bterm getName]
      }
    }
  }
}
foreach segment $segments {
  lassign $segment net layer
  if {[layer_number $layer] > $top_level} {
    lappend high_signal $net
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set level_number [[$box getTechLayer] getRoutingLevel]
      if {[$net getSigType] in {POWER GROUND}} {
        if {$level_number > $supply_level} { lappend high_supply [$net getName] }
      } elseif {$level_number > $top_level} {
        lappend high_signal [$net getName]
      }
    }
  }
}
set high_signal [lsort -unique $high_signal]
set high_supply [lsort -unique $high_supply]
item "signal layers" [expr {[llength $high_signal] == 0}] \
  "[llength $high_signal] signal pins or nets above $top_layer[expr {[llength $high_signal] ? ", first [lindex $high_signal 0]" : ""}]"
item "supply layers" [expr {[llength $high_supply] == 0}] \
  "[llength $high_supply] supply pins or nets above [dict get $target supply_layer]"

# MACROS
proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return $found
}

# The edge that holds a macro's signal pins, after its orientation.
proc pin_edge {inst} {
  set master [$inst getMaster]
  set x1 1e12
  set x2 -1e12
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set x1 [expr {min($x1, [$box xMin])}]
        set x2 [expr {max($x2, [$box xMax])}]
      }
    }
  }
  set edge [expr {$x1 < [$master getWidth] - $x2 ? "west" : "east"}]
  if {[$inst getOrient] in {MY R180}} {
    set edge [expr {$edge eq "west" ? "east" : "west"}]
  }
  return $edge
}

# Pairs are taken west to east within a row of macros of one master. A pair
# faces when the western macro has its pins on its east edge and the eastern
# one on its west edge.
set sram_masters {fakeram_256x64 fakeregfile_128x64 fakeram7_256x34}
set sram_count 0
foreach master_name $sram_masters {
  set srams [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} [macros_of $master_name]]
  if {[llength $srams] == 0} {
    continue
  }
  incr sram_count [llength $srams]
  if {[llength $srams] % 2} {
    item "pairs $master_name" 0 "[llength $srams] macros do not form pairs"
    continue
  }
  set faults {}
  foreach {west east} $srams {
    if {[pin_edge $west] ne "east" || [pin_edge $east] ne "west"} {
      lappend faults "[$west getName] [$west getOrient] and [$east getName] [$east getOrient]"
    }
  }
  item "pairs $master_name" [expr {[llength $faults] == 0}] \
    "[expr {[llength $srams] / 2}] pairs[expr {[llength $faults] ? ", not facing: [lindex $faults 0]" : " facing"}]"
}
if {$sram_count == 0} {
  item "srams" 0 "no SRAM macro found"
}

# SLICE CORNER
# The corner toward the top's crossing, north-east in the slice's own frame,
# holds no cell and no wire, so that nothing lies under the keep-out.
proc box_faults {x1 y1 x2 y2 below_level} {
  set block [ord::get_db_block]
  set faults {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$box xMax] > $x1 && [$box xMin] < $x2 && [$box yMax] > $y1 && [$box yMin] < $y2} {
      if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] in {fakeram_256x64 fakeregfile_128x64 fakeram7_256x34}} {
        lappend faults [$inst getName]
      }
    }
  }
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia]} {
          set via [expr {[$wire getTechVia] ne "NULL" ? [$wire getTechVia] : [$wire getBlockVia]}]
          set layer [$via getBottomLayer]
        } else {
          set layer [$wire getTechLayer]
        }
        if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] >= $below_level} {
          continue
        }
        if {[$wire xMax] > $x1 && [$wire xMin] < $x2 && [$wire yMax] > $y1 && [$wire yMin] < $y2} {
          lappend faults [$net getName]
          break
        }
      }
    }
  }
  foreach segment $::segments {
    lassign $segment net layer sx1 sy1 sx2 sy2
    if {[layer_number $layer] < $below_level && $sx2 >= $x1 && $sx1 <= $x2 && $sy2 >= $y1 && $sy1 <= $y2} {
      lappend faults $net
    }
  }
  lsort -unique $faults
}

# Whether blockages and obstructions on every layer up to the limit cover a box.
proc box_blocked {x1 y1 x2 y2 below_level} {
  set block [ord::get_db_block]
  set placement 0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMin] <= $x1 && [$box yMin] <= $y1 && [$box xMax] >= $x2 && [$box yMax] >= $y2} {
      set placement 1
    }
  }
  set layers {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box xMin] <= $x1 && [$box yMin] <= $y1 && [$box xMax] >= $x2 && [$box yMax] >= $y2} {
      lappend layers [[$box getTechLayer] getRoutingLevel]
    }
  }
  set missing 0
  for {set level_number 1} {$level_number < $below_level} {incr level_number} {
    if {$level_number ni $layers} {
      incr missing
    }
  }
  list $placement $missing
}

if {$level eq "reduce_slice"} {
  set size [expr {round($slice_corner * [$block getDbUnitsPerMicron])}]
  set x1 [expr {[$die xMax] - $size}]
  set y1 [expr {[$die yMax] - $size}]
  set faults [box_faults $x1 $y1 [$die xMax] [$die yMax] [expr {[layer_number M5] + 1}]]
  item "inner corner empty" [expr {[llength $faults] == 0}] \
    "[llength $faults] cells or nets in the north-east $slice_corner um corner"
  lassign [box_blocked $x1 $y1 [$die xMax] [$die yMax] [expr {[layer_number M5] + 1}]] placement missing
  item "inner corner blocked" [expr {$placement && $missing == 0}] \
    "placement blockage [expr {$placement ? "present" : "missing"}], $missing of M1 to M5 without an obstruction"
}

# TOP FLOORPLAN
if {$level eq "reduce_top"} {
  set slices [macros_of reduce_slice]
  set frontend [macros_of reduce_frontend]
  if {[llength $slices] != 4 || [llength $frontend] != 1} {
    item "partitions" 0 "[llength $frontend] front end and [llength $slices] slices found, 1 and 4 expected"
  } else {
    item "partitions" 1 "1 front end and 4 slices"

    # Orientation by quadrant of the slice array.
    set xs {}
    set ys {}
    foreach slice $slices {
      set box [$slice getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set middle_x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
    set middle_y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
    set expected [dict create south-west R0 south-east MY north-west MX north-east R180]
    set faults {}
    foreach slice $slices x $xs y $ys {
      set quadrant "[expr {$y < $middle_y ? "south" : "north"}]-[expr {$x < $middle_x ? "west" : "east"}]"
      if {[$slice getOrient] ne [dict get $expected $quadrant]} {
        lappend faults "[$slice getName] $quadrant [$slice getOrient]"
      }
    }
    item "slice orientation" [expr {[llength $faults] == 0}] \
      "[expr {[llength $faults] ? "wrong: [join $faults {, }]" : "R0 south-west, MY south-east, MX north-west, R180 north-east"}]"

    # Channels: the gap from each partition to its nearest neighbour to the
    # east and to the north.
    set partitions [concat $frontend $slices]
    set channels {}
    foreach a $partitions {
      set p [$a getBBox]
      set east 1e12
      set north 1e12
      foreach b $partitions {
        set q [$b getBBox]
        if {$a ne $b && [$q xMin] >= [$p xMax] && [$q yMin] < [$p yMax] && [$q yMax] > [$p yMin]} {
          set east [expr {min($east, [$q xMin] - [$p xMax])}]
        }
        if {$a ne $b && [$q yMin] >= [$p yMax] && [$q xMin] < [$p xMax] && [$q xMax] > [$p xMin]} {
          set north [expr {min($north, [$q yMin] - [$p yMax])}]
        }
      }
      foreach gap [list $east $north] direction {east north} {
        if {$gap < 1e12} {
          lappend channels [list [um $gap] "[$a getName] $direction"]
        }
      }
    }
    set widest [lindex [lsort -real -decreasing -index 0 $channels] 0]
    item "channel widths" [expr {[llength $channels] > 0 && [lindex $widest 0] <= $channel_limit + 0.0005}] \
      [format "%d channels, widest %.3f um (%s), limit %.1f um" [llength $channels] [lindex $widest 0] [lindex $widest 1] $channel_limit]

    # Keep-out centred on the crossing of the slice array's channels.
    set west_edges {}
    set east_edges {}
    set south_edges {}
    set north_edges {}
    foreach slice $slices x $xs y $ys {
      set box [$slice getBBox]
      if {$x < $middle_x} { lappend west_edges [$box xMax] } else { lappend east_edges [$box xMin] }
      if {$y < $middle_y} { lappend south_edges [$box yMax] } else { lappend north_edges [$box yMin] }
    }
    set centre_x [expr {([tcl::mathfunc::max {*}$west_edges] + [tcl::mathfunc::min {*}$east_edges]) / 2}]
    set centre_y [expr {([tcl::mathfunc::max {*}$south_edges] + [tcl::mathfunc::min {*}$north_edges]) / 2}]
    set half [expr {round($keep_out_size / 2 * [$block getDbUnitsPerMicron])}]
    set x1 [expr {$centre_x - $half}]
    set y1 [expr {$centre_y - $half}]
    set x2 [expr {$centre_x + $half}]
    set y2 [expr {$centre_y + $half}]
    set m8 [layer_number M8]
    set faults [box_faults $x1 $y1 $x2 $y2 $m8]
    item "keep-out empty" [expr {[llength $faults] == 0}] \
      [format "%d cells or nets below M8 in the %.0f um square at (%.2f, %.2f)%s" [llength $faults] $keep_out_size \
        [um $centre_x] [um $centre_y] [expr {[llength $faults] ? ", first [lindex $faults 0]" : ""}]]
    lassign [box_blocked $x1 $y1 $x2 $y2 $m8] placement missing
    item "keep-out blocked" [expr {$placement && $missing == 0}] \
      "placement blockage [expr {$placement ? "present" : "missing"}], $missing of M1 to M7 without an obstruction"
  }
}

# SCAN CHAINS
# A chain runs from scan_in[i] through scan flops, joined QN to SI through
# buffers, inverters and lockup latches, to scan_out[i]. A hardened block is
# crossed from its scan_in[k] to its scan_out[k].
proc is_scan_flop {inst} {
  string match SDF* [[$inst getMaster] getName]
}

proc pass_through {inst} {
  regexp {^(BUF|INV|HB|DLL)} [[$inst getMaster] getName]
}

proc next_stops {net} {
  set stops {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {[is_scan_flop $inst] && $pin eq "SI"} {
      lappend stops [list flop $inst]
    } elseif {[pass_through $inst] && $pin in {A D}} {
      foreach out [$inst getITerms] {
        if {[[$out getMTerm] getIoType] eq "OUTPUT" && [$out getNet] ne "NULL"} {
          lappend stops {*}[next_stops [$out getNet]]
        }
      }
    } elseif {[[$inst getMaster] isBlock] && [regexp {^scan_in\[([0-9]+)\]$} $pin -> index]} {
      set out [$inst findITerm "scan_out\[$index\]"]
      if {$out ne "NULL" && [$out getNet] ne "NULL"} {
        lappend stops [list block $inst] {*}[next_stops [$out getNet]]
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[regexp {^scan_out\[([0-9]+)\]$} [$bterm getName] -> index]} {
      lappend stops [list port $index]
    }
  }
  return $stops
}

# The source of a net behind buffers and inverters: a cell output or a port.
proc net_source {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      foreach bterm [$net getBTerms] {
        return "port [$bterm getName]"
      }
      return "none"
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      return "[$inst getName] [[$driver getMTerm] getName]"
    }
    set net [[$inst findITerm A] getNet]
  }
  return "none"
}

# A flop counts as stitched when its SI comes from a source of its own: not
# its D's source, a tie cell or nothing.
set scan_flops {}
set stitched 0
foreach inst [$block getInsts] {
  if {![is_scan_flop $inst]} {
    continue
  }
  lappend scan_flops $inst
  set si [$inst findITerm SI]
  set d [$inst findITerm D]
  if {$si eq "NULL" || [$si getNet] eq "NULL"} {
    continue
  }
  set source [net_source [$si getNet]]
  if {$source eq "none" || [string match TIE* [lindex $source 0]]} {
    continue
  }
  if {$d ne "NULL" && [$d getNet] ne "NULL" && $source eq [net_source [$d getNet]]} {
    continue
  }
  incr stitched
}

if {[llength $scan_flops] == 0} {
  item "scan flops" 0 "no scan flop in the layout"
} elseif {!$stitched} {
  skip "scan chains" "not checked: none of the [llength $scan_flops] scan flops has its SI joined to a chain yet"
} else {
  set on_chain [dict create]
  set chain_faults 0
  foreach bterm [lsort -dictionary -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
    if {![regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> index]} {
      continue
    }
    set length 0
    set blocks 0
    set end "open"
    set frontier [list [$bterm getNet]]
    set steps 0
    while {[llength $frontier] && $steps < 1000000} {
      incr steps
      set net [lindex $frontier 0]
      set frontier [lrange $frontier 1 end]
      if {$net eq "NULL"} {
        continue
      }
      foreach stop [next_stops $net] {
        lassign $stop kind what
        if {$kind eq "port"} {
          set end "scan_out\[$what\]"
        } elseif {$kind eq "block"} {
          incr blocks
        } elseif {![dict exists $on_chain [$what getName]]} {
          dict set on_chain [$what getName] $index
          incr length
          set qn [$what findITerm QN]
          if {$qn ne "NULL"} {
            lappend frontier [$qn getNet]
          }
        }
      }
    }
    set ok [expr {$end eq "scan_out\[$index\]" && ($length > 0 || $blocks > 0)}]
    if {!$ok} {
      incr chain_faults
    }
    item "scan chain $index" $ok "$length flops, $blocks blocks crossed, ends at $end"
  }
  set off [expr {[llength $scan_flops] - [dict size $on_chain]}]
  item "scan coverage" [expr {$off == 0}] "[dict size $on_chain] of [llength $scan_flops] scan flops on a chain"
}

} message]} {
  puts "check stopped: $message"
  exit 2
}

# RESULT
if {$skipped} {
  puts "$passed passed, $failed failed, $skipped skipped"
} else {
  puts "$passed passed, $failed failed"
}
exit [expr {$failed ? 1 : 0}]
