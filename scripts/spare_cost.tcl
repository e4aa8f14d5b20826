# ----------------------------------------------------------------------------
# spare_cost.tcl  Added delay of one spare gate at the reach
# ----------------------------------------------------------------------------

# Usage: openroad -exit scripts/spare_cost.tcl > FILE
source flow/common/platform.tcl

set cells   {INVx2_ASAP7_75t_L BUFx2_ASAP7_75t_L NAND2x1_ASAP7_75t_L XOR2x1_ASAP7_75t_L
             XNOR2x1_ASAP7_75t_L NAND2x1_ASAP7_75t_R}
set drivers {INVx2_ASAP7_75t_SL INVx1_ASAP7_75t_R NAND2x1_ASAP7_75t_R}
set reach  {18 43}
set folder [file normalize [expr {[info exists ::env(RUN_DIR)] ? $::env(RUN_DIR) : "build/spare_cost"}]]
file mkdir $folder

# Test circuit
# Two equal register pairs, each with the same driver beside the receiving
# register. The second pair's net runs through the spare, placed up and
# right of the receiver. A second input of the driver or the spare is tied
# to the value that passes the first.
proc circuit {spare driver} {
    set second ""
    if {[regexp {^(NAND|XNOR)} $spare]} {
        set second ", .B(tie)"
    } elseif {[regexp {^XOR} $spare]} {
        set second ", .B(tie_low)"
    }
    set tie_driver [expr {[regexp {^NAND} $driver] ? ", .B(tie)" : ""}]
    return "module spare_cost (input clk, input a, output q0, output q1);
  wire n0, n1, n2, qn0, qn1, tie, tie_low;
  DFFHQNx1_ASAP7_75t_R launch0 (.CLK(clk), .D(a), .QN(qn0));
  $driver driver0 (.A(qn0)$tie_driver, .Y(n0));
  DFFHQNx1_ASAP7_75t_R capture0 (.CLK(clk), .D(n0), .QN(q0));
  DFFHQNx1_ASAP7_75t_R launch1 (.CLK(clk), .D(a), .QN(qn1));
  $driver driver1 (.A(qn1)$tie_driver, .Y(n1));
  $spare spare (.A(n1)$second, .Y(n2));
  TIEHIx1_ASAP7_75t_R tie_high_cell (.H(tie));
  TIELOx1_ASAP7_75t_R tie_low_cell (.L(tie_low));
  DFFHQNx1_ASAP7_75t_R capture1 (.CLK(clk), .D(n2), .QN(q1));
endmodule"
}

proc arrival {pin} {
    sta::redirect_string_begin
    report_checks -to $pin -path_delay max -digits 3
    set report [sta::redirect_string_end]
    regexp {(-?[0-9.]+)\s+data arrival time} $report -> time
    return $time
}

# Measurement
foreach lib [platform_libs SS {RVT LVT SLVT}] {
    read_liberty $lib
}
read_lef $platform(tech_lef)
foreach lef [platform_lefs {RVT LVT SLVT}] {
    read_lef $lef
}

puts [format "%-22s %-20s %s" spare driver [join [lmap distance $reach {format "%8s" "${distance} um"}]]]
foreach driver $drivers {
    foreach spare $cells {
        set row {}
        foreach distance $reach {
            set netlist $folder/spare_cost.v
            set file [open $netlist w]
            puts $file [circuit $spare $driver]
            close $file
            read_verilog $netlist
            link_design spare_cost
            initialize_floorplan -die_area {0 0 100 100} -core_area {0 0 100 100} -site $platform(site)
            source $platform(rc)
            create_clock -name clk -period 833 [get_ports clk]

            set block [ord::get_db_block]
            set places [list launch0 10 10 driver0 12 10 capture0 14 10 \
                             launch1 10 50 driver1 12 50 capture1 14 50 \
                             spare [expr {14 + $distance / 2.0}] [expr {50 + $distance / 2.0}] \
                             tie_high_cell [expr {14 + $distance / 2.0}] [expr {51 + $distance / 2.0}] \
                             tie_low_cell [expr {15 + $distance / 2.0}] [expr {51 + $distance / 2.0}]]
            foreach {name x y} $places {
                set instance [$block findInst $name]
                $instance setLocation [expr {round($x * 1000)}] [expr {round($y * 1000)}]
                $instance setPlacementStatus PLACED
            }
            estimate_parasitics -placement
            lappend row [format "%8.1f" [expr {[arrival capture1/D] - [arrival capture0/D]}]]
        }
        puts [format "%-22s %-20s %s" $spare $driver [join $row]]
    }
}
