# A lookahead that allocates also takes a lock
# expect: invariant "lock count equals the parked pixels using the slot" failed
s/^        allocate(la_tile, way);$/        allocate(la_tile, way);\n        raise_lock(slot_of(set_of(la_tile), way));/
