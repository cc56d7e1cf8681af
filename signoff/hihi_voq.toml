include = ["signoff/hihi_voq.limits.toml", "signoff/hihi_voq.common.toml"]
design = "design.json"
patience = 3

[vars]
top = "build/hihi_voq"
port = "build/voq_port"

[files]
synth = "$top/synth.v"
odb = "$top/final.odb"
gds = "$top/final.gds"

# the hardened partition, placed eight times
[[macro]]
name = "voq_port"
lef = "$port/abstract/voq_port.lef"
gds = "$port/final.gds"
lib = { slow = "$port/abstract/voq_port_slow.lib", typical = "$port/abstract/voq_port_typical.lib", fast = "$port/abstract/voq_port_fast.lib" }
