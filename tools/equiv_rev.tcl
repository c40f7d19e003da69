#!/usr/bin/env tclsh
# Equivalence of a revision's RTL with a release's RTL, each clock gate read as its enable

package require json

proc fail {status message} {
    puts stderr "equiv_rev: $message"
    exit $status
}

set started [clock seconds]
set option [dict create -blackboxes "" -threads 8 -registers paired -mode replace -power_up keep -drop "" -open "" -wall 600]
foreach {key value} $argv {
    dict set option $key $value
}
foreach key {-top -folder -golden -candidate -levels -clocks -resets -libs} {
    if {![dict exists $option $key]} {
        fail 3 "missing $key"
    }
}
set top [dict get $option -top]
set threads [dict get $option -threads]
set gatesyn [expr {[info exists env(GATESYN)] ? $env(GATESYN) : "gatesyn"}]
set eqcheck [expr {[info exists env(EQCHECK)] ? $env(EQCHECK) : "eqcheck"}]

# The checker refuses paths through links and inputs in its own folder,
# so it runs in the resolved folder with its inputs one level below.
file mkdir [dict get $option -folder]
set folder [exec readlink -f [dict get $option -folder]]
set inputs [file join $folder in]
foreach name {in pass differs suspects report.json eqcheck.log trace.vcd job.yaml} {
    file delete -force [file join $folder $name]
}
file mkdir $inputs

proc sources {root levels} {
    set files {}
    foreach level $levels {
        set found [lsort [glob -nocomplain -directory [file join $root $level] *.sv]]
        if {$found eq ""} {
            fail 3 "no sources in [file join $root $level]"
        }
        lappend files {*}[lmap file $found {file normalize $file}]
    }
    return $files
}

set libs {}
foreach lib [dict get $option -libs] {
    lappend libs --lib $lib
}
set boxes {}
foreach box [dict get $option -blackboxes] {
    lappend boxes --blackbox $box
}

# golden
set command [list $gatesyn ref --top $top -o $inputs/golden.v --findings $inputs/golden.findings \
    --threads $threads {*}$libs {*}$boxes {*}[sources [dict get $option -golden] [dict get $option -levels]]]
if {[catch {exec {*}$command > $folder/golden.log 2>@1}]} {
    fail 3 "the golden reference was not written, see $folder/golden.log"
}

# candidate
# Only the golden may hold word cells, and a mapped netlist does not pair register by
# register with the RTL (u_inq.in_ready differed), so the candidate is written as the
# generic gates of the first bit stage, before any optimisation.
set resets {}
foreach reset [dict get $option -resets] {
    lappend resets --reset $reset
}
# With -power_up choose, synthesis may give a register a power-up value, which takes away
# a flag that only the core reset clears once that reset comes through a synchronizer.
set power_up [dict get $option -power_up]
if {$power_up ni {keep choose}} {
    fail 3 "-power_up is keep or choose"
}
set gates $inputs/$top.gates.v
set command [list $gatesyn --top $top {*}$libs {*}$boxes {*}$resets --registers keep --same-polarity \
    {*}[expr {$power_up eq "choose" ? "--choose-power-up" : ""}] \
    --threads $threads --dump blast=$gates --stop-after blast \
    {*}[sources [dict get $option -candidate] [dict get $option -levels]]]
if {[catch {exec {*}$command > $folder/candidate.log 2>@1}] || ![file exists $gates]} {
    fail 3 "the candidate's gates were not written, see $folder/candidate.log"
}

