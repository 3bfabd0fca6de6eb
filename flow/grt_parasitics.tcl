# =============================================================================
# grt_parasitics.tcl
# Global route parasitics for the clock check
# =============================================================================

source flow/corners.tcl

load_stage 5_1_global_route.odb $::env(FLOW_SDC)
estimate_parasitics -global_routing -spef_file $::env(BUILD_DIR)/reports/5_1_clock_check/global_route.spef
