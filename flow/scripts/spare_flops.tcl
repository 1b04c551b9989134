# Spare flops around the clock tree

# Free or hold the spare flops
# The tree builder moves each flop's clock pin onto a leaf, which a held
# instance refuses, so the flops are freed for the tree alone.
set spare_hold [expr {[info exists ::spare_hold] ? $::spare_hold : 0}]
set count 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_* [$inst getName]] && [[$inst getMaster] isSequential]} {
    $inst setDoNotTouch $spare_hold
    incr count
  }
}
puts "Spares: $count spare flops [expr {$spare_hold ? {held} : {freed for the clock tree}}]"
