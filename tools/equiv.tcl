# Proves a netlist equal to the RTL: reference by gatesyn, proof by eqcheck
#   tclsh tools/equiv.tcl top T lanes N threads N netlist FILE out DIR stages DIR rtl {FILES} [tie_pins {PINS}]

set settings [dict create {*}$argv]
foreach key {top lanes threads netlist out stages rtl} {
    if {![dict exists $settings $key]} { error "equiv.tcl: missing setting '$key'" }
}
set top [dict get $settings top]
set netlist [dict get $settings netlist]
set tool_dir [file dirname [file normalize [info script]]]

# eqcheck refuses paths through links and inputs in its own folder: work in the
# real folder, with every input one level below it.
set work [file normalize [dict get $settings out]]
file mkdir $work
set work [file normalize $work/.]
file delete -force $work/in $work/report.json $work/eqcheck.log $work/result.txt
file mkdir $work/in

proc run {args} {
    puts "+ [join $args]"
    if {[catch {exec {*}$args >@stdout 2>@stderr} message options]} {
        set code [dict get $options -errorcode]
        if {[lindex $code 0] eq "CHILDSTATUS"} { return [lindex $code 2] }
        error $message
    }
    return 0
}

# SS Liberty of every flavour the flow may place, then the SRAM
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libs {}
foreach vt {LVT RVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA SEQ} {
        lappend libs {*}[glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
    }
}
lappend libs $lib_dir/fakeram_256x64.lib

# Netlist copy. A netlist with scan cells is compared in functional mode: scan_en is
# held at 0 and scan_out, which the chains rewire, is taken off both designs.
set file [open $netlist]
set text [read $file]
close $file
set scan [regexp {\mSDFH[xX]} $text]
set removed_ports {}
if {$scan} {
    lappend removed_ports scan_out
    if {![regexp -indices "module\\s+$top\\s*\\((\[^;\]*)\\)\\s*;" $text -> header]} {
        error "equiv.tcl: no module $top in $netlist"
    }
    set ports {}
    foreach port [split [string range $text {*}$header] ,] {
        set port [string trim $port]
        if {$port ni $removed_ports} { lappend ports $port }
    }
    set text [string replace $text {*}$header [join $ports ", "]]
    foreach port $removed_ports {
        if {![regsub "\\moutput(\\s+\\\[\[^\]\]*\\\])?\\s+$port\\s*;" $text "wire\\1 $port;" text]} {
            error "equiv.tcl: no output $port in $netlist"
        }
    }
}
# Register inputs left out of the comparison: tied low in the netlist copy, where the reference
# holds a register that is always 0 (tie_pins {INSTANCE/PIN ...}).
set tied_pins [expr {[dict exists $settings tie_pins] ? [dict get $settings tie_pins] : {}}]
foreach item $tied_pins {
  set pin [file tail $item]
  set instance [string range $item 0 end-[expr {[string length $pin] + 1}]]
  set start [string first "\\$instance " $text]
  if {$start < 0} {
    error "equiv.tcl: no instance $instance in $netlist"
  }
  set end [string first ";" $text $start]
  set statement [string range $text $start $end]
  if {![regsub "\\.$pin\\((\[^()\]*)\\)" $statement ".$pin\(1'b0\)" statement]} {
    error "equiv.tcl: $instance has no pin $pin"
  }
  set text [string replace $text $start $end $statement]
}
if {[llength $tied_pins] > 0} {
  puts "netlist $netlist: [llength $tied_pins] register inputs tied low and left out of the comparison"
}

# Tap, fill and decap cells carry no logic and have no Liberty view.
set physical [regsub -all -line {^\s*(TAPCELL|FILLER|DECAP)\w*\s+\S+\s*\(\s*\)\s*;\s*$} $text {} text]
set file [open $work/in/net.v w]
puts -nonewline $file $text
close $file
puts "netlist $netlist: scan [expr {$scan ? "stitched, compared with scan_en = 0" : "none"}], $physical physical cells dropped"

# Reference
set ref_args [list gatesyn ref --top $top -G LANES=[dict get $settings lanes] -o $work/in/ref.v \
                  --findings $work/in/ref.findings]
foreach lib $libs { lappend ref_args --lib $lib }
foreach port $removed_ports { lappend ref_args --remove-port $port }
if {[run {*}$ref_args {*}[dict get $settings rtl]] != 0} {
    puts stderr "equiv.tcl: the reference could not be written"
    exit 1
}

# An x in the RTL (a written x, an undriven net, full_case) may then take either value.
set golden_x free
set file [open $work/in/ref.findings]
foreach line [split [read $file] \n] {
    if {[lindex $line 0] in {x undriven full_case parallel_case}} { set golden_x dont_care }
}
close $file

set hints {}
if {[file isdirectory [dict get $settings stages]]} {
    file copy [dict get $settings stages] $work/in/stages
    set hints 'in/stages'
}

# Job
set file [open $tool_dir/equiv.yaml.in]
set job [read $file]
close $file
set constants [expr {$scan ? "constants: {scan_en: 0}" : ""}]
set job [string map [list @TOP@ $top @LIBERTY@ [join [lmap lib $libs {string cat ' $lib '}] ", "] \
                         @GOLDEN_X@ $golden_x @HINTS@ $hints @THREADS@ [dict get $settings threads] \
                         @CONSTANTS@ $constants] $job]
set file [open $work/job.yaml w]
puts -nonewline $file $job
close $file

# Proof: only exit 0 passes; 2 (no answer) fails as a difference does.
cd $work
set start [clock seconds]
set code [run eqcheck --config job.yaml]
set seconds [expr {[clock seconds] - $start}]
set file [open result.txt w]
puts $file "netlist $netlist"
puts $file "exit $code"
puts $file "seconds $seconds"
close $file
puts "eqcheck exit $code after $seconds s ([expr {$code == 0 ? "equivalent" : "FAILED"}])"
exit [expr {$code == 0 ? 0 : 1}]
