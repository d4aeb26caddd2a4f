# supplies of the cells that placement added
global_connect

# figures for the run record
report_design_area
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
