# ----------------------------------------------------------------------
# whole_nets.tcl  Rerouted nets reach every pin
# ----------------------------------------------------------------------

# After extraction, a pin that no wire of its net reaches has no
# parasitics, and OpenSTA lists the net's driver as partially annotated.
# The proc fails on any such driver, and on a listed net whose driver has
# no parasitics at all.
proc require_whole_nets {nets} {
  with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
  set section {}
  set sections 0
  set unannotated {}
  foreach line [split $annotation "\n"] {
    if { [regexp {^Found ([0-9]+) (partially )?unannotated drivers} $line -> count partial] } {
      incr sections
      set section [expr {$partial eq "" ? "none" : "partial"}]
      if { $section eq "partial" && $count > 0 } {
        puts $annotation
        error "WHOLE-NETS: $count drivers with partial parasitics, a net is routed in parts"
      }
    } elseif { [regexp {^ (\S+)$} $line -> pin] } {
      dict set unannotated $pin $section
    } elseif { [string trim $line] ne "" } {
      error "WHOLE-NETS: unparsed line in report_parasitic_annotation: $line"
    }
  }
  if { $sections != 2 } {
    error "WHOLE-NETS: report_parasitic_annotation gave $sections sections, not 2"
  }
  set checked 0
  foreach net $nets {
    # A net without loads, such as a tie net whose gate was taken for the
    # change, has no wire to extract
    set loads [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] } {
        incr loads
      }
    }
    if { $loads == 0 } {
      puts "Without loads, not extracted: [$net getName]"
      continue
    }
    incr checked
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        if { [dict exists $unannotated $pin] } {
          error "WHOLE-NETS: [$net getName], driven by $pin, has no parasitics"
        }
      }
    }
  }
  puts "Rerouted nets whole: $checked with loads, no partial parasitics"
}
