#!/usr/bin/env python3
# Crossing and reset bound check

import argparse
import os
import subprocess
import sys
from pathlib import Path

FIELD = "\x1f"
ITEM = "\x1e"
SCAN_PORTS = "scan_"
STUBBED_SOURCES = ["/opt/signoff/sdc.tcl"]
TOLERANCE = 1e-9

STUBS = r"""
namespace eval ::bounds {
    variable stubbed {}
}
rename ::source ::bounds::real_source

# Refuse every command that no stub stands for
proc unknown {args} { error "command not stubbed: [lindex $args 0]" }

proc ::bounds::emit {args} { puts [join [concat [list ""] $args] "\x1f"] }

proc ::bounds::place {} {
    for {set level -2} {$level > -[info frame]} {incr level -1} {
        set frame [info frame $level]
        if {[dict exists $frame file] && [dict exists $frame line]} {
            return "[file tail [dict get $frame file]]:[dict get $frame line]"
        }
    }
    return "?"
}

# Objects: a list of {kind name} pairs
proc ::bounds::objects {kind arguments} {
    set found {}
    for {set index 0} {$index < [llength $arguments]} {incr index} {
        set word [lindex $arguments $index]
        if {$word in {-filter -of_objects -hierarchical_separator}} {
            if {$word eq "-of_objects"} {
                foreach object [lindex $arguments [incr index]] { lappend found [list $kind "[lindex $object 1]/*"] }
            } else {
                incr index
            }
            continue
        }
        if {[string match -* $word]} continue
        foreach name $word { lappend found [list $kind $name] }
    }
    return $found
}

proc ::bounds::describe {objects} {
    return [join [lmap object $objects { join $object "=" }] "\x1e"]
}

proc get_ports {args} { ::bounds::objects port $args }
proc get_pins {args} { ::bounds::objects pin $args }
proc get_cells {args} { ::bounds::objects cell $args }
proc get_nets {args} { ::bounds::objects net $args }
proc get_clocks {args} { ::bounds::objects clock $args }
proc all_inputs {args} { list {port *inputs*} }
proc all_outputs {args} { list {port *outputs*} }
proc all_clocks {args} { list {clock *} }
proc all_registers {args} { return {} }
proc get_full_name {object} { lindex $object 1 }
proc get_name {object} { lindex $object 1 }
proc get_property {args} { return "" }

proc at_mean_arrival {clock} { list -clock $clock }
proc mean_clock_arrival {args} { return 0.0 }

proc create_clock {args} {
    set name ""
    set period ""
    foreach {option} {-name -period} {
        set at [lsearch -exact $args $option]
        if {$at >= 0} { set [string range $option 1 end] [lindex $args $at+1] }
    }
    ::bounds::emit clock $name $period [::bounds::place]
}

# Record a path delay: value, flags, -from, -to and -through objects
proc ::bounds::path {command arguments} {
    set value ""
    set flags {}
    set ends {}
    for {set index 0} {$index < [llength $arguments]} {incr index} {
        set word [lindex $arguments $index]
        switch -glob -- $word {
            -from - -rise_from - -fall_from { dict lappend ends from {*}[lindex $arguments [incr index]] }
            -to - -rise_to - -fall_to { dict lappend ends to {*}[lindex $arguments [incr index]] }
            -through - -rise_through - -fall_through {
                dict lappend ends through {*}[lindex $arguments [incr index]]
            }
            -comment { incr index }
            -* { lappend flags $word }
            default { set value $word }
        }
    }
    set described [lmap key {from to through} {
        expr {[dict exists $ends $key] ? [::bounds::describe [dict get $ends $key]] : "absent"}
    }]
    ::bounds::emit path $command $value [join $flags " "] {*}$described [::bounds::place]
}

proc set_max_delay {args} { ::bounds::path set_max_delay $args }

foreach command {
    create_generated_clock set_clock_uncertainty set_clock_latency set_clock_transition set_propagated_clock
    set_clock_groups set_sense set_case_analysis set_timing_derate set_driving_cell set_load
    set_input_transition set_input_delay set_output_delay set_min_delay set_false_path set_multicycle_path
    set_max_transition set_max_fanout set_max_capacitance set_disable_timing set_ideal_network
} {
    proc $command {args} {}
}

# Replace the sign-off command's own procs by the stubs above and read the rest
proc source {args} {
    set path [file normalize [lindex $args end]]
    if {$path in $::bounds::stubbed} { return }
    uplevel 1 [list ::bounds::real_source {*}$args]
}
"""


