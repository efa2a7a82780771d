# Victim choice looks at lock counts only, not at pending flags
# expect: invariant "a pending slot has exactly one refill in flight" failed
s/^  return !slot\[s\].valid | (slot\[s\].lock = 0 & !slot\[s\].pending);$/  return !slot[s].valid | slot[s].lock = 0;/
