# Worst setup and hold slack of a stage at each corner

foreach corner $::env(CORNERS) {
  puts [format "stage report %s: worst setup %.1f ps, worst hold %.1f ps" $corner \
    [worst_slack -max -scene $corner] [worst_slack -min -scene $corner]]
}
puts "stage report: [sta::endpoint_violation_count max] setup and [sta::endpoint_violation_count min] hold endpoints failing"
