# Scan flip-flops in place of plain ones

source [file dirname [info script]]/common.tcl

load_stage 2_pdn

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet $scan_enable_port]

# Each plain rising-edge flip-flop becomes the scan flip-flop of the same
# drive and Vt, under the same name. SDFH has only QN, so a DFFHQx4 gets an
# inverter behind it. The asynchronous set/reset flip-flops of the reset
# synchronizers have no scan twin and stay as they are, and so do registers
# that are stages of a chain themselves.
set swapped 0
set inverted 0
set kept 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQN?(x[1-4])_ASAP7_75t_(R|L|SL)$} $master_name -> drive vt]} {
        continue
    }
    set stage 0
    foreach pattern $scan_stage_flops {
        if {[string match $pattern [$inst getName]]} {
            set stage 1
        }
    }
    if {$stage} {
        incr kept
        continue
    }
    set scan_master [$db findMaster SDFH${drive}_ASAP7_75t_$vt]
    set name [$inst getName]
    set data [[$inst findITerm D] getNet]
    set clock [[$inst findITerm CLK] getNet]
    set has_q [expr {[$inst findITerm QN] eq "NULL"}]
    if {$has_q} {
        set output [[$inst findITerm Q] getNet]
    } else {
        set output [[$inst findITerm QN] getNet]
    }
    odb::dbInst_destroy $inst

    set scan_inst [odb::dbInst_create $block $scan_master $name]
    if {$data ne "NULL"} {
        [$scan_inst findITerm D] connect $data
    }
    [$scan_inst findITerm CLK] connect $clock
    [$scan_inst findITerm SE] connect $scan_enable
    if {$has_q} {
        set inverted_net [odb::dbNet_create $block ${name}_qn]
        [$scan_inst findITerm QN] connect $inverted_net
        set inverter [odb::dbInst_create $block [$db findMaster INVx2_ASAP7_75t_$vt] ${name}_q]
        [$inverter findITerm A] connect $inverted_net
        [$inverter findITerm Y] connect $output
        incr inverted
    } elseif {$output ne "NULL"} {
        [$scan_inst findITerm QN] connect $output
    }
    incr swapped
}
global_connect

set fp [open $build_dir/reports/scan_swap.rpt w]
puts $fp "scan flip-flops $swapped, of them $inverted with an output inverter; chain stages kept $kept"
close $fp
puts "scan flip-flops $swapped, of them $inverted with an output inverter; chain stages kept $kept"
report_stage 3_scan_swap

save_stage 3_scan_swap
