# Power of a routed stage at the typical corner

# Read the typical cells, then the stage's database
foreach library [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty $library
}
read_db $::env(RESULTS_DIR)/$::env(TQR_POWER_STAGE).odb

# Time with the built tree and parasitics extracted from the routes
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/$::env(TQR_POWER_STAGE)_typical.spef
read_spef $::env(RESULTS_DIR)/$::env(TQR_POWER_STAGE)_typical.spef

# Report at the activity that the tool takes by default, since no workload activity is read here
puts "power: $::env(TQR_POWER_STAGE) at the typical corner"
report_power
