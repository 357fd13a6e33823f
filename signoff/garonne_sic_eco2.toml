include = "signoff/garonne_sic_eco2.limits.toml"
design = "build/garonne_sic_eco2/design.json"

# the layout judged: the 1.2 stage's, or with -D final=build/garonne_sic_eco1/final the released 1.1
# layout itself, which tries the [frozen] table with 1.1 as both start and final
[vars]
final = "build/garonne_sic_eco2/final"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[allow]]
what = "unread_input"
names = ["reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "no register field lies above bit 23 (RATE is the widest), so writes ignore these bits"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; scan_en is 0 in functional mode, where it also leaves the regional gates to their enables"

[[crossing]]
scheme = "reset"
from = ["rst_dsp_n", "rst_fe_n", "rst_reg_n", "rst_rec_n"]
modes = ["func"]
reason = "each reset asserts at once and is released through the two-stage reset synchronizer of its own clock"

[[crossing]]
scheme = "other"
from = ["rst_dsp_n", "rst_fe_n", "rst_reg_n", "rst_rec_n"]
modes = ["shift"]
reason = "in shift the scan multiplexers sit in the reset synchronizers' paths; the scan shift simulation covers shift"

[[crossing]]
scheme = "synchroniser"
from = ["u_fe_fifo.write_gray", "u_fe_fifo.read_gray"]
reason = "Gray-coded FIFO pointers, one synchronizer of three stages a bit"

[[crossing]]
scheme = "synchroniser"
from = ["u_settings.request", "u_settings.acknowledge"]
reason = "request and acknowledge toggles of the settings handshake"

[[crossing]]
scheme = "synchroniser"
from = ["u_rst_dsp.stage[1]", "u_rst_fe.stage[1]", "u_rst_reg.stage[1]"]
reason = "a domain's synchronized reset, a level that tells the far side of the FIFO or handshake that this side is running"

[[crossing]]
scheme = "qualified"
from = ["u_fe_fifo.words"]
reason = "FIFO words, read only behind the synchronized write pointer"

[[crossing]]
scheme = "qualified"
from = ["u_settings.offer", "u_settings.snapshot"]
reason = "settings and status words held while the handshake toggles cross, loaded only on a synchronized toggle"

[[fault]]
patch = "tests/faults/eco2_old_version.patch"
fails = "bench:run/test=registers,vectors="

[[fault]]
patch = "tests/faults/eco2_old_centre_tap.patch"
fails = "bench:run/test=symbols,vectors="

[files]
synth = "build/garonne_sic_eco2/reference/garonne_sic.v"
def = "$final/garonne_sic.def"
gds = "$final/garonne_sic.gds"

# the routed 1.1 layout as released, which the 1.2 stage checks against its fingerprint first
[frozen]
start = "build/garonne_sic_eco1/final/garonne_sic.def"
reason = "release 1.2 is made in the metal layers of release 1.1: nothing of the start may change but the wires of the nets in the stage's eco/patch/changed_nets.txt, on Metal1 to Metal4"

[[rebuilt]]
committed = "views/1.2/*.lib"
built = "build/garonne_sic_eco2/views/*.lib"

[[rebuilt]]
committed = "views/1.2/garonne_sic.lef"
built = "build/garonne_sic_eco2/views/garonne_sic.lef"
