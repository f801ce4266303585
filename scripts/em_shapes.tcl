# -----------------------------------------------------------------------------
# em_shapes.tcl  Supply wires, vias and pins for the EM check
# -----------------------------------------------------------------------------

read_db $::env(EM_DB)

set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set out [open $::env(EM_SHAPES) w]
puts $out "# kind\tnet\tlayer\txmin\tymin\txmax\tymax\tcuts"

proc emit {kind net layer box cuts} {
  global out units
  puts $out [join [list $kind $net $layer \
    [expr {[$box xMin] / $units}] [expr {[$box yMin] / $units}] \
    [expr {[$box xMax] / $units}] [expr {[$box yMax] / $units}] $cuts] "\t"]
}

# Special wires and vias
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  set name [$net getName]
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia]} {
        emit wire $name [[$box getTechLayer] getName] $box 0
        continue
      }
      # Via boxes are relative to the via origin
      set via [$box getTechVia]
      if {$via eq "NULL"} { set via [$box getBlockVia] }
      lassign [$box getViaXY] origin_x origin_y
      set cuts 0
      foreach part [$via getBoxes] {
        set layer [$part getTechLayer]
        if {[$layer getType] eq "CUT"} {
          set cut_layer [$layer getName]
          incr cuts
          continue
        }
        puts $out [join [list wire $name [$layer getName] \
          [expr {([$part xMin] + $origin_x) / $units}] [expr {([$part yMin] + $origin_y) / $units}] \
          [expr {([$part xMax] + $origin_x) / $units}] [expr {([$part yMax] + $origin_y) / $units}] 0] "\t"]
      }
      emit via $name $cut_layer $box $cuts
    }
  }

  # Block pins
  foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        emit wire $name [[$box getTechLayer] getName] $box 0
      }
    }
  }

  # Supply pins of macros and cells, in block coordinates
  foreach iterm [$net getITerms] {
    set kind [expr {[[[$iterm getInst] getMaster] isBlock] ? "pin" : "cellpin"}]
    foreach pin [[$iterm getMTerm] getMPins] {
      foreach shape [$pin getGeometry] {
        if {[$shape getTechLayer] eq "NULL" || [[$shape getTechLayer] getType] ne "ROUTING"} continue
        # Rect transforms do not reach Tcl, so both corners go through as points
        set transform [[$iterm getInst] getTransform]
        set low [odb::new_Point [$shape xMin] [$shape yMin]]
        set high [odb::new_Point [$shape xMax] [$shape yMax]]
        $transform apply $low
        $transform apply $high
        puts $out [join [list $kind $name [[$shape getTechLayer] getName] \
          [expr {min([$low x], [$high x]) / $units}] [expr {min([$low y], [$high y]) / $units}] \
          [expr {max([$low x], [$high x]) / $units}] [expr {max([$low y], [$high y]) / $units}] 0] "\t"]
      }
    }
  }
}

close $out
