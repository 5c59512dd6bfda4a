source $::env(TOP_FUNC_SDC)

# scan_en stays free in the flow so that the chain paths between scan flops
# get hold repair too; the signed-off modes hold it by case analysis
unset_case_analysis [get_ports scan_en]
