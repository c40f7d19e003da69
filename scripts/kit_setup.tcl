#!/usr/bin/env tclsh
# Allowed SRAM macros of the installed kit, as make variables

# The release withdraws this shape, but the installed kit still ships it.
set withdrawn {RM_IHPSG13_1P_1024x64_c2_bm_bist}

proc fail {message} {
    puts stderr "kit_setup: $message"
    exit 1
}

# arguments
set rtl_dirs {}
set out ""
for {set i 0} {$i < [llength $argv]} {incr i} {
    set word [lindex $argv $i]
    switch -- $word {
        -rtl { lappend rtl_dirs [lindex $argv [incr i]] }
        -out { set out [lindex $argv [incr i]] }
        default { fail "unknown argument $word" }
    }
}
if {$out eq "" || ![llength $rtl_dirs]} {
    fail "usage: kit_setup.tcl -rtl DIR... -out FILE"
}

# kit folders
if {![info exists env(PDK_ROOT)] || $env(PDK_ROOT) eq ""} {
    fail "PDK_ROOT is not set"
}
set kit [file join $env(PDK_ROOT) ihp-sg13g2 libs.ref sg13g2_sram]
foreach sub {lef lib gds} {
    if {![file isdirectory [file join $kit $sub]]} {
        fail "no folder $sub in $kit"
    }
}

# allowed shapes: every macro with all five views, less the withdrawn ones
set allowed {}
set dropped 0
foreach lef [lsort [glob -nocomplain -directory [file join $kit lef] *.lef]] {
    set name [file rootname [file tail $lef]]
    if {$name in $withdrawn} {
        incr dropped
        continue
    }
    set views [dict create LEF $lef GDS [file join $kit gds $name.gds]]
    foreach {corner suffix} {SLOW slow_1p08V_125C TYP typ_1p20V_25C FAST fast_1p32V_m55C} {
        dict set views LIB_$corner [file join $kit lib ${name}_$suffix.lib]
    }
    set complete 1
    dict for {kind path} $views {
        if {![file isfile $path]} {
            puts stderr "kit_setup: $name left out, no $kind view"
            set complete 0
        }
    }
    if {$complete} {
        dict set allowed $name $views
    }
}
if {![dict size $allowed]} {
    fail "no SRAM macro found in $kit"
}

# shapes the RTL instantiates
proc sources {dir} {
    set found [glob -nocomplain -types f -directory $dir *.sv *.v *.svh *.vh]
    foreach sub [glob -nocomplain -types d -directory $dir *] {
        lappend found {*}[sources $sub]
    }
    return $found
}

set used {}
foreach dir $rtl_dirs {
    foreach file [sources $dir] {
        set channel [open $file]
        set text [read $channel]
        close $channel
        foreach name [regexp -all -inline {RM_IHPSG13_\w+} $text] {
            if {![dict exists $allowed $name]} {
                fail "$file names $name, which is not an allowed macro of this release"
            }
            if {$name ni $used} {
                lappend used $name
            }
        }
    }
}
if {![llength $used]} {
    fail "no SRAM macro is instantiated under $rtl_dirs"
}
set used [lsort $used]

# make variables
set lines [list "# Allowed SRAM macros of $kit ($dropped withdrawn shape left out)" ""]
lappend lines "SRAM_KIT := $kit"
lappend lines "SRAM_ALLOWED := [dict keys $allowed]"
lappend lines "SRAM_USED := $used"
lappend lines ""
dict for {name views} $allowed {
    dict for {kind path} $views {
        lappend lines "${name}_$kind := $path"
    }
}
lappend lines ""
foreach {variable kind} {SRAM_LEFS LEF SRAM_LIBS_SLOW LIB_SLOW SRAM_LIBS_TYP LIB_TYP SRAM_LIBS_FAST LIB_FAST SRAM_GDS GDS} {
    lappend lines "$variable := [lmap name $used {dict get $allowed $name $kind}]"
}

file mkdir [file dirname $out]
set channel [open $out.tmp w]
puts $channel [join $lines \n]
close $channel
file rename -force $out.tmp $out
puts "kit_setup: [dict size $allowed] macros allowed, used: $used"
