# ----------------------------------------------------------------------
# wire_types.tcl  Wire type of routed nets, changed in place
# ----------------------------------------------------------------------

# Raw codes of a wire, for exact comparison
proc wire_codes {wire} {
  set codes {}
  set length [$wire length]
  for {set index 0} {$index < $length} {incr index} {
    lappend codes [$wire getOpcode $index] [$wire getData $index]
  }
  return $codes
}

# Path, junction, short and virtual-wire codes carry the wire type in
# their top three bits
proc wire_codes_typed {codes type} {
  set bits [dict get {NONE 0x00 COVER 0x20 FIXED 0x40 ROUTED 0x60 NOSHIELD 0x80} $type]
  set typed {}
  foreach {opcode data} $codes {
    if { ($opcode & 0x1f) in {0 1 2 13} } {
      set opcode [expr {($opcode & 0x1f) | $bits}]
    }
    lappend typed $opcode $data
  }
  return $typed
}

# ======================================================================
# Decode
# ======================================================================

# One decoder and one encoder serve every wire
set wire_decoder [odb::dbWireDecoder]
set wire_encoder [odb::dbWireEncoder]

# A path starts with its layer or junction and an optional rule. The
# periodic rule codes after points are skipped by the decoder and put
# back by the encoder.
proc wire_paths {wire} {
  set decoder $::wire_decoder
  $decoder begin $wire
  set items {}
  while 1 {
    set op [$decoder next]
    if { $op == $odb::dbWireDecoder_END_DECODE } {
      break
    }
    if { $op == $odb::dbWireDecoder_PATH } {
      lappend items [list path [$decoder getLayer] [wire_rule $decoder]]
    } elseif { $op == $odb::dbWireDecoder_JUNCTION } {
      set junction [$decoder getJunctionValue]
      set rule [wire_rule $decoder]
      set start [$decoder next]
      if { $start == $odb::dbWireDecoder_POINT } {
        lappend items [list junction $junction $rule]
      } elseif { $start == $odb::dbWireDecoder_POINT_EXT } {
        lappend items [list junction_ext $junction $rule [lindex [$decoder getPoint_ext] 2]]
      } else {
        error "wire of [[$wire getNet] getName]: junction without its point"
      }
    } elseif { $op == $odb::dbWireDecoder_SHORT } {
      set junction [$decoder getJunctionValue]
      lappend items [list short [$decoder getLayer] $junction [wire_rule $decoder]]
    } elseif { $op == $odb::dbWireDecoder_VWIRE } {
      set junction [$decoder getJunctionValue]
      lappend items [list virtual [$decoder getLayer] $junction [wire_rule $decoder]]
    } elseif { $op == $odb::dbWireDecoder_POINT } {
      lappend items [list point {*}[$decoder getPoint]]
    } elseif { $op == $odb::dbWireDecoder_POINT_EXT } {
      lappend items [list point_ext {*}[$decoder getPoint_ext]]
    } elseif { $op == $odb::dbWireDecoder_VIA } {
      lappend items [list via [$decoder getVia]]
    } elseif { $op == $odb::dbWireDecoder_TECH_VIA } {
      lappend items [list tech_via [$decoder getTechVia]]
    } elseif { $op == $odb::dbWireDecoder_RECT } {
      set first [$decoder getJunctionId]
      set rect {}
      for {set index $first} {$index < $first + 4} {incr index} {
        lappend rect [$wire getData $index]
      }
      lappend items [list rect {*}$rect]
    } elseif { $op == $odb::dbWireDecoder_ITERM } {
      lappend items [list iterm [$decoder getITerm]]
    } elseif { $op == $odb::dbWireDecoder_BTERM } {
      lappend items [list bterm [$decoder getBTerm]]
    } else {
      error "wire of [[$wire getNet] getName]: code $op out of place"
    }
  }
  return $items
}

proc wire_rule {decoder} {
  if { [$decoder peek] != $odb::dbWireDecoder_RULE } {
    return {}
  }
  $decoder next
  return [$decoder getRule]
}

# ======================================================================
# Encode
# ======================================================================

proc wire_encode {wire items type} {
  set encoder $::wire_encoder
  $encoder begin $wire
  foreach item $items {
    set args [lassign $item kind]
    switch $kind {
      path {
        lassign $args layer rule
        $encoder newPath $layer $type {*}$rule
      }
      junction {
        lassign $args junction rule
        $encoder newPath $junction $type {*}$rule
      }
      junction_ext {
        lassign $args junction rule extension
        $encoder newPathExt $junction $extension $type {*}$rule
      }
      short {
        lassign $args layer junction rule
        $encoder newPathShort $junction $layer $type {*}$rule
      }
      virtual {
        lassign $args layer junction rule
        $encoder newPathVirtualWire $junction $layer $type {*}$rule
      }
      point -
      point_ext {
        $encoder addPoint {*}$args
      }
      via {
        $encoder addVia {*}$args
      }
      tech_via {
        $encoder addTechVia {*}$args
      }
      rect {
        $encoder addRect {*}$args
      }
      iterm {
        $encoder addITerm {*}$args
      }
      bterm {
        $encoder addBTerm {*}$args
      }
    }
  }
  $encoder end
}

# ======================================================================
# Nets held as fixed
# ======================================================================

# The detailed router keeps a net whose wire is FIXED, but left shorts
# against such wires at pins that it had to reach without reporting them
# (run E06), so the ECO flow holds nets as special wiring instead
# (flow/eco_route_held.py); these procedures serve the round-trip test
# scripts/check_wire_types.tcl. Each net's codes are kept, the wire is written again as FIXED, and
# the rewrite must differ only in the type bits, or the flow stops.
proc wires_fix {nets} {
  set held {}
  foreach net $nets {
    set wire [$net getWire]
    if { $wire eq "NULL" } {
      continue
    }
    set codes [wire_codes $wire]
    wire_encode $wire [wire_paths $wire] FIXED
    set fixed [wire_codes $wire]
    if { $fixed ne [wire_codes_typed $codes FIXED] } {
      error "wire of [$net getName] does not survive decoding"
    }
    dict set held [$net getName] [list $net $codes $fixed]
  }
  return $held
}

# After routing, each held wire must still be the FIXED one written
# before, and goes back to ROUTED with its original codes
proc wires_release {held} {
  set moved {}
  dict for {name record} $held {
    lassign $record net codes fixed
    set wire [$net getWire]
    if { $wire eq "NULL" || [wire_codes $wire] ne $fixed } {
      lappend moved $name
      continue
    }
    wire_encode $wire [wire_paths $wire] ROUTED
    if { [wire_codes $wire] ne $codes } {
      error "wire of $name differs from its original after release"
    }
  }
  if { [llength $moved] > 0 } {
    error "the router changed [llength $moved] held nets: [join [lrange $moved 0 9] {, }]"
  }
  return [dict size $held]
}
