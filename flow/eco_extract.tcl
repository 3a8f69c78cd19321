# Whitstable-OAM routed repair (ECO), extraction

# Extract the routed block in a session of its own
# extract_parasitics orders every wire of the database into paths that run through the pins, and the
# detailed router misreads the ordered wires (DRT-1010, see eco.tcl). This session writes the SPEF only,
# so the database that eco.tcl repairs and routes keeps the router's own wires.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_eco_in.odb 5_eco_in.sdc

# Use the technology LEF's cut resistances, as sign-off does
# The technology LEF has Via3's line commented out; Via3 takes the value of Via2 and Via4.
foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# Extract with the kit's rules (the platform's copy)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_eco_in.spef
puts "Extracted parasitics written to 5_eco_in.spef"
