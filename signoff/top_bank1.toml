# Shimodan-IBIST top: power and IR drop of the peak workload while the fail
# log writes its bank 1
include = ["signoff/top.toml"]
name = "top_bank1"

# Second window of the peak workload
# The whole run's fail log writes bank 0 alone until the third arm_start run
# of the workload reaches event 128; its events 128 to 255 then go to bank 1,
# one in each cycle, and the macro that the whole run leaves idle the longest
# is clocked and written in every cycle of this window. `make bank-window`
# prints the bank-1 writes of the workload run (5569.557 to 5660.235 ns, 128
# writes) and checks that this window holds them and no write to bank 0.
[power]
from_ns = 5569.0
to_ns = 5660.5
