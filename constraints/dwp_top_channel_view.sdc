# Channel partition as the top times it, for writing its timing view (ps, fF)

# The view carries no port drivers, since each one would add its delay to every arc the
# top reads. test_mode, scan_en and bist_mode stay free, so that the view keeps an arc or
# check on every pin and each top mode chooses by its own case analysis.
set channel_period 1000
set channel_setup_uncertainty 30
source constraints/dwp_channel_clock.sdc
