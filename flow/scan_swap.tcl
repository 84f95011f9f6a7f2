source flow/common.tcl
open_stage $build/4_grid.odb

set db [ord::get_db]
set block [ord::get_db_block]

# flops that stay off the chains
# TAP flops run on tck, and a synchronizer's first stage samples a signal that is asynchronous to its
# clock. flops with an asynchronous clear have no scan twin and are left as they are too.
set kept {}
if {[llength [get_clocks -quiet tck]]} {
    foreach cell [all_registers -clock tck -cells] { dict set kept [odb_name $cell] 1 }
    foreach pin [get_fanout -from [all_registers -clock tck -output_pins] -endpoints_only -flat] {
        if {[get_property $pin is_port]} continue
        dict set kept [odb_name [get_cells -of_objects $pin]] 1
    }
}

# scan enable and the flops to swap
set scan_enable [[$block findBTerm scan_en_i] getNet]
set flops {}
foreach inst [$block getInsts] {
    if {[regexp {^DFF[HL]QNx[123]_ASAP7_75t_} [[$inst getMaster] getName]] && ![dict exists $kept [$inst getName]]} {
        lappend flops $inst
    }
}

# DFFHQN to SDFH with the same drive and flavour
# until the chains are stitched, SI takes the D net, so the flop loads the same value in either mode.
set swapped 0
foreach inst $flops {
    set name [$inst getName]
    regexp {^DFF([HL])QNx([123])_ASAP7_75t_(.+)$} [[$inst getMaster] getName] -> edge drive flavour
    set twin [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$flavour]
    set nets {}
    foreach pin {CLK D QN} { dict set nets $pin [[$inst findITerm $pin] getNet] }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $twin $name]
    foreach pin {CLK D QN} { [$scan findITerm $pin] connect [dict get $nets $pin] }
    [$scan findITerm SI] connect [dict get $nets D]
    [$scan findITerm SE] connect $scan_enable
    incr swapped
}
puts "scan: $swapped flops swapped, [dict size $kept] kept off the chains"

global_connect
check_supplies
save_stage 5_scan
