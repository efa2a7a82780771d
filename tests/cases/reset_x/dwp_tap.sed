# The TAP controller loses its asynchronous reset, so with TCK stopped tap_tdo_en stays unknown
/in_reset_q marks Test-Logic-Reset/,/always_ff/ s/ or negedge tap_trst_n//
