# supply connections
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# straps on M8 and M9 only; the M9 pitch puts a strap of each supply over
# every macro, the narrowest being 8.36 um wide; M9 straps are as wide as
# the layer allows, since the bumps feed single points on them, while M8
# stays narrow, since each M8 strap takes the stacks of the rails beneath it
set strap_width 0.8
set m9_width 2.0
set strap_pitch 7.2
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

# macros: their M4 supply pins reach the M9 straps by via stacks
define_pdn_grid -name macros -voltage_domains CORE -macro -orient {R0 R180 MX MY} -halo {1.0 1.0 1.0 1.0} -default
add_pdn_connect -grid macros -layers {M4 M9} -cut_pitch {0.114 0.114}
