include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# clock tree: clk's trunk and H-tree to the lanes are built by script, and the tree builder
# builds only below its taps, the bus and test clocks, and the clock gates' output nets, which the
# trunk script adds to the list below; Liberty's fanout limit of 8 binds the leaf clusters too.
# The clock gates move among their registers before the tree is built
export CLOCK_GATE_PLACE = 1
export PRE_CTS_TCL = $(ROOT)/flow/clock_trunk.tcl
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size 8 \
  -clk_nets {clk_tap_net hclk tck}

# timing repair waits until the constraints are read again on the built tree, because the port
# budgets count from the mean clock arrival at the registers
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(ROOT)/flow/post_cts.tcl
export TREE_SDC = $(ROOT)/constraints/fornax_feb_flow.sdc

# the taps' and gates' trees are balanced against each other and the lanes before repair
export CLOCK_BALANCE = 1
export MEMORY_CLOCK_BUFFER_AT = memory

# hold into the memories' pins needs the larger margin
export HOLD_SLACK_MARGIN = 0.1
