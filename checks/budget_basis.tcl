# slow-corner figures behind the lane port budgets of doc/constraints.rst
# sta -no_init -exit checks/budget_basis.tcl

set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set out [expr {[info exists ::env(OUT)] ? $::env(OUT) : "build/sign/budget"}]
file mkdir $out

# layer rc from the platform, kohm and fF per um
set layers {M4 {0.0203083 0.189434} M5 {0.0193005 0.171593} M6 {0.0118619 0.176146} M7 {0.0125311 0.147030}}
set stages 8
set pieces 10

foreach lib {INVBUF_RVT_SS_nldm_220122 INVBUF_LVT_SS_nldm_220122 SEQ_RVT_SS_nldm_220123 SIMPLE_RVT_SS_nldm_211120 AO_RVT_SS_nldm_211120} {
    set path $lib_dir/asap7sc7p5t_$lib.lib
    if {![file exists $path]} { set path $path.gz }
    read_liberty $path
}

proc write_chain {path cell count} {
    set file [open $path w]
    puts $file "module chain (input a, output z);"
    puts $file "  wire \[[expr {$count}]:0\] w;"
    puts $file "  assign w\[0\] = a;"
    for {set i 0} {$i < $count} {incr i} {
        puts $file "  $cell u$i (.A(w\[$i\]), .Y(w\[[expr {$i + 1}]\]));"
    }
    puts $file "  assign z = w\[$count\];"
    puts $file "endmodule"
    close $file
}

proc write_spef {path count length r c pieces} {
    set file [open $path w]
    puts $file "*SPEF \"IEEE 1481-1998\"\n*DESIGN \"chain\"\n*DATE \"\"\n*VENDOR \"\"\n*PROGRAM \"\"\n*VERSION \"\"\n*DESIGN_FLOW \"\""
    puts $file "*DIVIDER /\n*DELIMITER :\n*BUS_DELIMITER \[ \]\n*T_UNIT 1 PS\n*C_UNIT 1 FF\n*R_UNIT 1 KOHM\n*L_UNIT 1 HENRY\n"
    for {set i 1} {$i < $count} {incr i} {
        set net "w\[$i\]"
        set piece_r [expr {$r * $length / $pieces}]
        set piece_c [expr {$c * $length / $pieces}]
        puts $file "*D_NET $net [expr {$piece_c * $pieces}]"
        puts $file "*CONN\n*I u[expr {$i - 1}]:Y O\n*I u$i:A I"
        puts $file "*CAP"
        for {set k 1} {$k <= $pieces} {incr k} { puts $file "$k $net:$k $piece_c" }
        puts $file "*RES"
        puts $file "1 u[expr {$i - 1}]:Y $net:1 $piece_r"
        for {set k 2} {$k <= $pieces} {incr k} { puts $file "$k $net:[expr {$k - 1}] $net:$k $piece_r" }
        puts $file "[expr {$pieces + 1}] $net:$pieces u$i:A 0.0"
        puts $file "*END\n"
    }
    close $file
}

puts [format "%-22s %-5s %8s %10s %10s" cell layer pitch_um stage_ps ps_per_100um]
foreach cell {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L} {
    foreach {layer rc} $layers {
        lassign $rc r c
        foreach length {50 100 150} {
            set name [string map {_ASAP7_75t_ _} $cell]_${layer}_$length
            write_chain $out/$name.v $cell $stages
            write_spef $out/$name.spef $stages $length $r $c $pieces
            read_verilog $out/$name.v
            link_design chain
            create_clock -name core_clk -period 943
            set_input_delay 0 -clock core_clk [get_ports a]
            set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports a]
            set_load 5 [get_ports z]
            read_spef $out/$name.spef
            # steady-state stage, away from both ends of the chain
            foreach pin {u2/A u6/A} {
                with_output_to_variable text [list report_arrival $pin]
                if {![regexp {r [-0-9.]+:([-0-9.]+) f [-0-9.]+:([-0-9.]+)} $text -> rise fall]} {
                    error "no arrival at $pin"
                }
                set latest($pin) [expr {max($rise, $fall)}]
            }
            set first $latest(u2/A)
            set last $latest(u6/A)
            set stage [expr {($last - $first) / 4.0}]
            puts [format "%-22s %-5s %8d %10.1f %10.1f" $cell $layer $length $stage [expr {$stage * 100.0 / $length}]]
        }
    }
}

# a register, two gates and a register, and a clock gate enabled from a gate
set file [open $out/stages.v w]
puts $file {module stages (input clk, input d, output z, output g);
  wire q0, n1, n2, gclk;
  SDFHx1_ASAP7_75t_R u0 (.CLK(clk), .D(d), .SE(1'b0), .SI(1'b0), .QN(q0));
  NAND2xp5_ASAP7_75t_R g1 (.A(q0), .B(d), .Y(n1));
  AO222x2_ASAP7_75t_R g2 (.A1(n1), .A2(d), .B1(q0), .B2(d), .C1(n1), .C2(d), .Y(n2));
  SDFHx1_ASAP7_75t_R u1 (.CLK(clk), .D(n2), .SE(1'b0), .SI(1'b0), .QN(z));
  ICGx1_ASAP7_75t_R cg (.CLK(clk), .ENA(n1), .SE(1'b0), .GCLK(g));
endmodule}
close $file
read_verilog $out/stages.v
link_design stages
create_clock -name core_clk -period 943 [get_ports clk]
set_input_delay 0 -clock core_clk [get_ports d]
set_load 5 [get_ports {z g}]

foreach pin {u0/QN g1/Y g2/Y} {
    with_output_to_variable text [list report_arrival $pin]
    if {![regexp {r [-0-9.]+:([-0-9.]+) f [-0-9.]+:([-0-9.]+)} $text -> rise fall]} {
        error "no arrival at $pin"
    }
    set latest($pin) [expr {max($rise, $fall)}]
}
foreach endpoint {u1/D cg/ENA} {
    with_output_to_variable text [list report_checks -to $endpoint -digits 1]
    if {![regexp {(-?[0-9.]+)\s+[-0-9.]+\s+(library setup time|clock gating setup time)} $text -> setup]} {
        error "no setup time at $endpoint"
    }
    set setup_at($endpoint) [expr {abs($setup)}]
}
puts ""
puts [format "%-40s %8s" stage ps]
puts [format "%-40s %8.1f" "SDFHx1_ASAP7_75t_R clock to QN" $latest(u0/QN)]
puts [format "%-40s %8.1f" "NAND2xp5_ASAP7_75t_R" [expr {$latest(g1/Y) - $latest(u0/QN)}]]
puts [format "%-40s %8.1f" "AO222x2_ASAP7_75t_R" [expr {$latest(g2/Y) - $latest(g1/Y)}]]
puts [format "%-40s %8.1f" "SDFHx1_ASAP7_75t_R setup of D" $setup_at(u1/D)]
puts [format "%-40s %8.1f" "ICGx1_ASAP7_75t_R setup of ENA" $setup_at(cg/ENA)]
