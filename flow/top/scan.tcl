source flow/common/setup.tcl
read_db build/manor_tp/pdn.odb
source flow/common/scan.tcl

replace_scan_flops
report_design_area
write_db build/manor_tp/scan.odb
