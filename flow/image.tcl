# ============================================================================
# image.tcl    DEF and LEF list for the layout picture
# ============================================================================

source $::env(FLOW_DIR)/common.tcl

read_db $out_dir/4_place.odb
write_def $out_dir/4_place.def

set lefs [concat [list $tech_lef] $cell_lefs [list $sram_lef]]
foreach view_dir [block_views] {
  lappend lefs {*}[lmap lef [glob -nocomplain $view_dir/*.lef] {file normalize $lef}]
}
set file [open $out_dir/4_place.lefs w]
puts $file [join $lefs " "]
close $file
