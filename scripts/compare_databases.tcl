# ===========================================================================
# compare_databases.tcl : first difference between two databases
# ===========================================================================

proc read_database {path} {
  if {![file isfile $path] || ![file readable $path]} {
    utl::error FLW 220 "$path is missing or unreadable"
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set chip [$db getChip]
  if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} {
    utl::error FLW 221 "$path holds no block"
  }
  return [$chip getBlock]
}

proc box_text {box} {
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# ---------------------------------------------------------------------------
# Categories
# ---------------------------------------------------------------------------

# Die, core, rows and blockages
proc design_text {block} {
  set lines [dict create]
  dict set lines units [$block getDbUnitsPerMicron]
  dict set lines die   [box_text [$block getDieArea]]
  dict set lines core  [box_text [$block getCoreArea]]
  foreach row [$block getRows] {
    dict set lines "row [$row getName]" [list [[$row getSite] getName] {*}[$row getOrigin] \
      [$row getOrient] [$row getSiteCount] [$row getSpacing]]
  }
  set index 0
  foreach blockage [$block getBlockages] {
    dict set lines [format "blockage %06d" [incr index]] [box_text [$blockage getBBox]]
  }
  set index 0
  foreach obstruction [$block getObstructions] {
    dict set lines [format "obstruction %06d" [incr index]] \
      [list [[[$obstruction getBBox] getTechLayer] getName] {*}[box_text [$obstruction getBBox]]]
  }
  return $lines
}

# Master, origin, orientation and placement status
proc instance_text {block} {
  set lines [dict create]
  foreach inst [$block getInsts] {
    dict set lines [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] \
      [$inst getOrient] [$inst getPlacementStatus]]
  }
  return $lines
}

# Net, direction, status and pin shapes of each port
proc terminal_text {block} {
  set lines [dict create]
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    set shapes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend shapes [list [[$box getTechLayer] getName] {*}[box_text $box] [$bpin getPlacementStatus]]
      }
    }
    dict set lines [$bterm getName] [list [expr {$net eq "NULL" ? "-" : [$net getName]}] \
      [$bterm getIoType] [$bterm getSigType] {*}[lsort $shapes]]
  }
  return $lines
}

# Use, wire type, rule and connections of each net
proc net_text {block} {
  set lines [dict create]
  foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    dict set lines [$net getName] [list [$net getSigType] [$net getWireType] \
      [expr {$rule eq "NULL" ? "-" : [$rule getName]}] [$net isSpecial] [$net isDoNotTouch] {*}[lsort $pins]]
  }
  return $lines
}

# Global route guides
proc guide_text {block} {
  set lines [dict create]
  foreach net [$block getNets] {
    set guides [lmap guide [$net getGuides] {
      list [[$guide getLayer] getName] {*}[box_text [$guide getBox]]
    }]
    if {[llength $guides] > 0} {
      dict set lines [$net getName] [lsort $guides]
    }
  }
  return $lines
}

# Routed wires as the decoder reads them, one item a step. The steps keep
# their stored order, so a wire stored in another order reads as changed.
proc wire_text {block} {
  set lines [dict create]
  set decoder [odb::dbWireDecoder]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set steps {}
    $decoder begin $wire
    while {[set step [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
      switch -- $step \
        $::odb::dbWireDecoder_PATH {
          lappend steps [list path [[$decoder getLayer] getName] [$decoder getWireType]]
        } $::odb::dbWireDecoder_JUNCTION {
          lappend steps [list junction [$decoder getJunctionValue] [[$decoder getLayer] getName]]
        } $::odb::dbWireDecoder_SHORT {
          lappend steps [list short [$decoder getJunctionValue] [[$decoder getLayer] getName]]
        } $::odb::dbWireDecoder_VWIRE {
          lappend steps [list virtual [$decoder getJunctionValue] [[$decoder getLayer] getName]]
        } $::odb::dbWireDecoder_POINT {
          lappend steps [list point {*}[$decoder getPoint]]
        } $::odb::dbWireDecoder_POINT_EXT {
          lappend steps [list point {*}[$decoder getPoint_ext]]
        } $::odb::dbWireDecoder_VIA {
          lappend steps [list via [[$decoder getVia] getName]]
        } $::odb::dbWireDecoder_TECH_VIA {
          lappend steps [list via [[$decoder getTechVia] getName]]
        } $::odb::dbWireDecoder_RECT {
          # The decoder returns the offsets by reference only, so they are
          # read from the wire's data, which holds them from the step on
          set index [$decoder getJunctionId]
          lappend steps [list rect {*}[lmap offset {0 1 2 3} { $wire getData [expr {$index + $offset}] }]]
        } $::odb::dbWireDecoder_ITERM {
          set iterm [$decoder getITerm]
          lappend steps [list pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        } $::odb::dbWireDecoder_BTERM {
          lappend steps [list pin [[$decoder getBTerm] getName]]
        } $::odb::dbWireDecoder_RULE {
          lappend steps [list rule [[$decoder getRule] getName]]
        } default {
          utl::error FLW 222 "[$net getName]: wire step $step is not known"
        }
    }
    dict set lines [$net getName] $steps
  }
  return $lines
}

# Power and ground shapes
proc special_wire_text {block} {
  set lines [dict create]
  foreach net [$block getNets] {
    set shapes {}
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia]} {
          set via [expr {[$sbox getTechVia] ne "NULL" ? [[$sbox getTechVia] getName] : [[$sbox getBlockVia] getName]}]
          lappend shapes [list via $via {*}[box_text $sbox]]
        } else {
          lappend shapes [list [[$sbox getTechLayer] getName] {*}[box_text $sbox] [$sbox getWireShapeType]]
        }
      }
    }
    if {[llength $shapes] > 0} {
      dict set lines [$net getName] [lsort $shapes]
    }
  }
  return $lines
}

