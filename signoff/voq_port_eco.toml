include = ["signoff/voq_port.limits.toml", "signoff/voq_port.common.toml"]
design = "designs/voq_port_eco.json"

[vars]
port = "build/voq_port_eco"

[files]
synth = "$port/synth.v"
odb = "$port/final.odb"
gds = "$port/final.gds"

# release 1.2 is an eco on the signed-off partition of release 1.1
[frozen]
start = "build/voq_port/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "the error counters saturate in new cells beside their registers, and nothing of release 1.1 moves"

# the plan of the eco stage: 28 cells on 100 nets. the detailed router can rip up and repair a
# neighbour where a new wire crosses it, which the nets' goal allows for with 10% more.
[[goal]]
figure = "cells_added"
max = 28

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 110
