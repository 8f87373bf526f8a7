# net edits shared by the latency balance and the ECO
proc single_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return {}
}
proc input_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}
proc remove_delay_cell {cell} {
    set in [[$cell findITerm A] getNet]
    set out [[$cell findITerm X] getNet]
    foreach iterm [input_loads $out] {
        $iterm disconnect
        $iterm connect $in
    }
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $out
}