# Order in which the database holds its instances and nets, which the
# tools follow when they walk the design
proc order_text {block} {
  set lines [dict create]
  set index 0
  foreach inst [$block getInsts] {
    dict set lines [format "instance %07d" [incr index]] [$inst getName]
  }
  set index 0
  foreach net [$block getNets] {
    dict set lines [format "net %07d" [incr index]] [$net getName]
  }
  return $lines
}

# ---------------------------------------------------------------------------
# Comparison
# ---------------------------------------------------------------------------

# Items from the first that differs, at most eight
proc excerpt {items other} {
  set index 0
  while {$index < [llength $items] && [lindex $items $index] eq [lindex $other $index]} {
    incr index
  }
  set shown [lrange $items $index [expr {$index + 7}]]
  if {$index > 0} {
    set shown [linsert $shown 0 "(item $index)"]
  }
  return [string range [join $shown " "] 0 400]
}

proc write_text {file lines} {
  set channel [open $file w]
  foreach key [lsort [dict keys $lines]] {
    puts $channel "$key\t[dict get $lines $key]"
  }
  close $channel
}

proc compare_category {category first second} {
  set only_first  0
  set only_second 0
  set changed     0
  set first_key   ""
  foreach key [lsort -unique [concat [dict keys $first] [dict keys $second]]] {
    if {![dict exists $second $key]} {
      incr only_first
    } elseif {![dict exists $first $key]} {
      incr only_second
    } elseif {[dict get $first $key] ne [dict get $second $key]} {
      incr changed
    } else {
      continue
    }
    if {$first_key eq ""} {
      set first_key $key
    }
  }
  set count [expr {$only_first + $only_second + $changed}]
  if {$count == 0} {
    puts [format "%-14s %8d same" $category [dict size $first]]
    return 0
  }
  puts [format "%-14s %8d differ: %d changed, %d only in the first, %d only in the second" \
    $category $count $changed $only_first $only_second]
  set first_items  [expr {[dict exists $first $first_key] ? [dict get $first $first_key] : "(absent)"}]
  set second_items [expr {[dict exists $second $first_key] ? [dict get $second $first_key] : "(absent)"}]
  puts "  first difference: $first_key"
  puts "    first:  [excerpt $first_items $second_items]"
  puts "    second: [excerpt $second_items $first_items]"
  return $count
}

# ---------------------------------------------------------------------------
# Run
# ---------------------------------------------------------------------------

# Exit status 0 when every category is the same, 1 when one differs and 2
# when the databases can't be read, so that a failed read never passes
if {[catch {
  set first_path   $::env(COMPARE_FIRST)
  set second_path  $::env(COMPARE_SECOND)
  set first_block  [read_database $first_path]
  set second_block [read_database $second_path]
} message]} {
  puts "databases not compared: $message"
  exit 2
}
puts "first:  $first_path"
puts "second: $second_path"

set categories {
  design        design_text
  instances     instance_text
  terminals     terminal_text
  nets          net_text
  guides        guide_text
  wires         wire_text
  special_wires special_wire_text
  order         order_text
}

# Each category's text is also written out when COMPARE_DIR is set
set text_dir [expr {[info exists ::env(COMPARE_DIR)] ? $::env(COMPARE_DIR) : ""}]

set differing {}
foreach {category command} $categories {
  set first_lines  [$command $first_block]
  set second_lines [$command $second_block]
  if {$text_dir ne ""} {
    file mkdir $text_dir
    write_text $text_dir/first_$category.txt $first_lines
    write_text $text_dir/second_$category.txt $second_lines
  }
  if {[compare_category $category $first_lines $second_lines] > 0} {
    lappend differing $category
  }
}

if {[llength $differing] == 0} {
  puts "databases are the same"
  exit 0
}
puts "databases differ in: $differing"
exit 1
