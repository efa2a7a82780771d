# Lock counts one short of the reorder buffer depth (log2 of the depth in bits)
# expect: lock count overflow
s/^  LOCK_MAX: ROB_DEPTH;$/  LOCK_MAX: ROB_DEPTH-1;/
