# Slew and capacitance repair with global route parasitics, then timing at
# each corner

# The stock incremental repair also runs setup and hold repair, which takes
# over half an hour at this size; the hold repair after the tree stands.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design_helper
detailed_placement
global_route -end_incremental
write_guides $::env(RESULTS_DIR)/route.guide
estimate_parasitics -global_routing

foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  puts [format "Corner %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $corner \
    [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
    [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
}
report_design_area
