# sgm_top parasitics of one routed database at each corner, written as SPEF, in a session of its own
# Extraction drops the router's minimum-area patches from the database in memory, so a stage that saves its
# database reads these files instead of extracting itself.

source $::env(FLOW_DIR)/sgm_top/setup.tcl
source $::env(FLOW_DIR)/sgm_top/clocking.tcl
read_db $::env(EXTRACT_DB)
read_libraries $liberty_files
write_corner_spefs $::env(EXTRACT_PREFIX)
