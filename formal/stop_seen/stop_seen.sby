[tasks]
prove full
bmc full
narrow
nominal
damaged narrow
release
overflow

[options]
prove: mode prove
bmc: mode bmc
bmc: depth 400
narrow: mode bmc
narrow: depth 200
nominal: mode bmc
nominal: depth 400
damaged: mode bmc
damaged: depth 200
release: mode bmc
release: depth 160
overflow: mode bmc
overflow: depth 480
multiclock on

[engines]
prove: abc pdr
bmc: abc bmc3
narrow: abc bmc3
nominal: abc bmc3
damaged: abc bmc3
release: abc bmc3
overflow: abc bmc3

[script]
full: read_verilog -formal stop_seen_miter.v
narrow: read_verilog -formal -DSTOP_SEEN_NARROW stop_seen_miter.v
nominal: read_verilog -formal -DSTOP_SEEN_NARROW -DSTOP_SEEN_NOMINAL=8 stop_seen_miter.v
release: read_verilog -formal -DSTOP_SEEN_RELEASE stop_seen_miter.v
overflow: read_verilog -formal -DSTOP_SEEN_OVERFLOW stop_seen_miter.v
read_verilog sync_cell.v lane_write.v read_control.v lane_write_mutated.v
prep -top stop_seen_miter
flatten
# Registers start at zero. Apart from the lane buffers, which start from
# initial_contents, each is reset or reloaded before its value is used.
setundef -zero -init
opt -full

[files]
stop_seen_miter.v
../../rtl/sync_cell.v
lane_write.v $STOP_SEEN_ORIGINAL
../../rtl/read_control.v
lane_write_mutated.v $STOP_SEEN_MUTANT
