# the top's tree stage of the 1.2 GHz grade, with its repair on estimates from
# the extraction rules
source [file join [file dirname [info script]] grade_set_rc.tcl]
source [file join [file dirname [info script]] .. flow scripts host_tree_finish.tcl]
