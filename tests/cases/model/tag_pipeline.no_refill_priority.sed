# The window read does not yield to a refill beat
# expect: window read and refill write share the banks in one cycle
s/^  if rob_count > 0 & !fill then$/  if rob_count > 0 then/
