# Macro list of the build, from the kit's SRAM views
#
# usage: tclsh flow/tech.tcl PLATFORM_DIR OUT_DIR

lassign $argv platform out

# The 256x128 shape failed qualification and was withdrawn from the release.
set withdrawn {fakeram_256x128}

set names {}
foreach lef [lsort [glob -directory $platform/lef fakeram*.lef]] {
    set name [file rootname [file tail $lef]]
    set lib $platform/lib/NLDM/$name.lib
    if {$name in $withdrawn} {
        puts "tech: $name left out, withdrawn"
        continue
    }
    if {![file exists $lib]} {
        puts "tech: $name left out, no Liberty view"
        continue
    }
    dict set names $name [list [file normalize $lef] [file normalize $lib]]
}
if {![dict size $names]} {
    error "tech: no SRAM views found under $platform"
}

file mkdir $out
foreach {file index} {macros.txt -1 macro_lefs.txt 0 macro_libs.txt 1} {
    set channel [open $out/$file.tmp w]
    dict for {name views} $names {
        puts $channel [expr {$index < 0 ? $name : [lindex $views $index]}]
    }
    close $channel
    file rename -force $out/$file.tmp $out/$file
}
puts "tech: [dict size $names] macros in $out/macros.txt"
