# Generator of design.json and designs/rtx_slice.json (-check: fail if stale)

# JSON has no comments, so neither output can say that it is generated.

package require json::write
json::write indented true

set root [file normalize [file join [file dirname [info script]] ..]]
cd $root

# Bench: its runs are the arms of the test-name case statement, and its data
# the files that it reads into memories
set bench_top kindia_rtx_tb
set bench_files {tb/kindia_rtx_tb.sv}
set bench_text ""
foreach path [lsort [glob -nocomplain tb/*.sv tb/*.svh]] {
    set handle [open $path]
    append bench_text [read $handle]
    close $handle
}
set runs [lmap {match run} [regexp -all -inline {"(\w+)"\s*:\s*run_\w+\s*\(} $bench_text] {set run}]
if {![llength $runs]} {
    puts stderr "tb/: no runs found in the bench"
    exit 1
}
set data [lsort -unique [lmap {match path} [regexp -all -inline {\$readmem[hb]\s*\(\s*"([^"]+)"} $bench_text] {set path}]]

# Modules and what they instantiate
set modules {}
foreach path [lsort [glob -nocomplain rtl/*.v]] {
    set handle [open $path]
    set text [read $handle]
    close $handle
    regsub -all {/\*.*?\*/} $text {} text
    regsub -all {//[^\n]*} $text {} text
    set names [regexp -all -inline {\mmodule\s+([A-Za-z_]\w*)} $text]
    if {[llength $names] != 2} {
        puts stderr "$path: expected one module, found [expr {[llength $names] / 2}]"
        exit 1
    }
    set name [lindex $names 1]
    dict set modules $name file $path
    dict set modules $name uses [lsort -unique [lmap {match used} \
        [regexp -all -inline {([A-Za-z_]\w*)\s+(?:#\s*\(|[A-Za-z_]\w*\s*\()} $text] {set used}]]
}
dict for {name info} $modules {
    dict set modules $name uses [lmap used [dict get $info uses] {
        if {$used eq $name || ![dict exists $modules $used]} continue
        set used
    }]
}
foreach top {kindia_rtx rtx_slice} {
    if {![dict exists $modules $top]} {
        puts stderr "rtl/: no module $top"
        exit 1
    }
}

# Every module after the modules it instantiates, ties by name
proc ordered {modules names} {
    set done {}
    set order {}
    while {[llength $done] < [llength $names]} {
        set ready [lsort [lmap name $names {
            if {$name in $done} continue
            set waiting 0
            foreach used [dict get $modules $name uses] {
                if {$used in $names && $used ni $done} { set waiting 1 }
            }
            if {$waiting} continue
            set name
        }]]
        if {![llength $ready]} {
            puts stderr "rtl/: instantiation loop among [lmap n $names {if {$n in $done} continue; set n}]"
            exit 1
        }
        lappend done {*}$ready
        foreach name $ready { lappend order [dict get $modules $name file] }
    }
    return $order
}

proc reachable {modules top} {
    set found [list $top]
    for {set i 0} {$i < [llength $found]} {incr i} {
        foreach used [dict get $modules [lindex $found $i] uses] {
            if {$used ni $found} { lappend found $used }
        }
    }
    return $found
}

set all_names [reachable $modules kindia_rtx]
set slice_names [reachable $modules rtx_slice]
set spine_names [lmap name $all_names { if {$name in $slice_names} continue; set name }]
set unused [lmap name [dict keys $modules] { if {$name in $all_names} continue; set name }]
if {[llength $unused]} {
    puts stderr "warning: left out, since kindia_rtx never instantiates them: $unused"
}

# JSON helpers
proc strings {items} {
    json::write array {*}[lmap item $items { json::write string $item }]
}

proc clock {port period} {
    json::write object port [json::write string $port] period_ns $period target_ns $period
}

proc reset {port} {
    json::write object port [json::write string $port] active [json::write string low] sync false
}

set plusargs [lmap run $runs { set run "+test=$run" }]
set includes [expr {[llength [glob -nocomplain tb/*.svh]] ? {tb} : {}}]

proc design {top files bench flow_sdc macros} {
    json::write object \
        top [json::write string $top] \
        files [strings $files] \
        inc [json::write array] \
        clocks [json::write array [clock core_clk 1.25] [clock ring_clk 10]] \
        reset [reset core_rst_n] \
        more_resets [json::write array [reset ring_rst_n]] \
        bench $bench \
        spec [json::write string doc/specification.rst] \
        model [json::write string model/rtx_model.py] \
        macros [strings $macros] \
        platform [json::write string asap7] \
        flow [json::write object \
            config [json::write string flow/$top/settings.tcl] \
            sdc [strings $flow_sdc]] \
        goal [json::write object figure [json::write string bench_tx_mpps] claimed null] \
        lineage [json::write object kind [json::write string own] documents [json::write array]]
}

# Top level: the whole RTL, bench at the top
set top_json [design kindia_rtx [ordered $modules $all_names] \
    [json::write object \
        top [json::write string $bench_top] \
        files [strings $bench_files] \
        inc [strings $includes] \
        data [strings $data] \
        seconds 40 \
        plusargs [strings $plusargs]] \
    {constraints/kindia_rtx.func.sdc} \
    {fakeram_256x128 fakeram_256x64 fakeram7_64x28 rtx_slice}]

# Slice: its own RTL, tested where it stands in the top's bench
set slice_json [design rtx_slice [ordered $modules $slice_names] \
    [json::write object \
        top [json::write string $bench_top] \
        files [strings [concat [ordered $modules $spine_names] $bench_files]] \
        inc [strings $includes] \
        data [strings $data] \
        seconds 40 \
        instance [json::write string dut.u_slice0] \
        plusargs [strings $plusargs]] \
    {constraints/rtx_slice.func.sdc} \
    {fakeram_256x64 fakeram7_64x28}]

set stale 0
foreach {path text} [list design.json $top_json designs/rtx_slice.json $slice_json] {
    set old ""
    if {[file exists $path]} {
        set handle [open $path]
        set old [read $handle]
        close $handle
    }
    if {$old eq "$text\n"} continue
    if {"-check" in $argv} {
        puts stderr "$path is out of date: run tclsh designs/file_lists.tcl"
        set stale 1
        continue
    }
    set handle [open $path w]
    puts $handle $text
    close $handle
    puts "wrote $path"
}
exit $stale
