# With several corners loaded, the fast model takes the slow corner's clock-to-output and hides
# hold misses at the chip, so CORNERS holds one corner and each corner has a session of its own.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(VIEW_DB)

set corner $::env(CORNERS)
set label [dict get {slow SS fast FF} $corner]
set stem $::env(VIEW_DIR)/$::env(DESIGN_NAME)
file mkdir $::env(VIEW_DIR)

# parasitics
# ASAP7 has one set of extraction rules, so the SPEF is the same at every corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef ${stem}_$label.spef
# Sign-off times TT as well. With one set of rules its parasitics are those of SS, so the slow
# session writes the TT file as a copy.
if {$corner eq "slow"} {
  file copy -force ${stem}_$label.spef ${stem}_TT.spef
}

# The model is written from the functional SDC without its set_driving_cell lines, since
# write_timing_model counts the clock port's driver into every arc and the chip gives its own
# drivers.
set in [open $::env(VIEW_SDC) r]
set model_sdc $::env(OBJECTS_DIR)/7_views_${label}_model.sdc
set out [open $model_sdc w]
set dropped 0
foreach line [split [read $in] "\n"] {
  if {[string match "set_driving_cell *" [string trim $line]]} {
    incr dropped
    continue
  }
  puts $out $line
}
close $in
close $out
if {$dropped == 0} {
  error "views: $::env(VIEW_SDC) has no set_driving_cell line to leave out"
}
puts "views: $dropped set_driving_cell lines left out of the model's constraints"

# timing model
# The SPEF is read after the constraints, since a port load set after it is timed wrongly.
set ::clock_tree_built 1
read_sdc $model_sdc
set_propagated_clock [all_clocks]
read_spef ${stem}_$label.spef
write_timing_model -scene $corner ${stem}_$label.lib

# abstract and netlist
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $stem.lef
  write_verilog -remove_cells [find_physical_only_masters] $stem.v
}
puts "views: wrote the $label views to $::env(VIEW_DIR)"
