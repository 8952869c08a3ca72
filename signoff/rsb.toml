include = ["signoff/rsb.limits.toml", "signoff/rsb.sources.toml"]
design = "design.json"
patience = 3

[files]
synth = "build/synth/rsb.v"
def = "build/flow/6_final.def"
gds = "build/flow/6_final.gds"

# One SDC for both modes, which reads its mode from SIGNOFF_MODE
[[mode]]
name = "func"
sdc = ["constraints/rsb.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rsb.sdc"]

# Feed points under the bumps come from the included file
[power]
mode = "func"

# Memory models with a stuck-at hook for the BIST tests, and run-time timing views without
# internal power (flow/macro_liberty.tcl), typical only
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]
lib = "build/flow/lib/fakeram_256x128.lib"

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]
lib = "build/flow/lib/fakeram7_64x256.lib"

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]
lib = "build/flow/lib/fakeram7_128x64.lib"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops after the floorplan and the chains are stitched after global placement"

[[allow]]
what = "constant_output"
names = ["cpl_data[65]", "cpl_data[66]", "cpl_data[67]", "cpl_data[68]", "cpl_data[69]", "cpl_data[70]", "cpl_data[71]", "cpl_data[72]", "cpl_data[73]", "cpl_data[74]", "cpl_data[75]", "cpl_data[76]", "cpl_data[77]", "cpl_data[78]", "cpl_data[79]", "cpl_data[80]", "cpl_data[81]", "cpl_data[82]", "cpl_data[83]", "cpl_data[84]", "cpl_data[85]", "cpl_data[86]", "cpl_data[87]", "cpl_data[88]", "cpl_data[89]", "cpl_data[90]", "cpl_data[91]", "cpl_data[92]", "cpl_data[93]", "cpl_data[94]", "cpl_data[95]", "cpl_data[96]", "cpl_data[97]", "cpl_data[98]", "cpl_data[99]", "cpl_data[100]", "cpl_data[101]", "cpl_data[102]", "cpl_data[103]", "cpl_data[104]", "cpl_data[105]", "cpl_data[106]", "cpl_data[107]", "cpl_data[108]", "cpl_data[109]", "cpl_data[110]", "cpl_data[111]", "cpl_data[112]", "cpl_data[113]", "cpl_data[114]", "cpl_data[115]", "cpl_data[116]", "cpl_data[117]", "cpl_data[118]", "cpl_data[119]", "cpl_data[120]", "cpl_data[121]", "cpl_data[122]", "cpl_data[123]", "cpl_data[124]", "cpl_data[125]", "cpl_data[126]", "cpl_data[127]"]
reason = "reserved completion bits are zero"

[[allow]]
what = "constant_output"
names = ["db_data[48]", "db_data[49]", "db_data[50]", "db_data[51]", "db_data[52]", "db_data[53]", "db_data[54]", "db_data[55]", "db_data[56]", "db_data[57]", "db_data[58]", "db_data[59]", "db_data[60]", "db_data[61]", "db_data[62]", "db_data[63]"]
reason = "reserved doorbell bits are zero"
