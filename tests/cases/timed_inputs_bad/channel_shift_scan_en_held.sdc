# Bad case of the timed-input check: the channel's shift mode with scan_en held high, so that
# no path from it is timed. The check must fail.
source constraints/dwp_channel_shift.sdc
# scan_en held at its shift value
set_case_analysis 1 [get_ports scan_en]
