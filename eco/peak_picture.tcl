# Pictures of the release 1.1 change on its routed database
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_1_fill.sdc
gui::show "source $::env(PROJECT_ROOT)/eco/peak_picture_view.tcl" false
