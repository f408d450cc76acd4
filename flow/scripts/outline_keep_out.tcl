# ============================================================================
# outline_keep_out.tcl : routing keep-out rectangles and the wires inside
# ============================================================================

# Segments of a net's wire as {layer x0 y0 x1 y1}. After a via the path
# goes on in the via's top layer.
proc wire_segments {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set segments {}
  set layer ""
  set last ""
  while {1} {
    set opcode [$decoder next]
    if {$opcode == $odb::dbWireDecoder_END_DECODE} break
    if {$opcode == $odb::dbWireDecoder_PATH || $opcode == $odb::dbWireDecoder_JUNCTION ||
        $opcode == $odb::dbWireDecoder_SHORT || $opcode == $odb::dbWireDecoder_VWIRE} {
      set layer [[$decoder getLayer] getName]
      set last ""
    } elseif {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [$decoder getPoint] 0 1]
      if {$last ne ""} {
        lappend segments [list $layer {*}$last {*}$point]
      }
      set last $point
    } elseif {$opcode == $odb::dbWireDecoder_TECH_VIA || $opcode == $odb::dbWireDecoder_VIA} {
      set via [expr {$opcode == $odb::dbWireDecoder_TECH_VIA ? [$decoder getTechVia] : [$decoder getVia]}]
      set layer [[$via getTopLayer] getName]
    }
  }
  return $segments
}

# Rectangles {layer x0 y0 x1 y1} as routing obstructions of the block
proc obstruct_rectangles {rectangles} {
  set block [ord::get_db_block]
  set tech  [ord::get_db_tech]
  foreach rectangle $rectangles {
    lassign $rectangle layer_name x0 y0 x1 y1
    odb::dbObstruction_create $block [$tech findLayer $layer_name] $x0 $y0 $x1 $y1
  }
}

# Signal nets with a wire segment inside one of the rectangles, by name
proc nets_in_rectangles {rectangles} {
  set found [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    foreach segment [wire_segments $wire] {
      lassign $segment layer x0 y0 x1 y1
      if {$x0 > $x1} { lassign [list $x1 $x0] x0 x1 }
      if {$y0 > $y1} { lassign [list $y1 $y0] y0 y1 }
      foreach rectangle $rectangles {
        lassign $rectangle rectangle_layer a b c d
        if {$layer eq $rectangle_layer && $x1 > $a && $x0 < $c && $y1 > $b && $y0 < $d} {
          dict set found [$net getName] $net
          break
        }
      }
      if {[dict exists $found [$net getName]]} break
    }
  }
  return $found
}

# A box less an inner box, as up to four rectangles on one layer
proc box_less_box {layer_name outer inner} {
  lassign $outer ox0 oy0 ox1 oy1
  lassign $inner x0 y0 x1 y1
  set rectangles {}
  foreach rectangle [list \
      [list $ox0 $oy0 $x0 $oy1] \
      [list $x1 $oy0 $ox1 $oy1] \
      [list $x0 $oy0 $x1 $y0] \
      [list $x0 $y1 $x1 $oy1]] {
    lassign $rectangle a b c d
    if {$c > $a && $d > $b} { lappend rectangles [list $layer_name $a $b $c $d] }
  }
  return $rectangles
}
