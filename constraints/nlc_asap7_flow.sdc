# ------------------------------------------------------------------------------
# nlc_asap7_flow.sdc
# Layout constraints of the ASAP7 level
# ------------------------------------------------------------------------------

# The flow times the functional mode with scan_en left free. Held at 0, the
# scan-enable net would be skipped by repair and left unbuffered, and the
# shift paths into the scan inputs would get no hold repair. The sign-off
# modes hold scan_en by case analysis.

# The flow copies this file into its results folder, so the functional
# constraints are found through NLC_CONSTRAINTS.
source $::env(NLC_CONSTRAINTS)/nlc_asap7_func.sdc

unset_case_analysis [get_ports scan_en]
