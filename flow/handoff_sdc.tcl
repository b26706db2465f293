set role $::env(HANDOFF_ROLE)
set design $::env(HANDOFF_DESIGN)
set handoff_corner $::env(HANDOFF_CORNER)

# ISOLATION
# In the check, a hand-off SDC may read nothing outside the hand-off folder. Every command that
# sources, opens, loads or runs a file is replaced by one that refuses other paths, and each
# refusal is also kept in a list, so that an SDC that catches the error still fails the check.
namespace eval ::isolation {
    variable roots {}
    variable closed 0
    variable wrapped 0
    variable refused {}
}

proc ::isolation::inside {path} {
    variable roots
    set full [file normalize $path]
    foreach root $roots {
        if {$full eq $root || [string first $root/ $full] == 0} {
            return 1
        }
    }
    return 0
}

proc ::isolation::guarded {name real args} {
    variable closed
    variable refused
    if {$closed} {
        # The reading commands take their file last, open, exec and load first.
        set path [lindex $args [expr {$name in {open exec load} ? 0 : "end"}]]
        if {$name in {exec load} || [string match |* $path] || ![inside $path]} {
            lappend refused "$name $path"
            error "isolation: $name of $path, outside the hand-off folder"
        }
    }
    uplevel 2 [list $real {*}$args]
}

# Each command is replaced where it is defined and where it is imported. The original keeps
# its namespace, where the timer's commands find their helpers.
proc ::isolation::close_in {folders} {
    variable roots
    variable closed
    variable wrapped
    set roots [lmap folder $folders { file normalize $folder }]
    set closed 1
    if {$wrapped} {
        return
    }
    set wrapped 1
    foreach name {source open load exec read_liberty read_verilog read_spef read_sdc read_lef read_def
            read_db read_vcd read_saif include} {
        if {[info commands ::$name] eq ""} {
            continue
        }
        set origin [namespace origin ::$name]
        set real [namespace qualifiers $origin]::unguarded_$name
        rename $origin $real
        proc $origin {args} "::isolation::guarded $name $real {*}\$args"
        if {$origin ne "::$name"} {
            catch {rename ::$name ""}
            interp alias {} ::$name {} $origin
        }
    }
}

proc ::isolation::open_up {} {
    variable closed
    set closed 0
}

# LIBRARIES AND LAYOUT
if {$role eq "reference"} {
    # The router knows the SRAMs and partitions as blocks only from their LEF, and the port
    # budgets' mean clock arrival leaves blocks out, as in sign-off.
    source flow/common/platform.tcl
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs $::env(HANDOFF_LEFS)] {
        read_lef $lef
    }
    read_corner_libs $handoff_corner
    foreach lib $::env(HANDOFF_LIBS) {
        read_liberty $lib
    }
} else {
    set folder $::env(HANDOFF_FOLDER)
    set kit $::env(HANDOFF_KIT)
    ::isolation::close_in [list $folder $kit]

    # LVT first, so that it sets the units.
    foreach vt {LVT SLVT} {
        foreach lib [lsort [glob $kit/NLDM/asap7sc7p5t_*_${vt}_${handoff_corner}_nldm_2*.lib*]] {
            read_liberty $lib
        }
    }
    foreach lib [lsort [glob -nocomplain $kit/NLDM/fakeram*.lib]] {
        read_liberty $lib
    }
    foreach lib $::env(HANDOFF_LIBS) {
        read_liberty $lib
    }
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $design
read_spef $::env(HANDOFF_SPEF)

# CONSTRAINTS
# The project's constraints find the port budgets' reference register as they are read, from
# the propagated clocks; the hand-off SDC names it.
set ::clock_tree_built 1
if {$role eq "check"} {
    ::isolation::close_in [list $folder]
    set read_status [catch {read_sdc $::env(HANDOFF_SDC)} read_error]
    ::isolation::open_up
    foreach refusal $::isolation::refused {
        puts "REFUSED $refusal"
    }
    if {$read_status} {
        puts "FAIL reading $::env(HANDOFF_SDC): $read_error"
        exit 1
    }
    if {[llength $::isolation::refused]} {
        puts "FAIL $::env(HANDOFF_SDC) reads files outside the hand-off folder"
        exit 1
    }
} else {
    read_sdc $::env(HANDOFF_SDC)
}

# PORTS WITH A DELAY
# Taken from the constraints as the timer holds them, written out and read back, with the
# reference register of each clock.
set written $::env(HANDOFF_SCRATCH)/[file rootname [file tail $::env(HANDOFF_TABLE)]].sdc
write_sdc $written
set handle [open $written]
set text [string map [list \\\n " "] [read $handle]]
close $handle
set delayed {}
set registers {}
foreach line [split $text \n] {
    if {![regexp {^set_(input|output)_delay .*\[get_ports \{([^\}]+)\}\]$} $line -> direction port]} {
        continue
    }
    dict set delayed $port $direction
    if {[regexp {\-clock \[get_clocks \{([^\}]+)\}\].* -reference_pin \[get_pins \{([^\}]+)\}\]} $line -> clock pin]} {
        dict set registers $clock $pin 1
    }
}
if {![dict size $delayed]} {
    error "no port delay in $written"
}
dict for {clock pins} $registers {
    if {[dict size $pins] != 1} {
        error "$clock counts from [dict size $pins] reference registers: [dict keys $pins]"
    }
    puts "REFERENCE $clock [lindex [dict keys $pins] 0]"
}

# PORT SLACKS
set table [open $::env(HANDOFF_TABLE) w]
foreach port [lsort [dict keys $delayed]] {
    set object [get_ports $port]
    puts $table [join [list $port [dict get $delayed $port] \
        [get_property $object slack_max] [get_property $object slack_min]] \t]
}
close $table
puts "PORTS [dict size $delayed] in $::env(HANDOFF_TABLE)"
