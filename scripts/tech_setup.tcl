#!/usr/bin/env tclsh
# Technology set-up

# The memory release withdraws this macro, so no view of it may stay where a
# step could pick it up. Running the script again finds nothing and passes.
set withdrawn RM_IHPSG13_2P_1024x32_c2_bm_bist

# Collect the folders to search
set roots {}
if {[info exists env(PDK_ROOT)]} {
    lappend roots [file join $env(PDK_ROOT) ihp-sg13g2]
}
if {[info exists env(FLOW_HOME)]} {
    lappend roots [file join $env(FLOW_HOME) platforms ihp-sg13g2]
}
if {[llength $roots] == 0} {
    puts stderr "tech_setup: neither PDK_ROOT nor FLOW_HOME is set"
    exit 1
}

proc find_views {folder pattern} {
    set found {}
    foreach path [glob -nocomplain -directory $folder *] {
        if {[file type $path] eq "directory"} {
            lappend found {*}[find_views $path $pattern]
        } elseif {[string match $pattern [file tail $path]]} {
            lappend found $path
        }
    }
    return $found
}

# Remove every view of the withdrawn macro
set removed 0
foreach root $roots {
    if {![file isdirectory $root]} {
        puts stderr "tech_setup: $root is missing"
        exit 1
    }
    foreach path [find_views $root "*${withdrawn}*"] {
        file delete -- $path
        puts "tech_setup: removed $path"
        incr removed
    }
}

# Confirm that nothing is left
foreach root $roots {
    set left [find_views $root "*${withdrawn}*"]
    if {[llength $left] > 0} {
        puts stderr "tech_setup: still present: $left"
        exit 1
    }
}
puts "tech_setup: $removed views removed, none of $withdrawn left in [join $roots {, }]"
