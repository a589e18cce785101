# sourced by the fail tests: edit_database NAME TCL writes a copy of the
# database $odb with the Tcl lines applied to $work/NAME.odb
edit_database() {
  cat >"$work/$1.tcl" <<TCL
read_db $odb
set block [ord::get_db_block]
$2
write_db $work/$1.odb
TCL
  openroad -no_init -exit "$work/$1.tcl" >"$work/$1.edit.log" 2>&1 && [ -f "$work/$1.odb" ]
}
