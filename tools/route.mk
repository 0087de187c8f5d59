# clock tree options of the router's own
# its tree builder spends skew on data paths unless a limit bounds it, and the port registers must stay within
# 30 ps of their clock's mean arrival
CTS_ARGS := -max_skew 30
export CTS_ARGS
