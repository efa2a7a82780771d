# Channel partition, for its timing views (ps, fF)

# No port drivers: the timing model would count a driver's delay into every arc that the top
# reads. test_mode, scan_en and bist_mode stay free, so that the views keep an arc or check
# on every pin and each mode of the top chooses by its own case analysis.
set channel_period 1000
set channel_setup_uncertainty 30
source constraints/dwp_channel_clock.sdc