def evaluate(sdc, period, stubbed):
    # Run the SDC under the stubs; return the records or raise with tclsh's message
    script = STUBS + "\n".join([
        f"set ::bounds::stubbed [list {' '.join('{' + os.path.normpath(path) + '}' for path in stubbed)}]",
        f"if {{[catch {{::bounds::real_source {{{Path(sdc).resolve()}}}}} message]}} {{",
        "    puts stderr $::errorInfo",
        "    exit 2",
        "}",
        "exit 0",
    ]) + "\n"
    environment = dict(os.environ, EPC_CORE_PERIOD=str(period))
    try:
        result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, env=environment)
    except OSError as error:
        raise RuntimeError(f"tclsh: {error}")
    if result.returncode != 0:
        raise RuntimeError((result.stderr or result.stdout).strip() or f"tclsh exited with {result.returncode}")
    records = []
    for line in result.stdout.split("\n"):
        if line.startswith(FIELD):
            records.append(line.split(FIELD)[1:])
    return records


def objects(text):
    if text == "absent":
        return None
    return [tuple(item.split("=", 1)) for item in text.split(ITEM) if item]


def show(found):
    if found is None:
        return "any"
    if not found:
        return "(registers picked in the SDC)"
    kinds = {}
    for kind, name in found:
        kinds.setdefault(kind, []).append(name)
    return ", ".join(f"{kind} {' '.join(names)}" for kind, names in kinds.items())


def check(sdc, period, scan_period, allow_no_crossing):
    print(f"[bounds] {sdc} at EPC_CORE_PERIOD = {period:g} ns (scan period {scan_period:g} ns)", flush=True)
    try:
        records = evaluate(sdc, period, STUBBED_SOURCES)
    except RuntimeError as error:
        print(f"[bounds] FAIL cannot evaluate {sdc} at {period:g} ns:")
        lines = str(error).splitlines()
        for line in lines[:1] + [line.strip() for line in lines if line.strip().startswith("(file")][:1]:
            print(f"[bounds]   {line}")
        return 2

    for record in records:
        if record[0] == "clock":
            name, clock_period, place = record[1:]
            print(f"[bounds] clock {name} period {clock_period} ns ({place})")

    failures = 0
    bounds = 0
    crossings = 0
    for record in records:
        if record[0] != "path":
            continue
        command, value, flags, start, end, through, place = record[1:]
        if "-ignore_clock_latency" not in flags.split():
            print(f"[bounds] note {place}: {command} {value} without -ignore_clock_latency is not judged")
            continue
        start, end = objects(start), objects(end)
        ends = (start or []) + (end or [])
        if any(kind == "port" and name.startswith(SCAN_PORTS) for kind, name in ends):
            kind, limit, basis = "scan", scan_period, "scan period"
        elif any(kind == "clock" for kind, name in ends):
            kind, limit, basis = "crossing", period, "core period"
            crossings += 1
        elif any(kind == "port" for kind, name in ends):
            kind, limit, basis = "port", period, "core period"
        else:
            kind, limit, basis = "other", period, "core period"
        bounds += 1
        try:
            bound = float(value)
        except ValueError:
            print(f"[bounds] FAIL {place} {kind}: bound '{value}' is not a number")
            failures += 1
            continue
        passed = bound <= limit + TOLERANCE
        failures += not passed
        print(f"[bounds] {'PASS' if passed else 'FAIL'} {place} {kind} {bound:.3f} ns "
              f"{'<=' if passed else '>'} {limit:.3f} ns ({basis}) from {show(start)} to {show(end)}", flush=True)

    if not bounds:
        print("[bounds] FAIL no set_max_delay -ignore_clock_latency bound found")
        failures += 1
    elif not crossings and not allow_no_crossing:
        print("[bounds] FAIL no crossing bound found (a bound from or to a clock)")
        failures += 1
    print(f"[bounds] {bounds} bounds, {crossings} crossings at {period:g} ns: {'FAIL' if failures else 'PASS'}",
          flush=True)
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description="Hold an SDC's crossing and reset bounds to the core period")
    parser.add_argument("sdc", nargs="+")
    parser.add_argument("--period", type=float, nargs="+", required=True,
                        help="core periods in ns, each read into EPC_CORE_PERIOD in turn")
    parser.add_argument("--scan-period", type=float, default=40.0, help="scan_clk period in ns for the scan ports")
    parser.add_argument("--allow-no-crossing", action="store_true",
                        help="pass an SDC of one clock, which has no crossing bound")
    args = parser.parse_args()

    worst = 0
    for sdc in args.sdc:
        for period in args.period:
            worst = max(worst, check(sdc, period, args.scan_period, args.allow_no_crossing))
    print(f"[bounds] {'PASS' if worst == 0 else 'FAIL'}")
    sys.exit(worst)


if __name__ == "__main__":
    main()