# ports of the revision alone
# They come off the candidate's top and off its boxes' instances, and each becomes a
# plain wire. The Makefile ties the level behind such an input low in the candidate's
# sources, so nothing may read a dropped input here, and a box may take only a constant
# on a dropped pin.
proc reads {netlist name} {
    regsub -all {\\\S+} $netlist {} plain
    return [regexp -all [format {(?:^|[^\w$.])%s(?![\w$])} $name] $plain]
}
set dropped [dict get $option -drop]
if {$dropped ne ""} {
    set command [list $gatesyn ports --top $top]
    foreach box [dict get $option -blackboxes] {
        lappend command --top $box
    }
    lappend command {*}[sources [dict get $option -candidate] [dict get $option -levels]]
    if {[catch {exec {*}$command 2> $folder/ports.log} text]} {
        fail 3 "the candidate's ports were not listed, see $folder/ports.log"
    }
    set modules [dict get [json::json2dict $text] modules]
    set channel [open $gates]
    set netlist [read $channel]
    close $channel

    set header [format {module %s\s*\(([^;]*)\);} $top]
    if {![regexp $header $netlist whole ports]} {
        fail 3 "no header of $top in the candidate's gates"
    }
    set kept [lmap port [split $ports ,] {
        set port [string trim $port]
        if {$port in $dropped} continue
        set port
    }]
    regsub $header $netlist "module $top ([join $kept {, }]);" netlist
    foreach port $dropped {
        if {![dict exists $modules $top ports $port direction]} {
            fail 3 "$port is no port of the candidate's $top"
        }
        set declaration [format {(input|output)\s+(\[\d+:\d+\]\s+)?%s\s*;} $port]
        if {[regsub $declaration $netlist "wire \\2$port;" netlist] != 1} {
            fail 3 "$port could not be taken off the candidate's $top"
        }
        if {[dict get $modules $top ports $port direction] eq "input" && [reads $netlist $port] != 1} {
            fail 3 "the candidate still reads $port, which the Makefile ties low"
        }
    }

    foreach box [dict get $option -blackboxes] {
        set pins [lmap port $dropped {
            if {![dict exists $modules $box ports $port]} continue
            set port
        }]
        if {$pins eq ""} continue
        set instance [format {(?:^|\n)\s*%s\s+\S+\s*\(([^;]*)\);} $box]
        set edited ""
        set count 0
        while {[regexp -indices $instance $netlist whole body]} {
            set connections {}
            foreach {item pin value} [regexp -all -inline {\.(\w+)\s*\(([^()]*)\)} [string range $netlist {*}$body]] {
                if {$pin ni $pins} {
                    lappend connections "    .$pin\($value\)"
                } elseif {[dict get $modules $box ports $pin direction] eq "input" && ![regexp {^\s*\d+'[bB][01]+\s*$} $value]} {
                    fail 3 "$box takes $value on $pin, not a constant"
                }
            }
            append edited [string range $netlist 0 [expr {[lindex $body 0] - 1}]] \n [join $connections ,\n] \n "  );"
            set netlist [string range $netlist [expr {[lindex $whole 1] + 1}] end]
            incr count
        }
        append edited $netlist
        set netlist $edited
        if {$count == 0} {
            fail 3 "no instance of $box in the candidate's gates"
        }
    }
    set channel [open $gates w]
    puts -nonewline $channel $netlist
    close $channel
}

# macro pins left open
# Both sides lose these connections. The Makefile names pins that a macro reads only
# while another of its pins, which stays compared, selects them.
set opened [dict get $option -open]
if {$opened ne ""} {
    set counts [dict create]
    foreach file [list $inputs/golden.v $gates] {
        set channel [open $file]
        set netlist [read $channel]
        close $channel
        foreach pin $opened {
            set count [regsub -all [format {\.%s\s*\([^()]*\)\s*,?} $pin] $netlist {} netlist]
            dict lappend counts $pin $count
        }
        regsub -all {,(\s*\);)} $netlist {\1} netlist
        set channel [open $file w]
        puts -nonewline $channel $netlist
        close $channel
    }
    dict for {pin pair} $counts {
        lassign $pair golden candidate
        if {$golden == 0 || $golden != $candidate} {
            fail 3 "$pin was left open at $golden macros of the golden and $candidate of the candidate"
        }
    }
}

# job
# Registers pair one to one, and a clock gate stands for the enable of its flip-flops,
# so a gate whose enable misses a load is a difference.
# scan_en is held low, because in shift every gate is open and a register that the
# golden holds through a load enable would load.
proc quoted {items} {
    return "\[[join [lmap item $items {string cat ' $item '}] {, }]\]"
}
set clocks [dict get $option -clocks]
# With free registers only the outputs and the macro pins are compared. In mode
# replace each power-up of the candidate must act as one of the golden's, and in
# mode reset both start from the reset, held low for four ticks, and a register that no
# reset sets powers up alike on both sides.
set registers [dict get $option -registers]
set mode [dict get $option -mode]
if {$registers ni {paired free} || $mode ni {replace reset}} {
    fail 3 "-registers is paired or free, and -mode replace or reset"
}
# The prover gets what is left of the wall time, less half a minute for the report.
set budget [expr {[dict get $option -wall] - ([clock seconds] - $started) - 30}]
if {$budget < 60} {
    fail 3 "only $budget s of the wall time are left for the prover"
}
set job [list \
    "input_paths:" \
    "  - [quoted {in/golden.v in/golden.v.boxes}]" \
    "  - [quoted [list in/[file tail $gates] in/golden.v.boxes]]" \
    "verilog_design1_top: '$top'" \
    "verilog_design2_top: '$top'" \
    "liberty_files: [quoted [dict get $option -libs]]" \
    {*}[expr {$registers eq "paired" ? {"registers: paired"} : [list "registers: free" "mode: $mode"]}] \
    "clock_gates: as_enables" \
    "coarse_cells: true" \
    "fine_cells: both" \
    "clock: [quoted $clocks]" \
    "constants: {scan_en: 0}" \
    "budget_wall_s: $budget" \
    "max_reported_differences: 100000" \
    "threads: $threads" \
    "report_json: report.json" \
    "log_file: eqcheck.log" \
    "trace_vcd: trace.vcd"]
if {[llength $clocks] > 1} {
    lappend job "control_rule: off"
}
if {$registers eq "free" && $mode eq "reset"} {
    lappend job "reset: {[join [lmap reset [dict get $option -resets] {string cat $reset ": 0"}] {, }]}" "reset_cycles: 4" \
        "unset_registers: fixed"
}
set channel [open $folder/job.yaml w]
puts $channel [join $job \n]
close $channel

# proof
cd $folder
set status [catch {exec $eqcheck --config job.yaml >@stdout 2>@stderr} result options]
set code 0
if {$status} {
    set error [dict get $options -errorcode]
    set code [expr {[lindex $error 0] eq "CHILDSTATUS" ? [lindex $error end] : 5}]
}
if {$code ni {0 1 2} || ![file exists report.json]} {
    fail 3 "$top was not compared (exit $code), see $folder/eqcheck.log"
}
set channel [open report.json]
set report [json::json2dict [read $channel]]
close $channel

# differences
# The prover can find register inputs that differ and still end without an answer when
# its search for a trace from power-up runs out, as it did in every run on the planted
# gate. Both count as a difference. The job asks for every such input, because the
# report lists 16 by default, and the cells that the diagnosis suspects go to suspects.
set failing {}
if {[dict exists $report diagnosis failing]} {
    set failing [dict get $report diagnosis failing]
}
if {$code != 0 && $failing ne ""} {
    set found [dict get $report diagnosis failing_found]
    if {[llength $failing] != $found} {
        fail 3 "the report lists [llength $failing] of the $found register inputs that differ"
    }
    set names {}
    set channel [open differs w]
    foreach point $failing {
        regsub {\$_\w+_:} [dict get $point candidate] : name
        lassign [dict get $point values] golden candidate
        puts $channel "$name golden $golden candidate $candidate"
        lappend names $name
    }
    close $channel

    set channel [open suspects w]
    if {[dict exists $report diagnosis suspects]} {
        foreach suspect [dict get $report diagnosis suspects] {
            puts $channel [dict get $suspect cell]
        }
    }
    close $channel
    set trace "no trace from power-up was found"
    if {[dict exists $report comparison differences] && [dict get $report comparison differences] ne ""} {
        set difference [lindex [dict get $report comparison differences] 0]
        set trace "[dict get $difference candidate] differs [dict get $difference frames] cycles after power-up"
    }
    fail 1 "$top differs from the golden at $found register inputs,\
first [lindex $names 0], and $trace (see $folder/differs and $folder/suspects)"
}
switch -- $code {
    0 {}
    1 { fail 1 "$top differs from the golden, see $folder/eqcheck.log" }
    2 { fail 2 "$top has no answer, see $folder/eqcheck.log" }
}

# record
set verdict ""
set channel [open eqcheck.log]
foreach line [split [read $channel] \n] {
    if {[regexp {Verdict: (.*)$} $line whole verdict]} {
        break
    }
}
close $channel
if {$verdict eq ""} {
    fail 3 "$top passed without a verdict line"
}
if {$registers eq "free"} {
    if {![string match "*registers free*" $verdict]} {
        fail 3 "$top passed, but the verdict does not name free registers"
    }
    set summary "$top proved equal to the golden at its outputs and macro pins, registers free, mode $mode"
} else {
    if {![dict exists $report registers paired]} {
        fail 3 "$top passed without register counts"
    }
    lassign [dict get $report registers unpaired] golden_unpaired candidate_unpaired
    set summary "$top proved equal to the golden, [dict get $report registers paired] registers paired,\
unpaired $golden_unpaired in the golden and $candidate_unpaired in the candidate"
}
if {$opened ne ""} {
    append summary ", with the macros' pins [join $opened {, }] open"
}
if {$dropped ne ""} {
    append summary ", without the revision's ports [join $dropped {, }]"
}
set channel [open pass w]
puts $channel $summary
puts $channel $verdict
close $channel
puts "equiv_rev: $summary"
