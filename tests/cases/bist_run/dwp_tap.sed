# The TAP captures BIST_STATUS with the fail map rotated up by one bit, so it differs from AHB
s/dr_q <= status_tck_q;/dr_q <= {status_tck_q[96:18], status_tck_q[97], status_tck_q[17:0]};/
