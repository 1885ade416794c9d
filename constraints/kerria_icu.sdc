# Kerria-ICU constraints, ASAP7 units (ps, fF)
# Read this file in place: it sources the rest of the set from its own folder.

foreach {name fallback} {PERIOD 941 SIGNOFF_MODE func} {
    if {![info exists ::$name]} {
        set ::$name [expr {[info exists ::env($name)] ? $::env($name) : $fallback}]
    }
}
if {$::SIGNOFF_MODE ni {func shift}} {
    error "SIGNOFF_MODE must be func or shift, not '$::SIGNOFF_MODE'"
}
set icu_sdc_dir [file dirname [info script]]

source [file join $icu_sdc_dir clocks.sdc]
source [file join $icu_sdc_dir modes.sdc]
source [file join $icu_sdc_dir electrical.sdc]
source [file join $icu_sdc_dir derates.sdc]

# Port budgets count from the mean clock arrival at the registers, so they come
# after clocks, case analysis, loads and derates.
source /opt/signoff/sdc.tcl
source [file join $icu_sdc_dir core_ports.sdc]
source [file join $icu_sdc_dir axi_ports.sdc]
