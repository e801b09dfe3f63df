# =============================================================================
# equiv_netlists.tcl: eqcheck of one gate netlist against another
# =============================================================================
package require json

set top      $env(FAE_TOP)
set template [file join [file dirname [info script]] eqcheck_netlists.tmpl]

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
# Working folder and netlist copies
# -----------------------------------------------------------------------------
# eqcheck runs in the working folder and reads its inputs one folder below it
set work   [real_path $env(FAE_EQUIV_DIR)]
set inputs [file join $work in]

foreach role {reference implementation} variable {FAE_REFERENCE FAE_IMPLEMENTATION} {
    set netlist($role) [real_path $env($variable)]
    if {![file isfile $netlist($role)]} {
        puts "equiv-eco: FAIL, no $role netlist at $env($variable)"
        exit 1
    }
}

file delete -force $work
file mkdir $inputs
file copy $netlist(reference) $inputs/reference.v
file copy $netlist(implementation) $inputs/implementation.v

# -----------------------------------------------------------------------------
# Job
# -----------------------------------------------------------------------------
set clocks {}
foreach clock [dict get [json::json2dict [read_text $env(FAE_DESIGN)]] clocks] {
    lappend clocks [dict get $clock port]
}

set test_mode $env(FAE_TEST_MODE)
if {$test_mode ni {0 1}} {
    puts "equiv-eco: FAIL, test_mode must be held at 0 or 1, not '$test_mode'"
    exit 1
}

write_text $work/job.yaml [string map [list \
    @TOP@       $top \
    @LIBRARIES@ [yaml_list $env(FAE_LIBS)] \
    @CLOCKS@    [yaml_list $clocks] \
    @TEST_MODE@ $test_mode \
    @THREADS@   $env(THREADS) \
    @WALL@      $env(FAE_EQUIV_WALL) \
    @MEMORY@    $env(FAE_EQUIV_MEMORY)] [read_text $template]]

# -----------------------------------------------------------------------------
# Proof
# -----------------------------------------------------------------------------
# Exit 0 is a proof. A real difference can also end as 2 (no answer), so every
# other code fails.
cd $work
set start [clock seconds]
set status [catch {exec eqcheck --config job.yaml > eqcheck.out 2>@1}]
set seconds [expr {[clock seconds] - $start}]

set verdict [lindex [lsearch -inline -all [split [read_text eqcheck.out] "\n"] "*Verdict:*"] end]
if {$verdict eq ""} {
    puts stderr [exec tail -20 eqcheck.out]
    puts "equiv-eco: FAIL, no verdict in $work/eqcheck.out"
    exit 1
}
puts "equiv-eco: [regsub {^.*Verdict: } $verdict {}]"
puts "equiv-eco: $seconds s on $env(THREADS) threads, test_mode held at $test_mode"

if {$status} {
    puts stderr [exec tail -20 eqcheck.out]
    puts "equiv-eco: FAIL, see $work/eqcheck.out"
    exit 1
}

# Counts of the proof, from the report
set report  [json::json2dict [read_text report.json]]
set counted [dict get $report counted]
puts [format "equiv-eco: %d registers, %d outputs and %d macro pins compared, peak %d MB" \
    [lindex [dict get $counted stores] 0] [dict get $counted outputs_compared] \
    [dict get $counted box_pins_compared] [dict get $report resources peak_rss_mb]]
puts "equiv-eco: PASS"
