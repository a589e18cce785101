set view $::env(HANDOFF_VIEW)
set out $::env(HANDOFF_OUT)
set corners $::env(HANDOFF_CORNERS)

# libraries of the session's corners, then the final database
if { $view ne "lef" } {
  source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
  define_corners {*}$corners
  foreach corner $corners {
    foreach library $::env(${corner}_LIB_FILES) {
      read_liberty -corner $corner $library
    }
  }
}
read_db $::env(HANDOFF_ODB)
set block [ord::get_db_block]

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
    write_timing_model -library_name dma_translator_$corners -cell_name dma_translator $out/work/dma_translator_$corners.lib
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
