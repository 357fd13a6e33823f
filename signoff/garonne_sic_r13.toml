include = "signoff/garonne_sic_r13.limits.toml"
design = "build/garonne_sic_r13/design.json"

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

[files]
synth = "build/garonne_sic_r13/synth/garonne_sic.v"
def = "build/garonne_sic_r13/final/garonne_sic.def"
gds = "build/garonne_sic_r13/final/garonne_sic.gds"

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


[[rebuilt]]
committed = "views/1.3/*.lib"
built = "build/garonne_sic_r13/views/*.lib"

[[rebuilt]]
committed = "views/1.3/garonne_sic.lef"
built = "build/garonne_sic_r13/views/garonne_sic.lef"

[[fault]]
patch = "tests/faults/r13_sigma_from_next_coordinate.patch"
fails = "bench:run/test=settings,vectors="

[[fault]]
patch = "tests/faults/r13_fifo_full_joins_sets.patch"
fails = "bench:run/test=framing,vectors="
