# LEF abstract of the final layout

set_thread_count $::env(THREADS)
read_db $::env(INPUT_DB)

# Each layer in use is closed over the whole L, so the top neither routes across the
# block nor adds coupling that its timing views do not hold. The notch belongs to the
# neighbour in it and stays open on every layer; the kit's LEF has no overlap layer, so
# the abstract keeps the square's size.
write_abstract_lef -bloat_occupied_layers $::env(LEF_OUT)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set side [expr {[[$block getDieArea] xMax] / double($dbu)}]
set half [expr {$side / 2}]
set whole [format "RECT  0 0 %g %g ;" $side $side]
set arms [format "RECT  0 0 %g %g ;\n     RECT  0 %g %g %g ;" $side $half $half $half $side]
set lef [open $::env(LEF_OUT)]
set text [read $lef]
close $lef
set obs_start [string first "\n  OBS\n" $text]
if {$obs_start < 0} { error "no OBS section in $::env(LEF_OUT)" }
set head [string range $text 0 $obs_start]
set obs [string range $text [expr {$obs_start + 1}] end]
foreach line [split $obs "\n"] {
    if {[regexp {^\s*RECT} $line] && [string trim $line] ne $whole} {
        error "obstruction '[string trim $line]' is not the whole die"
    }
}
set lef [open $::env(LEF_OUT) w]
puts -nonewline $lef "$head[string map [list $whole $arms] $obs]"
close $lef

# every port as a pin
set lef [open $::env(LEF_OUT)]
set pins [lsort [lmap {line name} [regexp -all -inline -line {^\s*PIN (\S+)} [read $lef]] { set name }]]
close $lef
set ports [lsort [lmap bterm [[ord::get_db_block] getBTerms] { $bterm getName }]]
if {$pins ne $ports} {
    error "[llength $pins] pins in $::env(LEF_OUT) for [llength $ports] ports of the block"
}
puts "Abstract: [llength $pins] pins"
