# the routed level at the slow and the fast corner, so that the register to
# which each port delay refers lies near the mean arrival at both
define_corners slow fast
foreach lib $::env(HANDOFF_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(HANDOFF_FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(HANDOFF_DB)
read_spef $::env(HANDOFF_SPEF)

# constraints as sign-off reads them, with the test pins held at 0 in func and
# the port delays counted from the mean register arrival
set ::env(SIGNOFF_MODE) $::env(HANDOFF_MODE)
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_CONSTRAINTS)
write_sdc $::env(HANDOFF_OUT)

# The writer names the slow corner's library on every set_driving_cell, which
# a session at another corner refuses, so the library is dropped and the cell
# found by name. Its stamp lists the kit's Liberty files and goes too.
set file [open $::env(HANDOFF_OUT)]
set text [read $file]
close $file
regsub -all -line {^# (generated-by|libraries):.*\n} $text {} text
regsub -all {set_driving_cell -library \S+} $text {set_driving_cell} text
set file [open $::env(HANDOFF_OUT) w]
puts -nonewline $file $text
close $file
