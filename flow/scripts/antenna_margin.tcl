# Antenna repair with a ratio margin

# Repair again below the rules by a margin
# The stock repairs stop at the rule itself, which left ratios up to 198 of 200
# in the kit's deck and no room for a later metal-only change on those nets.
set margin $::env(EPC_ANTENNA_MARGIN)
set before [check_antennas]
set added [repair_antennas -ratio_margin $margin]
if {![string is integer -strict $added]} {
  set added [llength $added]
}
puts "Antennas: $before violations at the rules, $added diodes added for a margin of $margin%"

# Route in detail again where the repair changed a routed design
if {[info exists ::all_args] && $added > 0} {
  detailed_route {*}$::all_args
  puts "Antennas: [check_antennas] violations at the rules after routing again"
}
