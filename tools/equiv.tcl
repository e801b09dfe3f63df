# =============================================================================
# equiv.tcl: eqcheck of a flow netlist against the RTL
# =============================================================================
package require json

set top          $env(FAE_TOP)
set remove_ports $env(FAE_REMOVE_PORTS)
set template     [file join [file dirname [info script]] eqcheck_job.tmpl]

# eqcheck refuses a path through a symbolic link, and the build folder is one
proc real_path {path} {
    return [exec realpath -m $path]
}

proc read_text {path} {
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return $text
}

proc write_text {path text} {
    set channel [open $path w]
    puts -nonewline $channel $text
    close $channel
}

proc yaml_list {words} {
    set quoted {}
    foreach word $words {
        lappend quoted '$word'
    }
    return [join $quoted ", "]
}

# -----------------------------------------------------------------------------
# Working folder
# -----------------------------------------------------------------------------
# eqcheck runs in the working folder and reads its inputs one folder below it
set work   [real_path $env(FAE_EQUIV_DIR)]
set inputs [file join $work in]

file delete -force $work
file mkdir $inputs

# -----------------------------------------------------------------------------
# Reference from the RTL
# -----------------------------------------------------------------------------
set reference_command [list gatesyn ref --top $top --unit-per-file \
    -o $inputs/ref.v --findings $work/ref.findings]
foreach library $env(FAE_LIBS) {
    lappend reference_command --lib $library
}
foreach port $remove_ports {
    lappend reference_command --remove-port $port
}
foreach dir $env(FAE_INCLUDES) {
    lappend reference_command -I $dir
}
lappend reference_command {*}$env(FAE_RTL)

if {[catch {exec {*}$reference_command > $work/ref.log 2>@1}]} {
    puts stderr [exec tail -20 $work/ref.log]
    puts "equiv: FAIL, no reference written"
    exit 1
}

# -----------------------------------------------------------------------------
# Netlist copy without the removed ports
# -----------------------------------------------------------------------------
# The removed outputs become plain wires, so the cells that drive them stay
set netlist [read_text [real_path $env(FAE_NETLIST)]]

if {![regexp -indices "\\mmodule\\s+$top\\s*\\(" $netlist module]} {
    puts "equiv: FAIL, no module $top in the netlist"
    exit 1
}
set list_start [expr {[lindex $module 1] + 1}]
set list_end   [string first ");" $netlist $list_start]

foreach port $remove_ports {
    set port_list {}
    foreach name [split [string range $netlist $list_start $list_end-1] ","] {
        set name [string trim $name]
        if {$name ne $port} {
            lappend port_list $name
        }
    }
    set port_list [join $port_list ",\n    "]
    set netlist   [string replace $netlist $list_start $list_end-1 $port_list]
    set list_end  [expr {$list_start + [string length $port_list]}]

    set declaration "\\moutput(\\s+\\\[\[^\]\]*\\\])?\\s+$port\\s*;"
    if {![regsub $declaration $netlist "wire\\1 $port;" netlist]} {
        puts "equiv: FAIL, the netlist has no output $port"
        exit 1
    }
}

write_text $inputs/netlist.v $netlist

# -----------------------------------------------------------------------------
# Job
# -----------------------------------------------------------------------------
# The inner stages of synthesis guide the search. Nothing in them is believed.
set hints {}
set stages [real_path $env(FAE_STAGES)]
if {[file isdirectory $stages]} {
    file copy $stages $inputs/stages
    lappend hints in/stages
} else {
    puts "equiv: no synthesis stages in $stages, the search runs without hints"
}

set clocks {}
foreach clock [dict get [json::json2dict [read_text $env(FAE_DESIGN)]] clocks] {
    lappend clocks [dict get $clock port]
}

write_text $work/job.yaml [string map [list \
    @TOP@       $top \
    @LIBRARIES@ [yaml_list $env(FAE_LIBS)] \
    @CLOCKS@    [yaml_list $clocks] \
    @HINTS@     [yaml_list $hints] \
    @THREADS@   $env(THREADS) \
    @WALL@      $env(FAE_EQUIV_WALL)] [read_text $template]]

# -----------------------------------------------------------------------------
# Proof
# -----------------------------------------------------------------------------
# Exit 0 is a proof. A real difference can also end as 2 (no answer), so every
# other code fails.
cd $work
set start [clock seconds]
set status [catch {exec eqcheck --config job.yaml > eqcheck.out 2>@1}]
set seconds [expr {[clock seconds] - $start}]

set verdict [lsearch -inline -all [split [read_text eqcheck.out] "\n"] "*Verdict:*"]
puts "equiv: [file tail $env(FAE_NETLIST)] in $seconds s: [regsub {^.*Verdict: } [lindex $verdict end] {}]"

if {$status} {
    puts stderr [exec tail -20 eqcheck.out]
    puts "equiv: FAIL, see $work/eqcheck.out"
    exit 1
}
puts "equiv: PASS"
