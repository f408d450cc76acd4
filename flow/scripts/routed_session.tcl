# ============================================================================
# routed_session.tcl : procedures of a session on a routed, extracted top
# ============================================================================
#
# The repair and closure stages carry the same code inline, written before
# this file; it moves here at their next change, since an edit of their
# inputs runs them again.

# ----------------------------------------------------------------------------
# Plain tree names
# ----------------------------------------------------------------------------

# The tree builder escapes the slash in names taken from nets under a kept
# module (clkbuf_leaf_22_u_fit\/slot_clk1), and the sign-off parasitics use
# the plain form. plain_tree_names makes the names plain for a session and
# returns what restore_tree_names needs to restore them before the
# database is written.

proc plain_tree_names {block} {
  set escaped {}
  foreach kind {Inst Net} {
    foreach object [$block get${kind}s] {
      set name [$object getName]
      if {[regsub -all {\\/} $name / plain]} {
        $object rename $plain
        lappend escaped $kind $plain $name
      }
    }
  }
  return $escaped
}

proc restore_tree_names {block escaped} {
  foreach {kind plain name} $escaped {
    set object [$block find$kind $plain]
    if {$object ne "NULL"} {
      $object rename $name
    }
  }
}

# ----------------------------------------------------------------------------
# Slew violators
# ----------------------------------------------------------------------------

# Pins over a slew target, read from the violator report against a design
# limit at the target. The design limit stays at the target afterwards.
proc slew_pins_over {target} {
  set_max_transition $target [current_design]
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)} $line match pin]} {
      lappend pins $pin
    }
  }
  if {[sta::max_slew_violation_count] > 0 && [llength $pins] == 0} {
    utl::error FLW 969 "slew violations, none read from the violator report"
  }
  return [lsort -unique $pins]
}
