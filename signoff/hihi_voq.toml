include = "signoff/hihi_voq.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/hihi_voq/synth.v"
odb = "build/hihi_voq/final.odb"
gds = "build/hihi_voq/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/hihi_voq/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hihi_voq/shift.sdc"]

# scan ports carry no functional path, but keep a delay so that no endpoint is unconstrained
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "test_mode"
modes = ["func"]
input_ns = [0.0, 0.300]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# the hardened partition, placed eight times
[[macro]]
name = "voq_port"
lef = "build/voq_port/abstract/voq_port.lef"
gds = "build/voq_port/final.gds"
lib = { slow = "build/voq_port/abstract/voq_port_slow.lib", typical = "build/voq_port/abstract/voq_port_typical.lib", fast = "build/voq_port/abstract/voq_port_fast.lib" }

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan outputs are tied low in the RTL and the flow stitches the chains after placement"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
stages = 2
reason = "the chip reset is asynchronous at the die and enters through a two-flip-flop synchronizer"

# test mode only
[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "in test mode the chip reset bypasses its synchronizer, so the tester drives it as a synchronous input"
