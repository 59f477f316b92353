# ============================================================================
# window_paths.tcl : worst paths through the window-flag logic
# ============================================================================

source flow/common/setup.tcl

load_stage 6_final
set ::clock_tree_built 1
read_constraints
read_spef $build/6_final.spef

set file $build/reports/6_final_window_paths.txt
set nets {window_noise_saturated window_saturated_next window_overflow_next}
foreach corner {slow fast} {
    foreach net $nets {
        report_checks -corner $corner -path_delay max -through [get_nets $net] -format full -digits 1 >> $file
        report_checks -corner $corner -path_delay min -through [get_nets $net] -format full -digits 1 >> $file
    }

    # Shift paths on both sides of the flag in its chain
    report_checks -corner $corner -path_delay min -to [get_pins spare_9_23_SDFHx1/SI] -format end -digits 1 >> $file
    report_checks -corner $corner -path_delay min -from [get_pins spare_9_23_SDFHx1/CLK] -format end -digits 1 >> $file
}
