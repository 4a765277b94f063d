#!/usr/bin/env tclsh
# Withdrawn SRAM check

set withdrawn RM_IHPSG13_2P_1024x32_c2_bm_bist

if {[llength $argv] == 0} {
    puts stderr "check_withdrawn: no netlist or layout given"
    exit 1
}

# Scan each file for the macro's name
set failed 0
foreach path $argv {
    if {![file readable $path]} {
        puts stderr "check_withdrawn: cannot read $path"
        set failed 1
        continue
    }
    set handle [open $path r]
    set hits 0
    while {[gets $handle line] >= 0} {
        if {[string first $withdrawn $line] >= 0} {
            incr hits
        }
    }
    close $handle
    if {$hits > 0} {
        puts "check_withdrawn: FAIL $path names $withdrawn on $hits lines"
        set failed 1
    } else {
        puts "check_withdrawn: pass $path"
    }
}
exit $failed
