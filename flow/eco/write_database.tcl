# Database of an ECO's spliced layout

# Read the views and the spliced layout
foreach lef $::env(ECO_LEFS) {
  read_lef $lef
}
read_def $::env(ECO_SPLICED_DEF)
set_thread_count $::env(ECO_THREADS)
set reports $::env(ECO_REPORTS)
file mkdir $reports

# Check the whole layout with every net regular again
drt::check_drc -output_file $reports/spliced_drc.rpt
set handle [open $reports/spliced_drc.rpt]
set violations [regexp -all -line {^violation type:} [read $handle]]
close $handle
set faults [check_wiring]
set antennas [check_antennas]
puts "ECO database: $violations rule violations, $faults wiring faults, $antennas antenna violations"
if {$violations + $faults + $antennas > 0} {
  error "ECO database: the spliced layout fails its checks, see $reports/spliced_drc.rpt"
}

# Write the database
# A database read from DEF carries no dont_touch marks, route guides or global
# connection rules, so a later edit of it must set them again.
write_db $::env(ECO_DATABASE)
puts "ECO database: wrote $::env(ECO_DATABASE)"
