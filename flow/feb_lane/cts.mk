include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# clock tree: Liberty's fanout limit of 8 binds the leaf clusters too, and each gated clock's own
# tree below its gate; the clock gates move among their registers first, then the memories leave
# the clock and join the register tree's leaves after it is built
export CTS_CLUSTER_SIZE = 8
export CLOCK_GATE_PLACE = 1
export PRE_CTS_TCL = $(ROOT)/flow/memory_clock_detach.tcl

# timing repair waits until the constraints are read again on the built tree, because the port
# budgets count from the mean clock arrival at the registers
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(ROOT)/flow/post_cts.tcl
export TREE_SDC = $(ROOT)/constraints/feb_lane_flow.sdc

# hold into the memories' pins needs the larger margin
export HOLD_SLACK_MARGIN = 0.1

# the memories' clock buffers hang on the nearest ungated leaf, which in this lane feeds the clock
# gates and so lies a gate and a gated tree ahead of the flip-flops: the balance step brings each
# memory's branch to the flip-flops' arrival; the lane has no tap of its own
export CLOCK_BALANCE = 1
export BALANCE_TAP = none
