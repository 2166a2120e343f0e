# LEF abstract of the final layout

set_thread_count $::env(THREADS)
read_db $::env(INPUT_DB)

# Each layer in use is closed over the whole die, notch included, so the top neither
# routes across the block nor adds coupling that its timing views do not hold.
write_abstract_lef -bloat_occupied_layers $::env(LEF_OUT)

# every port as a pin
set lef [open $::env(LEF_OUT)]
set pins [lsort [lmap {line name} [regexp -all -inline -line {^\s*PIN (\S+)} [read $lef]] { set name }]]
close $lef
set ports [lsort [lmap bterm [[ord::get_db_block] getBTerms] { $bterm getName }]]
if {$pins ne $ports} {
    error "[llength $pins] pins in $::env(LEF_OUT) for [llength $ports] ports of the block"
}
puts "Abstract: [llength $pins] pins"
