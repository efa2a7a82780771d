# Bad case of the timed-input check: the top's shift mode with setup from scan_en cut, so that
# no path from it is timed. The check must fail.
source constraints/dwp_top_shift.sdc
# setup from scan_en cut
set_false_path -setup -from [get_ports scan_en]
