# Paths through the ECO's spares

# Run from ORFS on the ECO's results:
#   make -C $FLOW_HOME DESIGN_CONFIG=$PWD/flow/config.mk WORK_HOME=$PWD/build/eco/flow \
#     CORNERS="slow fast" run RUN_SCRIPT=$PWD/eco/eco_paths.tcl RUN_LOG_NAME_STEM=eco_paths
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
read_spef -corner slow $::env(RESULTS_DIR)/6_final.spef
read_spef -corner fast $::env(RESULTS_DIR)/6_final.spef
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Report setup at SS and hold at FF through each spare
foreach pin {spare_c17_and2x2_5/Y spare_c17_invx2_0/Y} {
  report_checks -through [get_pins $pin] -path_delay max -scenes slow -digits 1 -fields {cap slew}
  report_checks -through [get_pins $pin] -path_delay min -scenes fast -digits 1
}
