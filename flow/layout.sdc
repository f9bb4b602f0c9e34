# Layout constraints

# Read the functional constraints, then free the scan enable. Repair then buffers the enable's tree
# and fixes hold on the shift paths, which sign-off times in the shift mode.
source constraints/func.sdc
unset_case_analysis [get_ports scan_en]
