# Equivalence of a level's netlist with its RTL

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set netlist [lindex $argv 0]
set design [setting DESIGN]
set threads [setting THREADS 4]
set root [pwd]

# The checker refuses paths through links and inputs in its own folder, so it
# runs in the real folder and reads its inputs from the one below.
set work [file normalize [file join [setting BUILD_DIR] eqcheck]]
file delete -force $work
file mkdir $work/in
set work [exec realpath $work]

set nldm $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libraries {}
foreach flavour {RVT LVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA SEQ} {
        lappend libraries {*}[glob $nldm/asap7sc7p5t_${group}_${flavour}_SS_nldm_*.lib*]
    }
}
# The top's memories are compared at their pins
if {[setting BLACKBOXES] ne ""} {
    lappend libraries $nldm/fakeregfile_128x64.lib $nldm/fakeram7_64x256.lib
}

# Reference without the scan outputs, which the RTL only ties low
set reference [list gatesyn ref --top $design --threads $threads \
    --remove-port scan_out --findings $work/in/reference.findings \
    -o $work/in/reference.v]
foreach library $libraries {
    lappend reference --lib $library
}
foreach module [setting BLACKBOXES] {
    lappend reference --blackbox $module
}
if {[setting LIST_DEPTH] ne ""} {
    lappend reference -G LIST_DEPTH=[setting LIST_DEPTH]
}
exec {*}$reference {*}[setting RTL_FILES] >@stdout 2>@stderr

# Netlist without the scan outputs, which the scan chains drive
set source [open $netlist]
set text [read $source]
close $source
set header_end [string first ";" $text [string first "module $design" $text]]
set header [string range $text 0 $header_end]
if {![regsub {,\s*scan_out\M} $header {} header]} {
    regsub {\mscan_out\s*,\s*} $header {} header
}
set text $header[string range $text [expr {$header_end + 1}] end]
regsub -line {^(\s*)output(\s+\[[0-9:]+\])?\s+scan_out;} $text {\1wire\2 scan_out;} text
# A routed netlist holds taps and fillers, which have no logic and no view
regsub -all -line {^\s*(FILLER|TAPCELL|DECAP)\w*\s+\S+\s*\(\s*\);\n} $text {} text
set copy [open $work/in/netlist.v w]
puts -nonewline $copy $text
close $copy

file copy [setting STAGES_DIR] $work/in/stages

# An x, undriven net or incomplete case in the RTL may take any value there.
set golden_x free
set findings [open $work/in/reference.findings]
foreach line [split [read $findings] \n] {
    if {[lindex $line 0] in {x undriven full_case parallel_case}} {
        set golden_x dont_care
    }
}
close $findings

set template [open [file join $root tools/eqcheck/job.yaml.in]]
# With several clocks the checker looks for no glitches on clocks and
# resets, which it can't judge across clocks.
set clocks [setting CLOCKS clk]
set control_rule [expr {[llength $clocks] > 1 ? "off" : "on"}]
set job [string map [list @TOP@ $design @THREADS@ $threads @GOLDEN_X@ $golden_x \
    @CLOCKS@ "'[join $clocks "', '"]'" @CONTROL_RULE@ $control_rule \
    @LIBERTY@ "'[join $libraries "', '"]'"] [read $template]]
close $template
set output [open $work/job.yaml w]
puts -nonewline $output $job
close $output

cd $work
if {[catch {exec eqcheck --config job.yaml >@stdout 2>@stderr} message options]} {
    puts stderr "equivalence of $design: not proved ($message)"
    exit 1
}
puts "equivalence of $design: proved"
