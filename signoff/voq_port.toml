include = ["signoff/voq_port.limits.toml", "signoff/voq_port.common.toml"]
design = "designs/voq_port.json"

[vars]
port = "build/voq_port"

[files]
synth = "$port/synth.v"
odb = "$port/final.odb"
gds = "$port/final.gds"

# a data macro turned on its side in a copy of the placed database
[[fault]]
name = "rotated_data_macro"
build = '''printf '%s\n' 'read_db build/voq_port/place.odb' 'foreach inst [[ord::get_db_block] getInsts] { if {[[$inst getMaster] getName] eq "fakeram_256x128"} { set status [$inst getPlacementStatus]; $inst setPlacementStatus PLACED; $inst setOrient R90; $inst setPlacementStatus $status; break } }' 'write_db build/voq_port/place.odb' | openroad -no_init -no_splash -exit /dev/stdin'''
command = "make check-floorplan"
says = "orientation R90"
needs = ["build/voq_port/place.odb"]
