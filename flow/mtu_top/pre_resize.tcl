# mtu_top before the repair after global placement

# The scan enable leaves follow the flops to their new places, and the
# resizer's repair in this stage builds the levels above them and test_mode's
# tree with the case analysis lifted. The case analysis holds again from the
# next stage on, which reads the constraints afresh.
source [file join [file dirname [info script]] scan_enable_tree.tcl]
scan_enable_leaves
foreach port {scan_en test_mode} {
  unset_case_analysis [get_ports $port]
}
