# ==============================================================================
# net_pins.tcl    Pin counts of named nets in a saved database
# ==============================================================================
# For tracing a net through a chain of saved databases: prints, for each net
# named in NETS, the number of cell pins on it (its driver included) and of
# ports, or "none" where the database lacks it.
#   ODB=build/dvse_top/5_cts.odb NETS="net_a net_b" openroad -no_splash -no_init -exit scripts/net_pins.tcl

if {![info exists ::env(ODB)] || ![file readable $::env(ODB)] || ![info exists ::env(NETS)]} {
  puts "NET PINS FAIL: set ODB to a readable database and NETS to the nets"
  exit 1
}
read_db $::env(ODB)
set block [ord::get_db_block]
set line "NET PINS [file tail $::env(ODB)]:"
foreach name $::env(NETS) {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    append line " $name=none"
  } else {
    append line " $name=[llength [$net getITerms]]+[llength [$net getBTerms]]"
  }
}
puts $line
