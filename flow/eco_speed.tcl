# Near-critical gates of an ECO database

source [file dirname [info script]]/settings.tcl
set library_corner SS
source [file dirname [info script]]/one_corner.tcl

# Extract the routed wires
read_db $::env(SPEED_DB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(SPEED_SPEF)
read_spef $::env(SPEED_SPEF)
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)

# List each gate of a func setup path within 10 ps at SS that has an SLVT twin
# Clock cells and registers keep their masters.
set db [ord::get_db]
set block [ord::get_db_block]
set listed [dict create]
foreach path_end [find_timing_paths -path_delay max -slack_max 10 -group_path_count 50 -endpoint_path_count 1] {
  foreach pin [[$path_end path] pins] {
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    if {$inst eq "NULL" || [dict exists $listed [$inst getName]]} continue
    set master [[$inst getMaster] getName]
    if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $master -> stem] || [regexp {^(SDF|DFF|ICG)} $master]} continue
    set clocked 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        set clocked 1
      }
    }
    if {$clocked || [$db findMaster ${stem}SL] eq "NULL"} continue
    dict set listed [$inst getName] ${stem}SL
    puts "eco_speed: [$inst getName] ${stem}SL"
  }
}
puts "eco_speed: [dict size $listed] gates listed"
