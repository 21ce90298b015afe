# ==============================================================================
# unloaded_cells.tcl    Standard cells whose outputs drive no load
# ==============================================================================
# Lists every standard cell of a database whose output nets reach no other
# pin and no port, with its master and input nets, and counts them. A report,
# not a check: the clock tree builder's balancing loads (clkload*) have no
# output load by design.
#   UNLOADED_ODB=build/dvse_top/final.odb openroad -no_splash -no_init -exit scripts/unloaded_cells.tcl

if {![info exists ::env(UNLOADED_ODB)] || ![file readable $::env(UNLOADED_ODB)]} {
  puts "UNLOADED FAIL: no readable database in UNLOADED_ODB"
  exit 1
}
read_db $::env(UNLOADED_ODB)
set block [ord::get_db_block]
set count 0
set balance 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  set outputs 0
  set loaded  0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    incr outputs
    set net [$iterm getNet]
    if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} {
      incr loaded
    }
  }
  if {!$outputs || $loaded} continue
  incr count
  if {[string match clkload* [$inst getName]]} {
    incr balance
    continue
  }
  set inputs ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      append inputs " [[$iterm getMTerm] getName]=[[$iterm getNet] getName]"
    }
  }
  puts "UNLOADED [$inst getName] [$master getName]$inputs"
}
puts "UNLOADED COUNT $count cells without a load, $balance of them clock tree balancing loads (clkload*), in $::env(UNLOADED_ODB)"
