# Hand-off views at one corner

source $::env(FLOW_DIR)/settings.tcl
read_db $::env(INPUT)
source $::env(FLOW_DIR)/kit.tcl
set corner $::env(KIT_CORNERS)
set ::clock_tree_built 1
# the SPEF ahead of the SDC, so that the port budgets count from the mean arrival on the wires
read_spef $::env(SPEF)
read_sdc $::env(SDC_FILE)

# take the drivers out of the model
# The SDC's input drivers would be counted into every arc of the model, the clock's too, so the
# integrator's own drivers take their place.
set_drive 0 [all_inputs]

# write the timing model
set base $::env(VIEWS)/aiu
write_timing_model -scene $corner -library_name aiu_$corner -cell_name aiu ${base}_$corner.lib

# write the abstract and the constraints once, with the slow corner
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $base.lef
  write_sdc -no_timestamp $base.sdc
}
