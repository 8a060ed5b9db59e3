# tclsh scripts/dont_use.tcl [LIBERTY [OUTPUT]], or source it from a tool with ::dont_use_liberty and
# ::dont_use_output set; the list is then also in ::dont_use_cells. A failure is a Tcl error, so tclsh exits 1
# and a tool stops.

set dont_use_root [file dirname [file dirname [file normalize [info script]]]]
set dont_use_main [expr {[info exists ::argv0] && [file normalize $::argv0] eq [file normalize [info script]]}]

if {![info exists ::dont_use_liberty]} {
    if {$dont_use_main && [llength $::argv] >= 1} {
        set ::dont_use_liberty [lindex $::argv 0]
    } else {
        set ::dont_use_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
    }
}
if {![info exists ::dont_use_output]} {
    if {$dont_use_main && [llength $::argv] >= 2} {
        set ::dont_use_output [lindex $::argv 1]
    } elseif {[info exists ::env(DONT_USE_FILE)]} {
        set ::dont_use_output $::env(DONT_USE_FILE)
    } else {
        set ::dont_use_output $dont_use_root/build/dont_use.txt
    }
}

# scan the library
# Each cell gets a dict: footprint, drive, the groups it holds (ff, latch, statetable), whether it is an
# integrated clock gate, a keeper or a three-state driver, and the functions of its output pins. Pins inside
# test_cell groups are skipped, since they repeat the cell's own.
set channel [open $::dont_use_liberty r]
set text [read $channel]
close $channel
regsub -all {/\*.*?\*/} $text {} text
set cells [dict create]
set depth 0
set cell ""
set cell_depth 0
set pin_depth 0
set pin_direction ""
set pin_function ""
set skip_depth 0
foreach line [split $text \n] {
    regsub -all {"[^"]*"} $line {""} bare
    if {$cell eq "" && [regexp {^\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)\s*\{} $line -> name]} {
        set cell $name
        set cell_depth [expr {$depth + 1}]
        set drive 0
        regexp {_([0-9]+)$} $name -> drive
        regsub {_[0-9]+$} $name {} stem
        regsub {^[a-z0-9]+_} $stem {} stem
        dict set cells $cell [dict create footprint $stem drive $drive groups {} clock_gate 0 keeper 0 \
            three_state 0 physical 0 outputs {}]
    } elseif {$cell ne "" && $skip_depth == 0} {
        if {$depth == $cell_depth} {
            if {[regexp {^\s*(ff|latch|statetable|ff_bank|latch_bank)\s*\(} $line -> group]} {
                dict lappend cells $cell groups $group
            } elseif {[regexp {^\s*test_cell\s*\(} $line]} {
                set skip_depth [expr {$depth + 1}]
            } elseif {[regexp {^\s*pin\s*\(} $line]} {
                set pin_depth [expr {$depth + 1}]
                set pin_direction ""
                set pin_function ""
            } elseif {[regexp {^\s*cell_footprint\s*:\s*"?([A-Za-z0-9_]+)"?} $line -> footprint]} {
                dict set cells $cell footprint $footprint
            } elseif {[regexp {^\s*clock_gating_integrated_cell\s*:} $line]} {
                dict set cells $cell clock_gate 1
            } elseif {[regexp {^\s*(is_filler_cell|is_decap_cell|is_tap_cell)\s*:\s*true} $line]} {
                dict set cells $cell physical 1
            }
        } elseif {$pin_depth > 0 && $depth == $pin_depth} {
            if {[regexp {^\s*direction\s*:\s*"?(\w+)"?} $line -> direction]} {
                set pin_direction $direction
            } elseif {[regexp {^\s*function\s*:\s*"([^"]*)"} $line -> function]} {
                set pin_function $function
            } elseif {[regexp {^\s*three_state\s*:} $line]} {
                dict set cells $cell three_state 1
            } elseif {[regexp {^\s*driver_type\s*:\s*"?bus_hold} $line]} {
                dict set cells $cell keeper 1
            }
        }
    }

    incr depth [expr {[regexp -all {\{} $bare] - [regexp -all {\}} $bare]}]

    if {$pin_depth > 0 && $depth < $pin_depth} {
        if {$pin_direction eq "output" && $pin_function ne ""} {
            dict lappend cells $cell outputs $pin_function
        }
        set pin_depth 0
    }
    if {$skip_depth > 0 && $depth < $skip_depth} {
        set skip_depth 0
    }
    if {$cell ne "" && $depth < $cell_depth} {
        set cell ""
    }
}

if {[dict size $cells] == 0} {
    error "dont_use: no cell found in $::dont_use_liberty"
}
if {$depth != 0} {
    error "dont_use: braces do not balance in $::dont_use_liberty ($depth left open)"
}

# rules of the approved list
# A cell is combinational if it has an output function and no storage group. Tie cells have constant
# functions and stay allowed, as do fillers, decaps and antenna diodes, which have no output function.
set keep_drive_1 {inv buf xor2 xnor2}
set rules {mux4 three_state latch keeper nand4_nor4 drive_1}
foreach rule $rules {
    set matched($rule) {}
}
dict for {name cell} $cells {
    set footprint [dict get $cell footprint]
    set groups [dict get $cell groups]
    set functions [lsearch -all -inline -not -regexp [dict get $cell outputs] {^\s*[01]\s*$}]
    set storage [expr {[llength $groups] > 0 || [dict get $cell clock_gate]}]
    set latch [expr {"latch" in $groups || "latch_bank" in $groups || ("statetable" in $groups && ![dict get $cell clock_gate])}]

    if {[regexp {^mux4} $footprint]} {
        lappend matched(mux4) $name
    }
    if {[dict get $cell three_state]} {
        lappend matched(three_state) $name
    }
    if {$latch} {
        lappend matched(latch) $name
    }
    # a bus keeper holds a state on its own pin, so it counts as a latch here
    if {[dict get $cell keeper]} {
        lappend matched(keeper) $name
    }
    if {[regexp {^(nand|nor)4} $footprint]} {
        lappend matched(nand4_nor4) $name
    }
    if {[dict get $cell drive] == 1 && !$storage && [llength $functions] > 0 && $footprint ni $keep_drive_1} {
        lappend matched(drive_1) $name
    }
}

set excluded {}
foreach rule $rules {
    if {[llength $matched($rule)] == 0} {
        error "dont_use: rule $rule matches no cell of $::dont_use_liberty"
    }
    lappend excluded {*}$matched($rule)
    puts [format "dont_use: %-12s %3d  %s" $rule [llength $matched($rule)] [lsort $matched($rule)]]
}
set excluded [lsort -unique $excluded]

# allowed cells must survive
foreach name $excluded {
    set cell [dict get $cells $name]
    if {[dict get $cell physical] || [dict get $cell clock_gate] || [dict get $cell footprint] in $keep_drive_1} {
        error "dont_use: $name is on the approved list but a rule excludes it"
    }
}

# the file is rewritten only when the list changes, so that builds which stamp it by date are not redone
set listing "[join $excluded \n]\n"
set previous ""
if {[file exists $::dont_use_output]} {
    set channel [open $::dont_use_output r]
    set previous [read $channel]
    close $channel
}
if {$listing ne $previous} {
    file mkdir [file dirname $::dont_use_output]
    set channel [open $::dont_use_output w]
    puts -nonewline $channel $listing
    close $channel
}
puts "dont_use: [llength $excluded] of [dict size $cells] cells excluded, written to $::dont_use_output"
set ::dont_use_cells $excluded
