# scan flip-flops
# Each flip-flop is swapped for its scan twin. SCD takes the flip-flop's own output until the chains are stitched
# after placement, and SCE takes the scan enable pad.
set scan_block [ord::get_db_block]
set scan_master [[ord::get_db] findMaster sg13g2_sdfrbpq_1]
set scan_enable [$scan_block findNet scan_en_pad]
if {$scan_enable eq "NULL"} {
    error "scan_replace: no net scan_en_pad"
}

set flops {}
foreach inst [$scan_block getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_dfrbpq_1"} {
        lappend flops $inst
    }
}

foreach inst $flops {
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK RESET_B Q} {
        set net [[$inst findITerm $pin] getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $scan_block "${name}_$pin"]
        }
        dict set nets $pin $net
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $scan_block $scan_master $name]
    dict for {pin net} $nets {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SCD] connect [dict get $nets Q]
    [$scan_flop findITerm SCE] connect $scan_enable
}
puts "scan_replace: [llength $flops] flip-flops replaced"
