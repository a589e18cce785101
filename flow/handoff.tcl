set view $::env(HANDOFF_VIEW)
set out $::env(HANDOFF_OUT)
set corners $::env(HANDOFF_CORNERS)

# libraries of the session's corners, then the final database
if { $view ni {lef liberty_check} } {
  source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
  define_corners {*}$corners
  foreach corner $corners {
    foreach library $::env(${corner}_LIB_FILES) {
      read_liberty -corner $corner $library
    }
  }
}
if { $view ne "liberty_check" } {
  read_db $::env(HANDOFF_ODB)
  set block [ord::get_db_block]
}

switch $view {
  lef {
    write_abstract_lef -bloat_occupied_layers $out/work/abstract.lef

    # the notch is the hard blockage at the die's northeast corner
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set notch {}
    foreach blockage [$block getBlockages] {
      set box [$blockage getBBox]
      if { ![$blockage isSoft] && [$box xMax] == [$die xMax] && [$box yMax] == [$die yMax] } {
        set notch [list [$box xMin] [$box yMin]]
      }
    }
    if { $notch == {} } {
      error "no blockage at the die's northeast corner, so the notch is unknown"
    }
    lassign $notch notch_x notch_y

    # supply shapes that reach into the notch, such as the rails along its
    # south edge, which lie half inside it: their layer keeps them covered
    set corners [dict create]
    foreach net [$block getNets] {
      foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
          if { [$box isVia] || [$box xMax] <= $notch_x || [$box yMax] <= $notch_y } {
            continue
          }
          set layer [[$box getTechLayer] getName]
          if { ![dict exists $corners $layer] } {
            dict set corners $layer [list $notch_x $notch_y]
          }
          lassign [dict get $corners $layer] x y
          if { [$box yMax] - $notch_y <= [$box xMax] - $notch_x } {
            set y [expr { max($y, [$box yMax]) }]
          } else {
            set x [expr { max($x, [$box xMax]) }]
          }
          dict set corners $layer [list $x $y]
        }
      }
    }
    set file [open $out/work/notch.txt w]
    puts $file "notch [expr { $notch_x / double($dbu) }] [expr { $notch_y / double($dbu) }]"
    dict for {layer corner} $corners {
      lassign $corner x y
      puts $file "$layer [expr { $x / double($dbu) }] [expr { $y / double($dbu) }]"
    }
    close $file
  }

  netlist {
    # fill, taps and other cells without a function, as in the flow's own
    # final netlist
    set physical_types {COVER COVER_BUMP RING PAD_SPACER CORE_FEEDTHROUGH CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP}
    set physical {}
    foreach library [[ord::get_db] getLibs] {
      foreach master [$library getMasters] {
        set type [$master getType]
        set signal_pins 0
        foreach mterm [$master getMTerms] {
          if { [$mterm getSigType] ni {POWER GROUND} } {
            incr signal_pins
          }
        }
        set modelled [expr { [get_lib_cells -quiet */[$master getName]] != {} }]
        if { $type in $physical_types || [string match ENDCAP* $type] || ($signal_pins == 0 && !$modelled) } {
          lappend physical [$master getName]
        }
      }
    }
    write_verilog -remove_cells $physical $out/dma_translator.v
  }

  spef {
    # the platform's rules have one process corner, so one extraction
    # serves every timing corner
    source $::env(PLATFORM_DIR)/setRC.tcl
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $out/work/extracted.spef
  }

  liberty {
    read_spef $out/dma_translator_$corners.spef
    set ::clock_tree_built 1
    read_sdc $out/work/func_model.sdc
    set_propagated_clock [all_clocks]
    write_timing_model -library_name dma_translator_$corners -cell_name dma_translator $out/work/model_$corners.lib

    # write_timing_model lists the supply ports as plain inputs, which a chip
    # STA would time as unconstrained signals. They are rewritten as pg_pin
    # groups, and every signal pin is related to them.
    set supplies {}
    foreach bterm [$block getBTerms] {
      if { [$bterm getSigType] in {POWER GROUND} } {
        dict lappend supplies [$bterm getSigType] [$bterm getName]
      }
    }
    if { [llength [dict get $supplies POWER]] != 1 || [llength [dict get $supplies GROUND]] != 1 } {
      error "liberty: expected one power and one ground port, found $supplies"
    }
    set power [dict get $supplies POWER]
    set ground [dict get $supplies GROUND]

    set file [open $out/work/model_$corners.lib]
    set lines [split [read $file] "\n"]
    close $file
    set written {}
    set voltage_maps 0
    set supply_pins {}
    set signal_pins 0
    set in_supply 0
    foreach line $lines {
      if { $in_supply } {
        if { [regexp {^\s*\}\s*$} $line] } {
          set in_supply 0
        } elseif { ![regexp {^\s*(direction|capacitance)\s*:} $line] } {
          error "liberty: unexpected line in the supply pin: $line"
        }
        continue
      }
      if { [regexp {^(\s*)nom_voltage\s*:\s*([0-9.]+)\s*;} $line -> indent voltage] } {
        lappend written $line "${indent}voltage_map ($power, $voltage);" "${indent}voltage_map ($ground, 0);"
        incr voltage_maps
      } elseif { [regexp {^(\s*)pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{\s*$} $line -> indent name] && $name in [list $power $ground] } {
        set type [expr { $name eq $power ? "primary_power" : "primary_ground" }]
        lappend written "${indent}pg_pin(\"$name\") {" "${indent}  voltage_name : \"$name\";" "${indent}  pg_type : $type;" "${indent}}"
        lappend supply_pins $name
        set in_supply 1
      } elseif { [regexp {^(\s*)pin\s*\(.*\)\s*\{\s*$} $line -> indent] } {
        lappend written $line "${indent}  related_power_pin : \"$power\";" "${indent}  related_ground_pin : \"$ground\";"
        incr signal_pins
      } else {
        lappend written $line
      }
    }
    if { $voltage_maps != 1 || [lsort $supply_pins] ne [lsort [list $power $ground]] || $signal_pins == 0 } {
      error "liberty: model not in the expected form ($voltage_maps nom_voltage lines, supply pins {$supply_pins}, $signal_pins signal pins)"
    }
    set file [open $out/work/dma_translator_$corners.lib w]
    puts -nonewline $file [join $written "\n"]
    close $file
  }

  liberty_check {
    # every Liberty view reads without a message, and its signal pins are
    # those of the LEF view. The views share one session, so the reader also
    # compares their ports with each other's.
    read_lef $::env(TECH_LEF)
    read_lef $out/dma_translator.lef
    set master [[ord::get_db] findMaster dma_translator]
    if { $master == "NULL" } {
      error "liberty check: no macro dma_translator in $out/dma_translator.lef"
    }
    set lef_pins {}
    foreach mterm [$master getMTerms] {
      if { [$mterm getSigType] ni {POWER GROUND} } {
        lappend lef_pins [$mterm getName]
      }
    }
    set lef_pins [lsort $lef_pins]
    set failures 0
    foreach corner $corners {
      utl::teeStringBegin
      read_liberty $out/dma_translator_$corner.lib
      set messages [regexp -all -line {^\[(WARNING|ERROR) } [utl::teeStringEnd]]
      set lib_pins {}
      foreach pin [get_lib_pins dma_translator_$corner/dma_translator/*] {
        if { ![$pin is_bus] && [get_property $pin direction] in {input output bidirect} } {
          lappend lib_pins [get_name $pin]
        }
      }
      set lib_pins [lsort $lib_pins]
      set missing [lmap name $lef_pins { expr { $name in $lib_pins ? [continue] : $name } }]
      set extra [lmap name $lib_pins { expr { $name in $lef_pins ? [continue] : $name } }]
      puts "liberty check $corner: [llength $lib_pins] signal pins against [llength $lef_pins] in the LEF view, $messages messages"
      if { $messages || [llength $lib_pins] == 0 || [llength $missing] || [llength $extra] } {
        set details {}
        if { $messages } {
          lappend details "$messages warnings or errors"
        }
        if { [llength $lib_pins] == 0 } {
          lappend details "no signal pins"
        }
        if { [llength $missing] } {
          lappend details "not in the view: [lrange $missing 0 4]"
        }
        if { [llength $extra] } {
          lappend details "not in the LEF view: [lrange $extra 0 4]"
        }
        puts "liberty check $corner: FAILED, [join $details {, }]"
        incr failures
      }
    }
    if { $failures } {
      error "liberty check: $failures of [llength $corners] views failed"
    }
  }

  sdc {
    # the ports' reference register is chosen with every corner loaded, so
    # that it lies near the mean clock arrival at each of them
    foreach corner $corners {
      read_spef -corner $corner $out/dma_translator_$corner.spef
    }
    set ::clock_tree_built 1
    read_sdc $::env(HANDOFF_SDC)
    write_sdc -no_timestamp $out/dma_translator_$::env(HANDOFF_MODE).sdc
  }

  default {
    error "unknown view $view"
  }
}
