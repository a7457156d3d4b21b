# Functional mode for the hand-off timing models

# write_timing_model adds the port driver's delay into every arc of the
# model, and the top already times its own driver, so we read the func mode
# with set_driving_cell turned into a no-op. Everything else is as in func.
set sdc_dir [file dirname [file normalize [info script]]]
rename ::set_driving_cell ::dcu_view_set_driving_cell
proc ::set_driving_cell {args} {}
set code [catch {source $sdc_dir/dcu_func.sdc} message]
rename ::set_driving_cell {}
rename ::dcu_view_set_driving_cell ::set_driving_cell
if {$code} {
  error $message
}
