# twelve chains between scan_in[11:0] and scan_out[11:0], each at most 450 flops long.
# the partition has no synchronizer, so no flop is kept off the end of a chain.
stitch_scan_chains scan_in scan_out 12 450
