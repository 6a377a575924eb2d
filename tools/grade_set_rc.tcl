# the extraction rules stay in force over the platform's wire values, so that
# estimates before routing foretell the extracted wires. the routed top of the
# 1.2 GHz grade had ended 40 to 80 ps worse than its estimates after the tree,
# on the long crossings and broadcasts, and then within 20 ps of them.
set_extraction_rules_file -flow $::env(RCX_RULES)
estimate_parasitics -placement
