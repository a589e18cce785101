set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

# die, core and the row grid
set die [$block getDieArea]
set die_x0 [$die xMin]
set die_y0 [$die yMin]
set die_x1 [$die xMax]
set die_y1 [$die yMax]
set core [$block getCoreArea]
set first_row [lindex [$block getRows] 0]
set site [$first_row getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]

# northeast notch, taken out of the bounding box; its corner lies on the
# site and row grid so that rows end cleanly against it
set notch_x [expr { $die_x1 - round($::env(NOTCH_WIDTH_FRACTION) * ($die_x1 - $die_x0)) }]
set notch_x [expr { [$core xMin] + (($notch_x - [$core xMin]) / $site_width) * $site_width }]
set notch_y [expr { $die_y1 - round($::env(NOTCH_HEIGHT_FRACTION) * ($die_y1 - $die_y0)) }]
set notch_y [expr { [$core yMin] + (($notch_y - [$core yMin]) / $row_height) * $row_height }]
utl::info FLW 901 "notch from ([expr { $notch_x / double($dbu) }], [expr { $notch_y / double($dbu) }]) to the northeast corner"

# rows end at the notch
foreach row [$block getRows] {
  set box [$row getBBox]
  if { [$box yMax] <= $notch_y || [$box xMax] <= $notch_x } {
    continue
  }
  set name [$row getName]
  set origin [$row getOrigin]
  set orient [$row getOrient]
  set spacing [$row getSpacing]
  set sites [expr { ($notch_x - [lindex $origin 0]) / $spacing }]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site [lindex $origin 0] [lindex $origin 1] $orient HORIZONTAL $sites $spacing
}

# the notch is kept clear of cells and of wires on every layer
odb::dbBlockage_create $block $notch_x $notch_y $die_x1 $die_y1
# the rails along the notch's south edge are half inside it, and pdngen cuts
# a rail short of an obstruction by its spacing, so the M1 and M2
# obstructions start half a row higher to keep those rails whole
foreach layer [$tech getLayers] {
  if { [regexp {^M[1-9]$} [$layer getName]] } {
    set bottom $notch_y
    if { [$layer getName] in {M1 M2} } {
      set bottom [expr { $notch_y + $row_height / 2 }]
    }
    odb::dbObstruction_create $block $layer $notch_x $bottom $die_x1 $die_y1
  }
}

set ::notch_x_dbu $notch_x
set ::notch_y_dbu $notch_y
source $::env(PROJECT_DIR)/flow/pins.tcl
