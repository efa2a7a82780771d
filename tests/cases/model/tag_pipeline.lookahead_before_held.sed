# A waiting lookahead takes the lookup ahead of a held pixel
# expect: held pixel lost a tile it had found
s/^  return !held;$/  return !held | la_waiting;/
