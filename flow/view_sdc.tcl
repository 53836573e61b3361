# View SDC of one mode (FLOW_MODE) with the clock reference resolved on the final layout

source [file dirname [info script]]/common.tcl

set mode $::env(FLOW_MODE)
set source constraints/${top}_$mode.sdc
set out $build/views

read_lefs
read_libs
read_def $build/final/$top.def
# The parasitics are read before the SDC, whose clock reference needs them, and again after
# it, because a load set after reading them is timed wrongly until they are read again.
foreach corner {ss ff} {
    read_spef -corner $corner $out/${top}_$corner.spef
}
set ::clock_tree_built 1
read_constraints $source
foreach corner {ss ff} {
    read_spef -corner $corner $out/${top}_$corner.spef
}

set channel [open $source]
set text [string trimright [read $channel]]
close $channel

# Reference pins
# The source asks the layout for the register nearest the mean clock arrival. The view
# names that register's clock pin, and states the mean that it stands for.
set references {}
foreach {match variable clock} [regexp -all -inline -line {^set (\w+) \[at_mean_arrival (\w+)\]$} $text] {
    set pin [get_full_name [lindex [at_mean_arrival $clock] end]]
    set ss [format %.1f [mean_clock_arrival $clock ss]]
    set ff [format %.1f [mean_clock_arrival $clock ff]]
    dict set references $variable [list \
        "# Port delays of $clock count from its mean arrival at the registers, $ss ps at SS and" \
        "# $ff ps at FF on the final layout. The clock pin below is the register nearest that mean." \
        "set $variable \[list -clock $clock -reference_pin \[get_pins {$pin}\]\]"]
    puts "views: $clock reference $pin, mean $ss ps at SS, $ff ps at FF"
}
if {![dict size $references]} {
    fail "views: $source asks for no clock arrival"
}

# Rewrite
# The helper of the sign-off installation is left out, and the clocks are propagated
# unconditionally, because the view describes the routed block.
set lines [list [lindex [split $text "\n"] 0] \
    "# Written from $source and the final layout, so that it reads without the sign-off" \
    "# installation."]
set guard 0
foreach line [lrange [split $text "\n"] 1 end] {
    if {[regexp {^source /opt/signoff/} $line]} {
        continue
    }
    if {[regexp {^if \{\[info exists ::clock_tree_built\]} $line]} {
        set guard 1
        continue
    }
    if {$guard} {
        if {$line eq "\}"} {
            set guard 0
        } else {
            lappend lines [string trim $line]
        }
        continue
    }
    if {[regexp {^set (\w+) \[at_mean_arrival \w+\]$} $line -> variable]} {
        lappend lines {*}[dict get $references $variable]
        continue
    }
    if {$line eq "" && [lindex $lines end] eq ""} {
        continue
    }
    lappend lines $line
}
set written [join $lines "\n"]
foreach word {/opt/signoff at_mean_arrival mean_clock_arrival clock_tree_built} {
    if {[string first $word $written] >= 0} {
        fail "views: the view SDC of $mode still names $word"
    }
}

set channel [open $out/${top}_$mode.sdc.tmp w]
puts $channel $written
close $channel
file rename -force $out/${top}_$mode.sdc.tmp $out/${top}_$mode.sdc
