# The place-and-route tool's own commands and options, which OpenROAD lacks.
# flow/common.tcl sources this file when FLOW_HOOKS names it (tools/flow.mk does), so that the
# layout scripts in flow/ keep to OpenROAD's commands and call these procedures instead.

# time every step against the sign-off's view of the constraints (laypnr: set_signoff_aim)
proc flow_aim_at_signoff {} {
    set_signoff_aim
}

# the aim in force, as the arguments that restore it; empty when none is set
proc flow_aim {} {
    return [get_signoff_aim]
}

proc flow_aim_off {} {
    set_signoff_aim -off
}

proc flow_aim_restore {aim} {
    set_signoff_aim {*}$aim
}

# routing estimate of the placed cells; writes the report and returns the tool's verdict
proc flow_routability {report_file} {
    return [check_routability -allow_congestion -report_file $report_file]
}

# extra options of the clock tree builder: bound the skew, which it otherwise spends on timing
proc flow_tree_options {} {
    return {-max_skew 40}
}
