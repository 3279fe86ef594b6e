# Beid-QM top, functional sign-off mode

# Scan is off in this mode: scan_en low selects every flop's functional input and leaves the
# clock gates to their own enables.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] functional.sdc]
