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
input_ns = [0.020, 0.350]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.020, 0.350]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "csr_*"
modes = ["func"]
input_ns = [0.020, 0.350]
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

# grants, register bus and reset keep their functional minimum in shift mode
[[timing.port]]
name = "gnt_*"
modes = ["shift"]
input_ns = [0.020, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "rst_n"
modes = ["shift"]
input_ns = [0.020, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "csr_*"
modes = ["shift"]
input_ns = [0.020, 3.0]
output_ns = [0.0, 3.0]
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
# along M6 between crossings. the M9 straps alternate VDD and VSS every 7.303 um (a twentieth of the
# 146.064 um column pitch), VDD on the centre line, which a mirrored copy meets in the same places.
# the points below are printed by scripts/feed_points.tcl from the floorplan stage's database.
sources.VDD = [
    ["M6", 10.586, 4.916], ["M6", 25.193, 4.916], ["M6", 39.799, 4.916], ["M6", 54.406, 4.916], ["M6", 69.012, 4.916],
    ["M6", 83.618, 4.916], ["M6", 98.225, 4.916], ["M6", 112.831, 4.916], ["M6", 127.438, 4.916], ["M6", 10.586, 10.756],
    ["M6", 25.193, 10.756], ["M6", 39.799, 10.756], ["M6", 54.406, 10.756], ["M6", 69.012, 10.756], ["M6", 83.618, 10.756],
    ["M6", 98.225, 10.756], ["M6", 112.831, 10.756], ["M6", 127.438, 10.756], ["M6", 10.586, 16.596], ["M6", 25.193, 16.596],
    ["M6", 39.799, 16.596], ["M6", 54.406, 16.596], ["M6", 69.012, 16.596], ["M6", 83.618, 16.596], ["M6", 98.225, 16.596],
    ["M6", 112.831, 16.596], ["M6", 127.438, 16.596], ["M6", 10.586, 22.436], ["M6", 25.193, 22.436], ["M6", 39.799, 22.436],
    ["M6", 54.406, 22.436], ["M6", 69.012, 22.436], ["M6", 83.618, 22.436], ["M6", 98.225, 22.436], ["M6", 112.831, 22.436],
    ["M6", 127.438, 22.436], ["M6", 10.586, 28.276], ["M6", 25.193, 28.276], ["M6", 39.799, 28.276], ["M6", 54.406, 28.276],
    ["M6", 69.012, 28.276], ["M6", 83.618, 28.276], ["M6", 98.225, 28.276], ["M6", 112.831, 28.276], ["M6", 127.438, 28.276],
    ["M6", 10.586, 34.116], ["M6", 25.193, 34.116], ["M6", 39.799, 34.116], ["M6", 54.406, 34.116], ["M6", 69.012, 34.116],
    ["M6", 83.618, 34.116], ["M6", 98.225, 34.116], ["M6", 112.831, 34.116], ["M6", 127.438, 34.116], ["M6", 10.586, 39.956],
    ["M6", 25.193, 39.956], ["M6", 39.799, 39.956], ["M6", 54.406, 39.956], ["M6", 69.012, 39.956], ["M6", 83.618, 39.956],
    ["M6", 98.225, 39.956], ["M6", 112.831, 39.956], ["M6", 127.438, 39.956], ["M6", 10.586, 45.796], ["M6", 25.193, 45.796],
    ["M6", 39.799, 45.796], ["M6", 54.406, 45.796], ["M6", 69.012, 45.796], ["M6", 83.618, 45.796], ["M6", 98.225, 45.796],
    ["M6", 112.831, 45.796], ["M6", 127.438, 45.796], ["M6", 10.586, 51.636], ["M6", 25.193, 51.636], ["M6", 39.799, 51.636],
    ["M6", 54.406, 51.636], ["M6", 69.012, 51.636], ["M6", 83.618, 51.636], ["M6", 98.225, 51.636], ["M6", 112.831, 51.636],
    ["M6", 127.438, 51.636], ["M6", 10.586, 57.476], ["M6", 25.193, 57.476], ["M6", 39.799, 57.476], ["M6", 54.406, 57.476],
    ["M6", 69.012, 57.476], ["M6", 83.618, 57.476], ["M6", 98.225, 57.476], ["M6", 112.831, 57.476], ["M6", 127.438, 57.476],
    ["M6", 10.586, 63.316], ["M6", 25.193, 63.316], ["M6", 39.799, 63.316], ["M6", 54.406, 63.316], ["M6", 69.012, 63.316],
    ["M6", 83.618, 63.316], ["M6", 98.225, 63.316], ["M6", 112.831, 63.316], ["M6", 127.438, 63.316], ["M6", 10.586, 69.156],
    ["M6", 25.193, 69.156], ["M6", 39.799, 69.156], ["M6", 54.406, 69.156], ["M6", 69.012, 69.156], ["M6", 83.618, 69.156],
    ["M6", 98.225, 69.156], ["M6", 112.831, 69.156], ["M6", 127.438, 69.156], ["M6", 10.586, 74.996], ["M6", 25.193, 74.996],
    ["M6", 39.799, 74.996], ["M6", 54.406, 74.996], ["M6", 69.012, 74.996], ["M6", 83.618, 74.996], ["M6", 98.225, 74.996],
    ["M6", 112.831, 74.996], ["M6", 127.438, 74.996], ["M6", 10.586, 80.836], ["M6", 25.193, 80.836], ["M6", 39.799, 80.836],
    ["M6", 54.406, 80.836], ["M6", 69.012, 80.836], ["M6", 83.618, 80.836], ["M6", 98.225, 80.836], ["M6", 112.831, 80.836],
    ["M6", 127.438, 80.836], ["M6", 10.586, 86.676], ["M6", 25.193, 86.676], ["M6", 39.799, 86.676], ["M6", 54.406, 86.676],
    ["M6", 69.012, 86.676], ["M6", 83.618, 86.676], ["M6", 98.225, 86.676], ["M6", 112.831, 86.676], ["M6", 127.438, 86.676],
    ["M6", 10.586, 92.516], ["M6", 25.193, 92.516], ["M6", 39.799, 92.516], ["M6", 54.406, 92.516], ["M6", 69.012, 92.516],
    ["M6", 83.618, 92.516], ["M6", 98.225, 92.516], ["M6", 112.831, 92.516], ["M6", 127.438, 92.516], ["M6", 10.586, 98.356],
    ["M6", 25.193, 98.356], ["M6", 39.799, 98.356], ["M6", 54.406, 98.356], ["M6", 69.012, 98.356], ["M6", 83.618, 98.356],
    ["M6", 98.225, 98.356], ["M6", 112.831, 98.356], ["M6", 127.438, 98.356], ["M6", 10.586, 104.196], ["M6", 25.193, 104.196],
    ["M6", 39.799, 104.196], ["M6", 54.406, 104.196], ["M6", 69.012, 104.196], ["M6", 83.618, 104.196], ["M6", 98.225, 104.196],
    ["M6", 112.831, 104.196], ["M6", 127.438, 104.196], ["M6", 10.586, 110.036], ["M6", 25.193, 110.036], ["M6", 39.799, 110.036],
    ["M6", 54.406, 110.036], ["M6", 69.012, 110.036], ["M6", 83.618, 110.036], ["M6", 98.225, 110.036], ["M6", 112.831, 110.036],
    ["M6", 127.438, 110.036], ["M6", 10.586, 115.876], ["M6", 25.193, 115.876], ["M6", 39.799, 115.876], ["M6", 54.406, 115.876],
    ["M6", 69.012, 115.876], ["M6", 83.618, 115.876], ["M6", 98.225, 115.876], ["M6", 112.831, 115.876], ["M6", 127.438, 115.876],
    ["M6", 10.586, 121.716], ["M6", 25.193, 121.716], ["M6", 39.799, 121.716], ["M6", 54.406, 121.716], ["M6", 69.012, 121.716],
    ["M6", 83.618, 121.716], ["M6", 98.225, 121.716], ["M6", 112.831, 121.716], ["M6", 127.438, 121.716], ["M6", 10.586, 127.556],
    ["M6", 25.193, 127.556], ["M6", 39.799, 127.556], ["M6", 54.406, 127.556], ["M6", 69.012, 127.556], ["M6", 83.618, 127.556],
    ["M6", 98.225, 127.556], ["M6", 112.831, 127.556], ["M6", 127.438, 127.556], ["M6", 10.586, 133.396], ["M6", 25.193, 133.396],
    ["M6", 39.799, 133.396], ["M6", 54.406, 133.396], ["M6", 69.012, 133.396], ["M6", 83.618, 133.396], ["M6", 98.225, 133.396],
    ["M6", 112.831, 133.396], ["M6", 127.438, 133.396],
]
sources.VSS = [
    ["M6", 3.283, 2.036], ["M6", 17.890, 2.036], ["M6", 32.496, 2.036], ["M6", 47.102, 2.036], ["M6", 61.709, 2.036],
    ["M6", 76.315, 2.036], ["M6", 90.922, 2.036], ["M6", 105.528, 2.036], ["M6", 120.134, 2.036], ["M6", 134.741, 2.036],
    ["M6", 3.283, 7.876], ["M6", 17.890, 7.876], ["M6", 32.496, 7.876], ["M6", 47.102, 7.876], ["M6", 61.709, 7.876],
    ["M6", 76.315, 7.876], ["M6", 90.922, 7.876], ["M6", 105.528, 7.876], ["M6", 120.134, 7.876], ["M6", 134.741, 7.876],
    ["M6", 3.283, 13.716], ["M6", 17.890, 13.716], ["M6", 32.496, 13.716], ["M6", 47.102, 13.716], ["M6", 61.709, 13.716],
    ["M6", 76.315, 13.716], ["M6", 90.922, 13.716], ["M6", 105.528, 13.716], ["M6", 120.134, 13.716], ["M6", 134.741, 13.716],
    ["M6", 3.283, 19.556], ["M6", 17.890, 19.556], ["M6", 32.496, 19.556], ["M6", 47.102, 19.556], ["M6", 61.709, 19.556],
    ["M6", 76.315, 19.556], ["M6", 90.922, 19.556], ["M6", 105.528, 19.556], ["M6", 120.134, 19.556], ["M6", 134.741, 19.556],
    ["M6", 3.283, 25.396], ["M6", 17.890, 25.396], ["M6", 32.496, 25.396], ["M6", 47.102, 25.396], ["M6", 61.709, 25.396],
    ["M6", 76.315, 25.396], ["M6", 90.922, 25.396], ["M6", 105.528, 25.396], ["M6", 120.134, 25.396], ["M6", 134.741, 25.396],
    ["M6", 3.283, 31.236], ["M6", 17.890, 31.236], ["M6", 32.496, 31.236], ["M6", 47.102, 31.236], ["M6", 61.709, 31.236],
    ["M6", 76.315, 31.236], ["M6", 90.922, 31.236], ["M6", 105.528, 31.236], ["M6", 120.134, 31.236], ["M6", 134.741, 31.236],
    ["M6", 3.283, 37.076], ["M6", 17.890, 37.076], ["M6", 32.496, 37.076], ["M6", 47.102, 37.076], ["M6", 61.709, 37.076],
    ["M6", 76.315, 37.076], ["M6", 90.922, 37.076], ["M6", 105.528, 37.076], ["M6", 120.134, 37.076], ["M6", 134.741, 37.076],
    ["M6", 3.283, 42.916], ["M6", 17.890, 42.916], ["M6", 32.496, 42.916], ["M6", 47.102, 42.916], ["M6", 61.709, 42.916],
    ["M6", 76.315, 42.916], ["M6", 90.922, 42.916], ["M6", 105.528, 42.916], ["M6", 120.134, 42.916], ["M6", 134.741, 42.916],
    ["M6", 3.283, 48.756], ["M6", 17.890, 48.756], ["M6", 32.496, 48.756], ["M6", 47.102, 48.756], ["M6", 61.709, 48.756],
    ["M6", 76.315, 48.756], ["M6", 90.922, 48.756], ["M6", 105.528, 48.756], ["M6", 120.134, 48.756], ["M6", 134.741, 48.756],
    ["M6", 3.283, 54.596], ["M6", 17.890, 54.596], ["M6", 32.496, 54.596], ["M6", 47.102, 54.596], ["M6", 61.709, 54.596],
    ["M6", 76.315, 54.596], ["M6", 90.922, 54.596], ["M6", 105.528, 54.596], ["M6", 120.134, 54.596], ["M6", 134.741, 54.596],
    ["M6", 3.283, 60.436], ["M6", 17.890, 60.436], ["M6", 32.496, 60.436], ["M6", 47.102, 60.436], ["M6", 61.709, 60.436],
    ["M6", 76.315, 60.436], ["M6", 90.922, 60.436], ["M6", 105.528, 60.436], ["M6", 120.134, 60.436], ["M6", 134.741, 60.436],
    ["M6", 3.283, 66.276], ["M6", 17.890, 66.276], ["M6", 32.496, 66.276], ["M6", 47.102, 66.276], ["M6", 61.709, 66.276],
    ["M6", 76.315, 66.276], ["M6", 90.922, 66.276], ["M6", 105.528, 66.276], ["M6", 120.134, 66.276], ["M6", 134.741, 66.276],
    ["M6", 3.283, 72.116], ["M6", 17.890, 72.116], ["M6", 32.496, 72.116], ["M6", 47.102, 72.116], ["M6", 61.709, 72.116],
    ["M6", 76.315, 72.116], ["M6", 90.922, 72.116], ["M6", 105.528, 72.116], ["M6", 120.134, 72.116], ["M6", 134.741, 72.116],
    ["M6", 3.283, 77.956], ["M6", 17.890, 77.956], ["M6", 32.496, 77.956], ["M6", 47.102, 77.956], ["M6", 61.709, 77.956],
    ["M6", 76.315, 77.956], ["M6", 90.922, 77.956], ["M6", 105.528, 77.956], ["M6", 120.134, 77.956], ["M6", 134.741, 77.956],
    ["M6", 3.283, 83.796], ["M6", 17.890, 83.796], ["M6", 32.496, 83.796], ["M6", 47.102, 83.796], ["M6", 61.709, 83.796],
    ["M6", 76.315, 83.796], ["M6", 90.922, 83.796], ["M6", 105.528, 83.796], ["M6", 120.134, 83.796], ["M6", 134.741, 83.796],
    ["M6", 3.283, 89.636], ["M6", 17.890, 89.636], ["M6", 32.496, 89.636], ["M6", 47.102, 89.636], ["M6", 61.709, 89.636],
    ["M6", 76.315, 89.636], ["M6", 90.922, 89.636], ["M6", 105.528, 89.636], ["M6", 120.134, 89.636], ["M6", 134.741, 89.636],
    ["M6", 3.283, 95.476], ["M6", 17.890, 95.476], ["M6", 32.496, 95.476], ["M6", 47.102, 95.476], ["M6", 61.709, 95.476],
    ["M6", 76.315, 95.476], ["M6", 90.922, 95.476], ["M6", 105.528, 95.476], ["M6", 120.134, 95.476], ["M6", 134.741, 95.476],
    ["M6", 3.283, 101.316], ["M6", 17.890, 101.316], ["M6", 32.496, 101.316], ["M6", 47.102, 101.316], ["M6", 61.709, 101.316],
    ["M6", 76.315, 101.316], ["M6", 90.922, 101.316], ["M6", 105.528, 101.316], ["M6", 120.134, 101.316], ["M6", 134.741, 101.316],
    ["M6", 3.283, 107.156], ["M6", 17.890, 107.156], ["M6", 32.496, 107.156], ["M6", 47.102, 107.156], ["M6", 61.709, 107.156],
    ["M6", 76.315, 107.156], ["M6", 90.922, 107.156], ["M6", 105.528, 107.156], ["M6", 120.134, 107.156], ["M6", 134.741, 107.156],
    ["M6", 3.283, 112.996], ["M6", 17.890, 112.996], ["M6", 32.496, 112.996], ["M6", 47.102, 112.996], ["M6", 61.709, 112.996],
    ["M6", 76.315, 112.996], ["M6", 90.922, 112.996], ["M6", 105.528, 112.996], ["M6", 120.134, 112.996], ["M6", 134.741, 112.996],
    ["M6", 3.283, 118.836], ["M6", 17.890, 118.836], ["M6", 32.496, 118.836], ["M6", 47.102, 118.836], ["M6", 61.709, 118.836],
    ["M6", 76.315, 118.836], ["M6", 90.922, 118.836], ["M6", 105.528, 118.836], ["M6", 120.134, 118.836], ["M6", 134.741, 118.836],
    ["M6", 3.283, 124.676], ["M6", 17.890, 124.676], ["M6", 32.496, 124.676], ["M6", 47.102, 124.676], ["M6", 61.709, 124.676],
    ["M6", 76.315, 124.676], ["M6", 90.922, 124.676], ["M6", 105.528, 124.676], ["M6", 120.134, 124.676], ["M6", 134.741, 124.676],
    ["M6", 3.283, 130.516], ["M6", 17.890, 130.516], ["M6", 32.496, 130.516], ["M6", 47.102, 130.516], ["M6", 61.709, 130.516],
    ["M6", 76.315, 130.516], ["M6", 90.922, 130.516], ["M6", 105.528, 130.516], ["M6", 120.134, 130.516], ["M6", 134.741, 130.516],
    ["M6", 3.283, 136.356], ["M6", 17.890, 136.356], ["M6", 32.496, 136.356], ["M6", 47.102, 136.356], ["M6", 61.709, 136.356],
    ["M6", 76.315, 136.356], ["M6", 90.922, 136.356], ["M6", 105.528, 136.356], ["M6", 120.134, 136.356], ["M6", 134.741, 136.356],
]
