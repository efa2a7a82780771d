# The pending flag clears with the first refill beat instead of the last
# expect: invariant "a pending slot has exactly one refill in flight" failed
/^  if fill then$/,/^    if mq\[beat_entry\].beats = REFILL_BEATS-1 then$/ s/^    s := mq\[beat_entry\].slot;$/    s := mq[beat_entry].slot;\n    slot[s].pending := false;/
