# supply connections
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
# global_connect leaves dont_touch cells alone: the ECO hooks' kept cells
# (flow/hooks.tcl) take their supplies here
foreach inst [[ord::get_db_block] getInsts] {
  if { ![$inst isDoNotTouch] } {
    continue
  }
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    switch [$iterm getSigType] {
      POWER { $iterm connect [[ord::get_db_block] findNet VDD] }
      GROUND { $iterm connect [[ord::get_db_block] findNet VSS] }
    }
  }
  $inst setDoNotTouch 1
}
set_voltage_domain -name CORE -power VDD -ground VSS

# straps on M8 and M9 only. At a 4.4 um pitch every macro has two or more M9
# straps of each supply over it (one VSS strap over the tag macros of ways 1,
# 3, 5 and 7), and each 16 um bump pad covers three or four straps of its net.
# M8 straps stay under 0.5 um wide, below which the technology LEF asks only
# the minimum spacing, so that more of the macro stacks beside them are kept
set strap_width 0.48
set m9_width 1.2
set strap_pitch 4.4
set strap_offset 1.8

# rails on M1 and M2 reach the M9 straps by via stacks; the cut pitch keeps
# pdngen's via arrays apart by the rule deck's spacing above M6
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M9 -width $m9_width -pitch $strap_pitch -offset [expr { $strap_offset - ($m9_width - $strap_width) / 2 }]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch {0.114 0.114}

# M8 mesh across the M9 straps; it is a grid of its own because pdngen finds
# no path from the rails to M9 through a strap layer of the same grid and
# stops on channel repair (PDN-0179)
define_pdn_grid -name mesh -voltage_domains CORE
add_pdn_stripe -grid mesh -layer M8 -width $strap_width -pitch $strap_pitch -offset $strap_offset
add_pdn_connect -grid mesh -layers {M8 M9} -cut_pitch {0.114 0.114}

# the core grids are built before the macro grid is defined, because pdngen
# keeps the M8 straps of other grids off a macro grid's area. With the mesh
# cut at every macro, the M9 straps over the cache groups were fed from the
# groups' edges alone and read 97.9 mV at the tag macro of way 0 (run outline)
pdngen
pdngen -reset
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name built -existing

# macros: their M4 supply pins reach the M9 straps by via stacks, except
# where a stack would come too close to an M8 strap of the other supply
define_pdn_grid -name macros -voltage_domains CORE -macro -orient {R0 R180 MX MY} -halo {1.0 1.0 1.0 1.0} -default
add_pdn_connect -grid macros -layers {M4 M9} -cut_pitch {0.114 0.114}
