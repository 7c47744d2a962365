# input port paths of a sample at FF hold and SS setup: worst endpoint, reference register and capture clock
# arrival, and the hold buffers on the hold path; one line a port, appended to PORT_HOLD_OUT
proc port_hold_read {} {
    set file [open $::port_hold_scratch]
    set text [read $file]
    close $file
    return $text
}

proc port_hold_slack {text} {
    if {[regexp {(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $text -> slack]} {
        return $slack
    }
    return -
}

# the launch clock path of a port ends at its reference register, the capture path at the endpoint's clock pin
proc port_hold_clocks {text} {
    set reference -
    set reference_at -
    set capture_at -
    set last {}
    foreach line [split $text "\n"] {
        if {[regexp {([-0-9.]+) \^ (\S+/CLK) } $line -> time pin]} {
            set last [list $pin $time]
        }
        if {[string match "*input external delay*" $line] && [llength $last]} {
            lassign $last reference reference_at
        }
        if {[string match "*clock uncertainty*" $line] && [llength $last]} {
            set capture_at [lindex $last 1]
        }
    }
    list $reference $reference_at $capture_at
}

proc port_hold_view {stage label scenes} {
    set out [open $::env(PORT_HOLD_OUT) a]
    foreach port $::env(PORT_HOLD_PORTS) {
        set hold ""
        set setup ""
        if {"FF" in $scenes} {
            report_checks -from [get_ports $port] -path_delay min -scene FF -digits 2 -format full_clock_expanded > $::port_hold_scratch
            set hold [port_hold_read]
        }
        if {"SS" in $scenes} {
            report_checks -from [get_ports $port] -path_delay max -scene SS -digits 2 -format full_clock_expanded > $::port_hold_scratch
            set setup [port_hold_read]
        }
        lassign [port_hold_clocks $hold] reference reference_at capture_at
        set endpoint -
        regexp {Endpoint: (\S+)} $hold -> endpoint
        puts $out [format "%s %s %s hold %s setup %s end %s reference_at %s capture_at %s hold_buffers %s reference %s" \
            $stage $label $port [port_hold_slack $hold] [port_hold_slack $setup] $endpoint $reference_at $capture_at \
            [regexp -all {hold[0-9]+/Y} $hold] $reference]
    }
    close $out
}

set ::port_hold_scratch $env(PORT_HOLD_OUT).[pid].rpt
