# ----------------------------------------------------------------------
# wire_ends.tcl    Routed wire ends on own pins at gcell lines
# ----------------------------------------------------------------------
# The router writes its wires back cut at the edges of its workers, which
# lie on gcell lines. Where such a cut falls on a pin of the net (the M2
# strip of an SDFH scan pin), the database keeps a wire end there that is
# no access point. A later detailed_route reads that end as the pin's
# connection, and a worker that starts on that gcell line and holds none
# of the pin's access points stops with DRT-1231.

# Wire ends of signal nets that lie on a gcell line and on a pin of their
# own net on the same layer, as {net pin layer x y} in database units
proc gcell_line_pin_ends { block } {
  set grid [$block getGCellGrid]
  foreach x [$grid getGridX] {
    set line_x($x) 1
  }
  foreach y [$grid getGridY] {
    set line_y($y) 1
  }

  set decoder [odb::dbWireDecoder]
  set found {}
  foreach net [$block getNets] {
    set wire [$net getWire]
    if { $wire eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND} } {
      continue
    }

    # Path points on a gcell line
    set points {}
    set layer  ""
    $decoder begin $wire
    while { [set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE } {
      if { $opcode in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION \
                         $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VIA \
                         $::odb::dbWireDecoder_TECH_VIA] } {
        set layer [[$decoder getLayer] getName]
      } elseif { $opcode in [list $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT] } {
        lassign [$decoder getPoint] x y
        if { [info exists line_x($x)] || [info exists line_y($y)] } {
          lappend points [list $layer $x $y]
        }
      }
    }
    if { [llength $points] == 0 } {
      continue
    }

    # Those that lie on a pin of the net
    foreach point [lsort -unique $points] {
      lassign $point layer x y
      foreach iterm [$net getITerms] {
        foreach shape [$iterm getGeometries] {
          lassign $shape shape_layer rect
          if { [$shape_layer getName] eq $layer && $x >= [$rect xMin] && $x <= [$rect xMax]
               && $y >= [$rect yMin] && $y <= [$rect yMax] } {
            lappend found [list [$net getName] [[$iterm getInst] getName]/[[$iterm getMTerm] getName] $layer $x $y]
            break
          }
        }
      }
    }
  }
  return $found
}
