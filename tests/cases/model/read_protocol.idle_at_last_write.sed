# Busy falls with the last write response, ignoring reads still in flight
# expect: invariant "idle channel has no read in flight" failed
s/^  phase = FLUSH & !outstanding_reads()$/  phase = FLUSH/
