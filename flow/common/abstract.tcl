# Block abstract

source flow/common/open.tcl

# Time the routed block at this corner with its extracted wires
read_spef $::env(SPEF_FILE)

# Keep the supply pins' shapes on the given layers only
# The lower straps stay covered by the obstructions, so a block that is joined from above shows
# its supply pins where it is joined and nowhere else.
proc keep_supply_layers {lef layers} {
  set stream [open $lef]
  set lines [split [read $stream] \n]
  close $stream
  set kept {}
  set supply_pin ""
  set keep 1
  set shapes 0
  foreach line $lines {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
      PIN {
        set supply_pin ""
        set pin [lindex $words 1]
      }
      USE {
        if {[lindex $words 1] in {POWER GROUND}} {
          set supply_pin $pin
        }
      }
      LAYER {
        if {$supply_pin ne ""} {
          set keep [expr {[lindex $words 1] in $layers}]
        }
      }
      RECT {
        if {$supply_pin ne "" && $keep} {
          incr shapes
        }
      }
      END {
        if {[lindex $words 1] eq $supply_pin && $supply_pin ne ""} {
          set supply_pin ""
        }
        set keep 1
      }
    }
    if {$supply_pin ne "" && !$keep} continue
    lappend kept $line
  }
  if {$shapes == 0} {
    error "the supply pins of $lef have no shape on $layers"
  }
  set stream [open $lef w]
  puts -nonewline $stream [join $kept \n]
  close $stream
  puts "Kept $shapes supply pin shapes on $layers"
}

# Write the timing view of this corner, and the LEF once
write_timing_model -library_name $::env(DESIGN)_$corner -cell_name $::env(DESIGN) \
  $::env(STAGE_OUT)_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $::env(STAGE_OUT).lef
  if {[info exists ::env(SUPPLY_PIN_LAYERS)] && $::env(SUPPLY_PIN_LAYERS) ne ""} {
    keep_supply_layers $::env(STAGE_OUT).lef $::env(SUPPLY_PIN_LAYERS)
  }
}
