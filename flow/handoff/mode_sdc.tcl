# One mode's constraints as the timer reads them on the final database, for
# the hand-off. The written file names the reference pins that the budgets
# count from, and stands without the project's Tcl.

source $::env(LEVEL_SETUP)
read_db $level_dir/6_final.odb
read_kit_libraries $flow_corners
read_kit_settings
read_spef $level_dir/6_final.spef
read_constraints $::env(MODE_SDC) 1
file mkdir $level_dir/views
write_sdc -digits 6 $::env(VIEW_SDC)

# The timer names the first corner's library in every set_driving_cell, and
# a session of another corner has no such library. The name is dropped, so
# that each corner takes its own buffer, as in the committed constraints.
set file [open $::env(VIEW_SDC)]
set text [regsub -all -line {^(set_driving_cell) -library \S+} [read $file] {\1}]
close $file
set file [open $::env(VIEW_SDC) w]
puts -nonewline $file $text
close $file
