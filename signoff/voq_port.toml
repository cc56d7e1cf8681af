include = "signoff/voq_port.limits.toml"
design = "designs/voq_port.json"

[files]
synth = "build/voq_port/synth.v"
odb = "build/voq_port/final.odb"
gds = "build/voq_port/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/voq_port/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/voq_port/shift.sdc"]

# port budgets, one set for all eight instances
[[timing.port]]
name = "line_*"
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.550]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "fab_*"
modes = ["func"]
output_ns = [0.0, 0.550]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "req_*"
modes = ["func"]
output_ns = [0.0, 0.350]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "gnt_*"
modes = ["func"]
input_ns = [0.0, 0.350]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.350]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "csr_*"
modes = ["func"]
input_ns = [0.0, 0.350]
output_ns = [0.0, 0.350]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# scan ports carry no functional path, but keep a delay so that no endpoint is unconstrained
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.550]
output_ns = [0.0, 0.550]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan outputs are tied low in the RTL and the flow stitches the chains after placement"

[power]
mode = "func"
macro_mw.fakeram_256x128 = 3.5
macro_mw.fakeregfile_128x64 = 2.0

# a data macro turned on its side in a copy of the placed database
[[fault]]
name = "rotated_data_macro"
build = '''printf '%s\n' 'read_db build/voq_port/place.odb' 'foreach inst [[ord::get_db_block] getInsts] { if {[[$inst getMaster] getName] eq "fakeram_256x128"} { set status [$inst getPlacementStatus]; $inst setPlacementStatus PLACED; $inst setOrient R90; $inst setPlacementStatus $status; break } }' 'write_db build/voq_port/place.odb' | openroad -no_init -no_splash -exit /dev/stdin'''
command = "make check-floorplan"
says = "orientation R90"
needs = ["build/voq_port/place.odb"]
