# rebuffer chains
# repair_timing can string dozens of single-fanout rebuffer cells on one side path and then give up on it.
# Every rebuffer cell that another rebuffer cell drives alone is removed, so each chain keeps only its head.
proc remove_rebuffer_chains {} {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match rebuffer* [$inst getName]]} continue
        set net [[$inst findITerm A] getNet]
        if {$net eq "NULL"} continue
        set loads 0
        set chained 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
            } elseif {[$iterm isOutputSignal] && [string match rebuffer* [[$iterm getInst] getName]]} {
                set chained 1
            }
        }
        if {$chained && $loads == 1} {
            lappend names [$inst getName]
        }
    }
    puts "remove_rebuffer_chains: [llength $names] chained rebuffer cells removed"
    if {[llength $names] > 0} {
        remove_buffers {*}$names
    }
}
