# clock tree options of the router's own
# its tree builder spends skew on data paths unless a limit bounds it, and the port registers must stay within
# 30 ps of their clock's mean arrival
CTS_ARGS := -max_skew 30
export CTS_ARGS

# hold repair options of the router's own, for the ECO stage
# unless told to repair only the ends below its target, the repair also pads ends that already meet it: on the
# release 2.0 layout it added 1,390 cells for 51 missed ends, where 54 closed them
HOLD_REPAIR_ARGS := -hold_missed_only
export HOLD_REPAIR_ARGS
