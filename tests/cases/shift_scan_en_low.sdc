# A bad input for scripts/shift_capture.tcl: mode shift with scan_en held low, under
# which every scan flop captures D. The check must fail on it.
source [file dirname [file normalize [info script]]]/../../constraints/shift.sdc
set_case_analysis 0 [get_ports scan_en]
