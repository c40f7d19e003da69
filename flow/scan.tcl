# Scan flop swap

source [file join [file dirname [info script]] open.tcl]

set enable [[$block findBTerm scan_en] getNet]
if {$enable eq "NULL"} {
    error "the scan_en port has no net"
}

# swap
# A flop gets its twin in a new instance with the same connections, because
# the twin has two more pins and the master swap wants equal pin lists. Until
# the chains are stitched each twin shifts its own output back in, which keeps
# the netlist legal and adds no cells.
set swapped [dict create]
foreach inst [$block getInsts] {
    set plain [[$inst getMaster] getName]
    if {![dict exists $scan_twins $plain]} {
        continue
    }
    set name [$inst getName]
    set twin [[ord::get_db] findMaster [dict get $scan_twins $plain]]
    set scan [odb::dbInst_create $block $twin "${name}_scan"]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            [$scan findITerm [[$iterm getMTerm] getName]] connect $net
        }
    }
    odb::dbInst_destroy $inst
    $scan rename $name

    set output [[$scan findITerm Q] getNet]
    if {$output eq "NULL"} {
        set output [odb::dbNet_create $block "${name}_scan_q"]
        [$scan findITerm Q] connect $output
    }
    [$scan findITerm SCD] connect $output
    [$scan findITerm SCE] connect $enable
    dict incr swapped $plain
}

dict for {plain count} $swapped {
    puts "scan: $count $plain swapped for [dict get $scan_twins $plain]"
}

# leftovers
set plain_left 0
foreach inst [$block getInsts] {
    if {[string match {sg13g2_df*} [[$inst getMaster] getName]] ||
        [string match {sg13g2_dl[hl]*} [[$inst getMaster] getName]]} {
        puts "scan: [$inst getName] ([[$inst getMaster] getName]) has no scan twin"
        incr plain_left
    }
}
if {$plain_left} {
    error "$plain_left registers are left out of scan"
}

save_stage scan
