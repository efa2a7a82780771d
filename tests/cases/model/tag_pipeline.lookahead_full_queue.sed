# A lookahead claims its victim even when the miss queue is full
# expect: invariant "a pending slot has exactly one refill in flight" failed
/-- lookahead: no lock/,/allocate(la_tile, way);/ s/ & !queue_full()//
