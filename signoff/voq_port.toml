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

# fed only where the top's M9 straps cross the M6 straps, so the partition's share includes the drop
# along M6 between crossings. M9 has a pitch of 27.6 um a net, VDD on the centre line (x = 65) and
# VSS 13.8 um beside it, which a mirrored copy meets in the same places.
sources.VDD = [
    ["M6", 9.8, 4.916], ["M6", 37.4, 4.916], ["M6", 65.0, 4.916], ["M6", 92.6, 4.916], ["M6", 120.2, 4.916],
    ["M6", 9.8, 10.756], ["M6", 37.4, 10.756], ["M6", 65.0, 10.756], ["M6", 92.6, 10.756], ["M6", 120.2, 10.756],
    ["M6", 9.8, 16.596], ["M6", 37.4, 16.596], ["M6", 65.0, 16.596], ["M6", 92.6, 16.596], ["M6", 120.2, 16.596],
    ["M6", 9.8, 22.436], ["M6", 37.4, 22.436], ["M6", 65.0, 22.436], ["M6", 92.6, 22.436], ["M6", 120.2, 22.436],
    ["M6", 9.8, 28.276], ["M6", 37.4, 28.276], ["M6", 65.0, 28.276], ["M6", 92.6, 28.276], ["M6", 120.2, 28.276],
    ["M6", 9.8, 34.116], ["M6", 37.4, 34.116], ["M6", 65.0, 34.116], ["M6", 92.6, 34.116], ["M6", 120.2, 34.116],
    ["M6", 9.8, 39.956], ["M6", 37.4, 39.956], ["M6", 65.0, 39.956], ["M6", 92.6, 39.956], ["M6", 120.2, 39.956],
    ["M6", 9.8, 45.796], ["M6", 37.4, 45.796], ["M6", 65.0, 45.796], ["M6", 92.6, 45.796], ["M6", 120.2, 45.796],
    ["M6", 9.8, 51.636], ["M6", 37.4, 51.636], ["M6", 65.0, 51.636], ["M6", 92.6, 51.636], ["M6", 120.2, 51.636],
    ["M6", 9.8, 57.476], ["M6", 37.4, 57.476], ["M6", 65.0, 57.476], ["M6", 92.6, 57.476], ["M6", 120.2, 57.476],
    ["M6", 9.8, 63.316], ["M6", 37.4, 63.316], ["M6", 65.0, 63.316], ["M6", 92.6, 63.316], ["M6", 120.2, 63.316],
    ["M6", 9.8, 69.156], ["M6", 37.4, 69.156], ["M6", 65.0, 69.156], ["M6", 92.6, 69.156], ["M6", 120.2, 69.156],
    ["M6", 9.8, 74.996], ["M6", 37.4, 74.996], ["M6", 65.0, 74.996], ["M6", 92.6, 74.996], ["M6", 120.2, 74.996],
    ["M6", 9.8, 80.836], ["M6", 37.4, 80.836], ["M6", 65.0, 80.836], ["M6", 92.6, 80.836], ["M6", 120.2, 80.836],
    ["M6", 9.8, 86.676], ["M6", 37.4, 86.676], ["M6", 65.0, 86.676], ["M6", 92.6, 86.676], ["M6", 120.2, 86.676],
    ["M6", 9.8, 92.516], ["M6", 37.4, 92.516], ["M6", 65.0, 92.516], ["M6", 92.6, 92.516], ["M6", 120.2, 92.516],
    ["M6", 9.8, 98.356], ["M6", 37.4, 98.356], ["M6", 65.0, 98.356], ["M6", 92.6, 98.356], ["M6", 120.2, 98.356],
    ["M6", 9.8, 104.196], ["M6", 37.4, 104.196], ["M6", 65.0, 104.196], ["M6", 92.6, 104.196], ["M6", 120.2, 104.196],
    ["M6", 9.8, 110.036], ["M6", 37.4, 110.036], ["M6", 65.0, 110.036], ["M6", 92.6, 110.036], ["M6", 120.2, 110.036],
    ["M6", 9.8, 115.876], ["M6", 37.4, 115.876], ["M6", 65.0, 115.876], ["M6", 92.6, 115.876], ["M6", 120.2, 115.876],
    ["M6", 9.8, 121.716], ["M6", 37.4, 121.716], ["M6", 65.0, 121.716], ["M6", 92.6, 121.716], ["M6", 120.2, 121.716],
    ["M6", 9.8, 127.556], ["M6", 37.4, 127.556], ["M6", 65.0, 127.556], ["M6", 92.6, 127.556], ["M6", 120.2, 127.556],
]
sources.VSS = [
    ["M6", 23.6, 2.036], ["M6", 51.2, 2.036], ["M6", 78.8, 2.036], ["M6", 106.4, 2.036],
    ["M6", 23.6, 7.876], ["M6", 51.2, 7.876], ["M6", 78.8, 7.876], ["M6", 106.4, 7.876],
    ["M6", 23.6, 13.716], ["M6", 51.2, 13.716], ["M6", 78.8, 13.716], ["M6", 106.4, 13.716],
    ["M6", 23.6, 19.556], ["M6", 51.2, 19.556], ["M6", 78.8, 19.556], ["M6", 106.4, 19.556],
    ["M6", 23.6, 25.396], ["M6", 51.2, 25.396], ["M6", 78.8, 25.396], ["M6", 106.4, 25.396],
    ["M6", 23.6, 31.236], ["M6", 51.2, 31.236], ["M6", 78.8, 31.236], ["M6", 106.4, 31.236],
    ["M6", 23.6, 37.076], ["M6", 51.2, 37.076], ["M6", 78.8, 37.076], ["M6", 106.4, 37.076],
    ["M6", 23.6, 42.916], ["M6", 51.2, 42.916], ["M6", 78.8, 42.916], ["M6", 106.4, 42.916],
    ["M6", 23.6, 48.756], ["M6", 51.2, 48.756], ["M6", 78.8, 48.756], ["M6", 106.4, 48.756],
    ["M6", 23.6, 54.596], ["M6", 51.2, 54.596], ["M6", 78.8, 54.596], ["M6", 106.4, 54.596],
    ["M6", 23.6, 60.436], ["M6", 51.2, 60.436], ["M6", 78.8, 60.436], ["M6", 106.4, 60.436],
    ["M6", 23.6, 66.276], ["M6", 51.2, 66.276], ["M6", 78.8, 66.276], ["M6", 106.4, 66.276],
    ["M6", 23.6, 72.116], ["M6", 51.2, 72.116], ["M6", 78.8, 72.116], ["M6", 106.4, 72.116],
    ["M6", 23.6, 77.956], ["M6", 51.2, 77.956], ["M6", 78.8, 77.956], ["M6", 106.4, 77.956],
    ["M6", 23.6, 83.796], ["M6", 51.2, 83.796], ["M6", 78.8, 83.796], ["M6", 106.4, 83.796],
    ["M6", 23.6, 89.636], ["M6", 51.2, 89.636], ["M6", 78.8, 89.636], ["M6", 106.4, 89.636],
    ["M6", 23.6, 95.476], ["M6", 51.2, 95.476], ["M6", 78.8, 95.476], ["M6", 106.4, 95.476],
    ["M6", 23.6, 101.316], ["M6", 51.2, 101.316], ["M6", 78.8, 101.316], ["M6", 106.4, 101.316],
    ["M6", 23.6, 107.156], ["M6", 51.2, 107.156], ["M6", 78.8, 107.156], ["M6", 106.4, 107.156],
    ["M6", 23.6, 112.996], ["M6", 51.2, 112.996], ["M6", 78.8, 112.996], ["M6", 106.4, 112.996],
    ["M6", 23.6, 118.836], ["M6", 51.2, 118.836], ["M6", 78.8, 118.836], ["M6", 106.4, 118.836],
    ["M6", 23.6, 124.676], ["M6", 51.2, 124.676], ["M6", 78.8, 124.676], ["M6", 106.4, 124.676],
    ["M6", 23.6, 130.516], ["M6", 51.2, 130.516], ["M6", 78.8, 130.516], ["M6", 106.4, 130.516],
]

# a data macro turned on its side in a copy of the placed database
[[fault]]
name = "rotated_data_macro"
build = '''printf '%s\n' 'read_db build/voq_port/place.odb' 'foreach inst [[ord::get_db_block] getInsts] { if {[[$inst getMaster] getName] eq "fakeram_256x128"} { set status [$inst getPlacementStatus]; $inst setPlacementStatus PLACED; $inst setOrient R90; $inst setPlacementStatus $status; break } }' 'write_db build/voq_port/place.odb' | openroad -no_init -no_splash -exit /dev/stdin'''
command = "make check-floorplan"
says = "orientation R90"
needs = ["build/voq_port/place.odb"]
