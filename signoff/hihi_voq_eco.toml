include = ["signoff/hihi_voq.limits.toml", "signoff/hihi_voq.common.toml"]
design = "designs/hihi_voq_eco.json"
patience = 3

[vars]
top = "build/hihi_voq_eco"
port = "build/voq_port_eco"

# the reference is release 1.1's synthesis with the changed registers' fan-in from the synthesis of
# the patched rtl (flow/eco/reference.tcl), since a whole resynthesis restructures the request crc,
# whose rtl is unchanged, beyond what the equivalence check decides
[files]
synth = "$top/reference.v"
odb = "$top/final.odb"
gds = "$top/final.gds"

# the changed partition, placed eight times
[[macro]]
name = "voq_port"
lef = "$port/abstract/voq_port.lef"
gds = "$port/final.gds"
lib = { slow = "$port/abstract/voq_port_slow.lib", typical = "$port/abstract/voq_port_typical.lib", fast = "$port/abstract/voq_port_fast.lib" }
report = "build/signoff/voq_port_eco/report.json"

# release 1.2 is an eco on the signed-off top of release 1.1
[frozen]
start = "build/hihi_voq/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "GNT_CRC_ERRORS saturates in new cells beside its registers, and nothing of release 1.1 moves"

# the plan of the eco stage: 12 cells on 42 nets. the detailed router can rip up and repair a
# neighbour where a new wire crosses it, which the nets' goal allows for with 10% more.
[[goal]]
figure = "cells_added"
max = 12

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 46
