# usage: tclsh flow/handoff_lef.tcl ABSTRACT_LEF NOTCH_FILE LEF
#
# write_abstract_lef -bloat_occupied_layers obstructs the whole bounding box
# on every layer, which would keep the IOMMU interface logic out of the
# notch. Each of those boxes is replaced by the two boxes of the L. The notch
# file gives the notch's corner ("notch X Y"), and for a layer whose shapes
# reach into the notch a corner of its own ("M1 X Y").
lassign $argv abstract notch_file lef
set file [open $abstract]
set lines [split [read $file] "\n"]
close $file

set size [lsearch -regexp -inline $lines {^\s*SIZE }]
if { ![regexp {SIZE\s+(\S+)\s+BY\s+(\S+)\s*;} $size -> width height] } {
  error "$abstract: no SIZE line"
}

set corners [dict create]
set file [open $notch_file]
foreach line [split [read $file] "\n"] {
  if { [llength $line] == 0 } {
    continue
  }
  lassign $line name x y
  if { [llength $line] != 3 || !([string is double -strict $x] && [string is double -strict $y]) } {
    error "$notch_file: unreadable line: $line"
  }
  if { !($x > 0 && $x < $width && $y > 0 && $y < $height) } {
    error "$notch_file: corner ($x, $y) of $name lies outside the block ($width x $height)"
  }
  dict set corners $name [list $x $y]
}
close $file
if { ![dict exists $corners notch] } {
  error "$notch_file: no notch line"
}

# obstructions: exactly one box a layer, the bounding box
set written {}
set in_obstructions 0
set layer ""
set layers 0
set boxes 0
foreach line $lines {
  if { [regexp {^\s*OBS\s*$} $line] } {
    set in_obstructions 1
  } elseif { $in_obstructions && [regexp {^\s*END\s*$} $line] } {
    set in_obstructions 0
  } elseif { $in_obstructions && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer] } {
    incr layers
  } elseif { $in_obstructions && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x0 y0 x1 y1] } {
    if { !($x0 == 0 && $y0 == 0 && $x1 == $width && $y1 == $height) } {
      error "$abstract: obstruction $x0 $y0 $x1 $y1 on $layer is not the bounding box"
    }
    incr boxes
    lassign [dict get $corners [expr { [dict exists $corners $layer] ? $layer : "notch" }]] notch_x notch_y
    lappend written "${indent}RECT  0 0 $width $notch_y ;"
    lappend written "${indent}RECT  0 $notch_y $notch_x $height ;"
    continue
  } elseif { $in_obstructions && [string trim $line] ne "" } {
    error "$abstract: unexpected line in the obstructions: $line"
  }
  lappend written $line
}
if { $layers == 0 || $boxes != $layers } {
  error "$abstract: $layers obstruction layers with $boxes boxes, expected one box each"
}

set file [open $lef w]
puts $file "# written by make handoff (flow/handoff_lef.tcl) from write_abstract_lef, notch at ([join [dict get $corners notch] {, }])"
puts -nonewline $file [join $written "\n"]
close $file
