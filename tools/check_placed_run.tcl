# the run ends judged by the checks of its own end that the stage names: every
# register clocked, and once the scan chains are stitched every endpoint timed.
# slack and limits are read in the stage reports instead.
if { $::env(CHECK_STAGE) eq "placement" } {
  check_run {timed clocked}
} else {
  check_run {clocked}
}
source $::env(CHECK_SCRIPT)
