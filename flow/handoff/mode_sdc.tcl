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
