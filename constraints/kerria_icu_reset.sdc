# Kerria-ICU constraints after the reset mend, ASAP7 units (ps, fF)
# Read this file in place: it sources the rest of the set from its own folder.

foreach {name fallback} {PERIOD 941 SIGNOFF_MODE func} {
    if {![info exists ::$name]} {
        set ::$name [expr {[info exists ::env($name)] ? $::env($name) : $fallback}]
    }
}
# func and shift are the sign-off modes. impl is the layout flow's own: func clocks and
# budgets with scan_en and test_mode left free, so that shift paths get hold repair.
if {$::SIGNOFF_MODE ni {func shift impl}} {
    error "SIGNOFF_MODE must be func, shift or impl, not '$::SIGNOFF_MODE'"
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
source [file join $icu_sdc_dir axi_ports_reset.sdc]
