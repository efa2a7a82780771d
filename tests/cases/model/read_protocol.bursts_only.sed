# Busy waits only for bursts the read master has accepted
# expect: invariant "idle channel has no read in flight" failed
/^function outstanding_reads/,/^end;/ s/^begin$/begin\n  return axi_outstanding() | rdrsp.valid;/
