# Reader warnings of laypnr that the hand-off checks may accept, parsed into their facts

# A Liberty pin without timing arcs: {pin cell count}, where count covers
# every pin the warning stands for, or {} for any other message
proc pin_without_arcs {message} {
    if {[regexp {STA-9716\].* pin (\S+) of (\S+) has no timing group.*in (\d+) more} $message -> pin cell more]} {
        return [list $pin $cell [expr {$more + 1}]]
    }
    return {}
}

# Case analysis that reaches pins of an abstract model: the pins, or {}
proc tied_model_pins {message} {
    if {[regexp {STA-3793\].*:\s*(.*)\.\s*$} $message -> pins]} {
        return [lmap pin [split $pins ,] {string trim $pin}]
    }
    return {}
}
