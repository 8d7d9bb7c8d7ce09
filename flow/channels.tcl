# Cells that belong in the channel beside each SRAM: the slot registers that drive its pins,
# the capture registers that take its read data, and any gate or buffer between them.

# Instances behind the macro's input pins, following simple gates back to the first register.
proc macro_drivers {macro} {
    set found {}
    foreach iterm [$macro getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isInputSignal]} continue
        if {[$net getSigType] ne "SIGNAL" || [[$iterm getMTerm] getName] eq "clk"} continue
        set frontier [list $net]
        for {set depth 0} {$depth < 3 && [llength $frontier]} {incr depth} {
            set next {}
            foreach net $frontier {
                foreach driver [$net getITerms] {
                    if {![$driver isOutputSignal]} continue
                    set cell [$driver getInst]
                    if {[[$cell getMaster] isBlock] || [$cell isFixed]} continue
                    dict set found [$cell getName] $cell
                    if {[is_register $cell]} continue
                    foreach input [$cell getITerms] {
                        set input_net [$input getNet]
                        if {[$input isInputSignal] && $input_net ne "NULL" && [llength [$input_net getITerms]] < 16} {
                            lappend next $input_net
                        }
                    }
                }
            }
            set frontier $next
        }
    }
    return [dict values $found]
}

# Registers, gates and buffers that read the macro's outputs, up to the first register.
proc macro_readers {macro} {
    set found {}
    foreach iterm [$macro getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isOutputSignal]} continue
        set frontier [list $net]
        for {set depth 0} {$depth < 3 && [llength $frontier]} {incr depth} {
            set next {}
            foreach net $frontier {
                if {[llength [$net getITerms]] > 8} continue
                foreach reader [$net getITerms] {
                    if {![$reader isInputSignal]} continue
                    set cell [$reader getInst]
                    if {[[$cell getMaster] isBlock]} continue
                    dict set found [$cell getName] $cell
                    if {[is_register $cell]} continue
                    foreach output [$cell getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                            lappend next [$output getNet]
                        }
                    }
                }
            }
            set frontier $next
        }
    }
    return [dict values $found]
}

proc is_register {cell} {
    regexp {^(DFF|SDF)} [[$cell getMaster] getName]
}
