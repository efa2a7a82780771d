# A tile still in flight counts as resident for retirement
# expect: pixel reads a tile other than the one it looked up
s/^  return slot\[s\].valid & !slot\[s\].pending;$/  return slot[s].valid;/
