# MIMO decoder, constraints for the flow

# The flow times the functional clocks with scan_en left free, so that it buffers the scan
# enable and repairs hold on the shift paths as well. Sign-off holds scan_en low in func.
source $::env(FUNC_SDC_FILE)
unset_case_analysis [get_ports scan_en]
