# one round of repair on the routed top, on extracted parasitics: without the
# repair after global route, a few hold ends slip once the wires are real, the
# read data of the bank SRAMs at the slow corner and the scan inputs at the
# fast one. new cells are placed, routed and extracted again by the repair.

# hold keeps 5 ps in hand, the difference seen between a level alone and flat
set_dont_use $::env(DONT_USE_CELLS)
repair_routed_timing -hold_margin 5 -extract_args "-ext_model_file $::env(RCX_RULES)"
