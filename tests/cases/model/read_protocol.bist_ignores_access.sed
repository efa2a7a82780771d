# BIST acceptance does not wait for a channel register access in progress
# expect: START reached the channel during a BIST run
s/if phase = IDLE & !axi_outstanding() & bridge != AT_CHANNEL then/if phase = IDLE \& !axi_outstanding() then/
