# Clock tree options of laypnr, read by the flow's clock tree step

# The tree builder spends skew on data paths unless -max_skew bounds it. Unbounded, it
# clocked the slices 140 ps apart and the top's registers 340 ps apart. The flow's step
# takes its whole argument list from CTS_ARGS when this hook has set it.
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets \
    -buf_list $::env(CTS_BUF_LIST) -max_skew 30]
