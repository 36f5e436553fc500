# Additions to the floorplan step

source [file join [file dirname [info script]] scan_swap.tcl]

# The functional SDC holds scan_en low, which would hide the shift paths from hold
# repair. The flow times scan_en as free, so that one set of repairs serves both modes.
unset_case_analysis [get_ports scan_en]
