# l2pf for the layout flow: the functional constraints with the scan enable free
# The flow then sees the scan paths as well and repairs their hold. Sign-off holds the enable in each mode.
source $::env(FUNC_SDC)
unset_case_analysis [get_ports scan_en]
