# ECO 1 of the 1.0625 GHz grade: the RTL, model and bench patched by eco/ (copies in build/eco1/src),
# laid out anew in the released outline. Everything below the frozen table is as in rsb.toml.
include = ["signoff/rsb_eco1.limits.toml", "signoff/rsb.sources.toml"]
design = "designs/rsb_eco1.json"
patience = 3

[files]
synth = "build/eco1/synth/rsb.v"
def = "build/eco1/flow/6_final.def"
gds = "build/eco1/flow/6_final.gds"

# The ECO's own tests: the patched bench's queue_enable runs, beside the released bench's runs
[[extra_bench]]
top = "rsb_tb"
files = ["build/eco1/src/tb/rsb_memory_fault_pkg.sv", "build/eco1/src/tb/rsb_ref_pkg.sv", "build/eco1/src/tb/rsb_tb_pkg.sv", "build/eco1/src/tb/rsb_tb_parser.sv", "build/eco1/src/tb/rsb_tb_host.sv", "build/eco1/src/tb/rsb_tb_cluster.sv", "build/eco1/src/tb/rsb_tb_pusher.sv", "build/eco1/src/tb/rsb_tb_monitor.sv", "build/eco1/src/tb/rsb_tb.sv"]
plusargs = ["+test=queue_enable"]
timescale = "1ns/1ps"

# The ECO's RTL is laid out anew with the grade's flow, in the released outline, so it keeps the
# released block's ports, their pins and each side's order, and the outline.
[frozen]
start = "build/flow/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "ECO 1 keeps the released block's ports, their pins and each side's pin order, and its outline; cells and wires are laid out anew"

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

# Inputs that the specification ignores
[[allow]]
what = "unread_input"
names = ["desc_data[80]", "desc_data[81]", "desc_data[82]", "desc_data[83]", "desc_data[84]", "desc_data[85]", "desc_data[86]", "desc_data[87]", "desc_data[88]", "desc_data[89]", "desc_data[90]", "desc_data[91]", "desc_data[92]", "desc_data[93]", "desc_data[94]", "desc_data[95]", "desc_data[96]", "desc_data[97]", "desc_data[98]", "desc_data[99]", "desc_data[100]", "desc_data[101]", "desc_data[102]", "desc_data[103]", "desc_data[104]", "desc_data[105]", "desc_data[106]", "desc_data[107]", "desc_data[108]", "desc_data[109]", "desc_data[110]", "desc_data[111]", "desc_data[112]", "desc_data[113]", "desc_data[114]", "desc_data[115]", "desc_data[116]", "desc_data[117]", "desc_data[118]", "desc_data[119]", "desc_data[120]", "desc_data[121]", "desc_data[122]", "desc_data[123]", "desc_data[124]", "desc_data[125]", "desc_data[126]", "desc_data[127]"]
reason = "descriptor bits 127 to 80 are ignored by the specification and are not stored"

[[allow]]
what = "unread_input"
names = ["hdr_araddr[0]", "hdr_araddr[1]", "hdr_araddr[2]", "hdr_araddr[3]", "hdr_araddr[4]"]
reason = "header reads are 32-byte beats, so the specification ignores address bits 4 to 0"

[[allow]]
what = "unread_input"
names = ["hw_bresp[0]"]
reason = "OKAY and EXOKAY are both a success and SLVERR and DECERR both an error, so only bit 1 decides"

# Clock-domain crossings and asynchronous inputs
[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_core_reset_sync.release_first", "u_core_reset_sync.release_synced"]
modes = ["func"]
reason = "the core reset port is asserted asynchronously, at its two-flop synchronizer and at the AND gates of its domain's ready and valid outputs, and released through the synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_ring_n"]
to = ["u_ring_reset_sync.release_first", "u_ring_reset_sync.release_synced"]
modes = ["func"]
reason = "the ring reset port is asserted asynchronously, at its two-flop synchronizer and at the AND gates of its domain's ready and valid outputs, and released through the synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_core_reset_sync.release_register", "u_ring_reset_sync.release_register"]
reason = "each domain's synchronized reset crosses into the other through an rsb_sync pair and clears that side of the register handshake"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.access_request", "u_core_regs.access_ack"]
reason = "request and acknowledge of the four-phase register handshake, each a level through an rsb_sync pair"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.access_addr", "u_ring_node.access_wdata", "u_ring_node.access_write", "u_ring_node.access_queue_enable"]
reason = "held by the ring node from the request until the acknowledge falls, and used by the core only after its synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_core_regs.access_rdata", "u_core_regs.access_error"]
reason = "held by the core from the acknowledge until the request falls, and loaded by the ring node only after its synchronized acknowledge"
