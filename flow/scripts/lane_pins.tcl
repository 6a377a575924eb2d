# headers enter on the west edge and descriptors leave on the east, both at the
# band end. requests, responses, configuration, clock, reset and scan face the
# band on the south edge, the clock at its middle. buses keep their bit order
# so that the wires to the top do not cross.

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr { double([$die dx]) / $dbu }]
set band_end 24.0

proc ports_like { block pattern } {
  set names {}
  foreach bterm [$block getBTerms] {
    if { [string match $pattern [$bterm getName]] && [$bterm getSigType] eq "SIGNAL" } {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

proc span { from to } {
  return [format "%.2f-%.2f" $from $to]
}

proc constrain { names region } {
  set_io_pin_constraint -pin_names $names -region $region
}

proc constrain_bus { names region } {
  set_io_pin_constraint -pin_names $names -region $region -group -order
}

proc others { names bus } {
  set rest {}
  foreach name $names {
    if { $name ni $bus } {
      lappend rest $name
    }
  }
  return $rest
}

set header [ports_like $block hdr_*]
set header_bus [ports_like $block hdr_data*]
constrain_bus $header_bus left:[span 0 $band_end]
constrain [others $header $header_bus] left:[span 0 $band_end]

set descriptor [ports_like $block desc_*]
set descriptor_bus [ports_like $block desc_data*]
constrain_bus $descriptor_bus right:[span 0 $band_end]
constrain [others $descriptor $descriptor_bus] right:[span 0 $band_end]

# south edge from west to east: configuration, clock and test, requests, responses
set config [ports_like $block cfg_*]
set config_bus [ports_like $block cfg_wr_data*]
set test [concat [ports_like $block core_clk] [ports_like $block rst_n] [ports_like $block scan_*] \
  [ports_like $block test_mode]]
set request [ports_like $block mreq_*]
set request_bus [ports_like $block mreq_key*]
set response [ports_like $block mrsp_*]
set response_bus [ports_like $block mrsp_egress*]

proc south { width from to } {
  return bottom:[span [expr { $from * $width }] [expr { $to * $width }]]
}

constrain_bus $config_bus [south $width 0.05 0.40]
constrain [others $config $config_bus] [south $width 0.40 0.45]
constrain $test [south $width 0.47 0.55]
constrain_bus $request_bus [south $width 0.57 0.70]
constrain [others $request $request_bus] [south $width 0.70 0.75]
constrain_bus $response_bus [south $width 0.77 0.90]
constrain [others $response $response_bus] [south $width 0.90 0.95]

set placed [llength [concat [ports_like $block hdr_*] [ports_like $block desc_*] $config $test $request $response]]
set all [llength [ports_like $block *]]
if { $placed != $all } {
  utl::error FLW 931 "pin constraints cover $placed of $all signal ports"
}
