set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um { value } { return [expr { $value / double([[ord::get_db_block] getDbUnitsPerMicron]) }] }

# core and the notch, which is the hard blockage at the die's northeast corner
set core [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]
set die [$block getDieArea]
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if { ![$blockage isSoft] && [$box xMax] == [$die xMax] && [$box yMax] == [$die yMax] } {
    set notch_x [um [$box xMin]]
    set notch_y [um [$box yMin]]
  }
}
if { ![info exists notch_x] } {
  utl::error FLW 910 "no notch blockage at the northeast corner"
}

# macros by master, in name order (controller, bank, way)
proc macros_of { master } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] == $master } {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}
set contexts [macros_of fakeram7_256x32]
set intakes [macros_of fakeregfile_128x64]
set tags [macros_of fakeram7_256x34]
set datas [macros_of fakeram_256x64]
if { [llength $contexts] != 4 || [llength $intakes] != 4 || [llength $tags] != 8 || [llength $datas] != 8 } {
  utl::error FLW 911 "expected 4 slot-context, 4 intake, 8 tag and 8 data macros"
}

# sizes rounded up to whole sites and rows, so that abutted macros never overlap
proc width_of { master } {
  set site_width [[[lindex [[ord::get_db_block] getRows] 0] getSite] getWidth]
  set width [[[ord::get_db] findMaster $master] getWidth]
  return [um [expr { (($width + $site_width - 1) / $site_width) * $site_width }]]
}
proc height_of { master } {
  set row_height [[[lindex [[ord::get_db_block] getRows] 0] getSite] getHeight]
  set height [[[ord::get_db] findMaster $master] getHeight]
  return [um [expr { (($height + $row_height - 1) / $row_height) * $row_height }]]
}
set context_width [width_of fakeram7_256x32]
set context_height [height_of fakeram7_256x32]
set intake_width [width_of fakeregfile_128x64]
set intake_height [height_of fakeregfile_128x64]
set tag_width [width_of fakeram7_256x34]
set data_width [width_of fakeram_256x64]
set cache_height [height_of fakeram_256x64]

# macro origins on the site and row grid
proc place { name x y orient } {
  set block [ord::get_db_block]
  set site [[lindex [$block getRows] 0] getSite]
  set x0 [um [[$block getCoreArea] xMin]]
  set y0 [um [[$block getCoreArea] yMin]]
  set x [expr { $x0 + round(($x - $x0) / [um [$site getWidth]]) * [um [$site getWidth]] }]
  set y [expr { $y0 + round(($y - $y0) / [um [$site getHeight]]) * [um [$site getHeight]] }]
  place_macro -macro_name $name -location [list $x $y] -orientation $orient
  [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
}

# layout margins; a cache channel holds the macros' pins, the tag compare and
# about five hold buffers for each input pin
set port_strip 14.0
set macro_gap 1.0
set channel_width $::env(MACRO_CHANNEL_WIDTH)
set hub_strip 12.0
set east_strip 12.0
set intake_gap 12.0
set intake_spacing 5.0

# slot-context macros on the west edge, one for each controller band, pins
# facing the controller's port registers to the west (R0)
set context_orient R0
set band [expr { ($core_y1 - $core_y0) / 4.0 }]
set index 0
foreach name $contexts {
  set y [expr { $core_y1 - ($index + 0.5) * $band - $context_height / 2.0 }]
  place $name [expr { $core_x0 + $port_strip }] $y $context_orient
  incr index
}
set context_x1 [expr { $core_x0 + $port_strip + $context_width }]

# cache way pairs: the tag (MY, pins east) and the data macro (R0, pins
# west) face each other across a channel; two pairs a row, two rows a group
set tag_orient MY
set data_orient R0
set pair_width [expr { $tag_width + $channel_width + $data_width }]
set group_width [expr { 2 * $pair_width }]
set group_height [expr { 2 * $cache_height }]

# north group: west arm north of the notch's inner corner, against the notch,
# channels opening south toward the lookup hub at the corner
set north_x0 [expr { $notch_x - $macro_gap - $group_width }]
set north_y1 $core_y1
if { $north_x0 < $context_x1 + $macro_gap } {
  utl::error FLW 912 "north cache group ([format %.2f $group_width] um) does not fit between the slot-context column and the notch"
}
if { $north_y1 - $group_height < $notch_y } {
  utl::error FLW 913 "north cache group ([format %.2f $group_height] um) is taller than the strip north of the notch"
}

# south group: under the notch, below the hub strip, clear of the east strip
# that holds the egress queues, channels opening north toward the hub
set south_x0 [expr { $core_x1 - $east_strip - $group_width }]
set south_y1 [expr { $notch_y - $hub_strip }]

foreach {ways group_x0 group_y1} [list {0 1 2 3} $north_x0 $north_y1 {4 5 6 7} $south_x0 $south_y1] {
  set slot 0
  foreach way $ways {
    set pair_x [expr { $group_x0 + ($slot % 2) * $pair_width }]
    set y [expr { $group_y1 - ($slot / 2 + 1) * $cache_height }]
    place [lindex $tags $way] $pair_x $y $tag_orient
    place [lindex $datas $way] [expr { $pair_x + $tag_width + $channel_width }] $y $data_orient
    incr slot
  }
}

# intake column east of the slot-context column, below the north group, pins
# facing west toward the port registers that write it
set intake_orient R0
set intake_x [expr { $context_x1 + $intake_gap }]
set intake_top [expr { $north_y1 - $group_height - $hub_strip }]
set index 0
foreach name $intakes {
  set y [expr { $intake_top - ($index + 1) * $intake_height - $index * $intake_spacing }]
  place $name $intake_x $y $intake_orient
  incr index
}

utl::info FLW 914 "cache groups [format %.2f $group_width] x [format %.2f $group_height] um, channels [format %.2f $channel_width] um, tag $tag_orient, data $data_orient"
