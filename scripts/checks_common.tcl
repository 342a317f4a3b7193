# Shared by the project's own layout checks

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set memory_libs {fakeregfile_128x64 fakeram7_64x256}
set lane_master hsr_lane

set failures 0

# Result lines go to the log and to CHECK_REPORT, which the make target prints
proc say {line} {
    puts $line
    if {[info exists ::env(CHECK_REPORT)]} {
        set fp [open $::env(CHECK_REPORT) a]
        puts $fp $line
        close $fp
    }
}

proc check_failed {message} {
    global failures
    say "FAIL $message"
    incr failures
}

# Ends the run with the verdict, so make sees a non-zero exit on any failure
proc report_verdict {} {
    global failures
    if {$failures} {
        say "FAIL"
        exit 1
    }
    say "PASS"
    exit 0
}

proc require_file {path what} {
    if {$path eq "" || ![file exists $path]} {
        say "missing $what: [expr {$path eq "" ? "none found" : $path}]"
        say "FAIL"
        exit 1
    }
}

# Kit Liberty of every Vt at one corner (SS, TT or FF), and the memories'
# typical-only views, which serve every corner
proc read_kit_libs {corner} {
    global platform_dir memory_libs
    foreach vt {RVT LVT SLVT} {
        foreach group {AO INVBUF OA SIMPLE} {
            set files [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib.gz]]
            read_liberty [lindex $files 0]
        }
        read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    }
    foreach memory $memory_libs {
        read_liberty $platform_dir/lib/NLDM/$memory.lib
    }
}

# Cells that count: taps, fillers, decaps, memories and lanes are left out
proc counted_cell {master} {
    if {[$master isBlock] || [$master isPad]} {
        return 0
    }
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL}} {
        return 0
    }
    set name [$master getName]
    return [expr {![string match TAPCELL* $name] && ![string match FILLER* $name] && ![string match DECAP* $name]}]
}
