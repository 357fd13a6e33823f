include = "signoff/garonne_sic_eco1.limits.toml"
design = "build/garonne_sic_eco1/design.json"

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
synth = "build/garonne_sic_eco1/reference/garonne_sic.v"
def = "build/garonne_sic_eco1/final/garonne_sic.def"
gds = "build/garonne_sic_eco1/final/garonne_sic.gds"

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

# what the release 1.1 ECO may change on the routed release 1.0 layout
[frozen]
start = "build/garonne_sic/final/garonne_sic.def"
keep = ["pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "placement: the 177 cells of the changed fan-in cones that the ECO stage removes, as its eco/frozen_except.txt lists them (1.0 gates of the read multiplexer, the counters and their repair buffers); clock_tree: the 75 registers that release 1.1 adds, the spare registers and the three clock buffers that the stage hangs on leaves of their own tree"
except = [
  # removed cells of the changed cones
  "rebuffer10117",
  "rebuffer17325",
  "rebuffer7294",
  "rebuffer9157",
  "u_reg_port._293_",
  "u_reg_port._300_",
  "u_reg_port._305_",
  "u_reg_port._308_",
  "u_reg_port._309_",
  "u_reg_port._312_",
  "u_reg_port._314_",
  "u_reg_port._315_",
  "u_reg_port._322_",
  "u_reg_port._323_",
  "u_reg_port._333_",
  "u_reg_port._335_",
  "u_reg_port._336_",
  "u_reg_port._337_",
  "u_reg_port._338_",
  "u_reg_port._340_",
  "u_reg_port._341_",
  "u_reg_port._343_",
  "u_reg_port._345_",
  "u_reg_port._346_",
  "u_reg_port._347_",
  "u_reg_port._348_",
  "u_reg_port._349_",
  "u_reg_port._351_",
  "u_reg_port._352_",
  "u_reg_port._353_",
  "u_reg_port._371_",
  "u_reg_port._376_",
  "u_reg_port._384_",
  "u_reg_port._389_",
  "u_reg_port._392_",
  "u_reg_port._396_",
  "u_reg_port._404_",
  "u_reg_port._409_",
  "u_reg_port._415_",
  "u_reg_port._420_",
  "u_reg_port._424_",
  "u_reg_port._425_",
  "u_reg_port._426_",
  "u_reg_port._427_",
  "u_reg_port._428_",
  "u_reg_port._429_",
  "u_reg_port._430_",
  "u_reg_port._432_",
  "u_reg_port._435_",
  "u_reg_port._436_",
  "u_reg_port._438_",
  "u_reg_port._439_",
  "u_reg_port._440_",
  "u_reg_port._442_",
  "u_reg_port._444_",
  "u_reg_port._446_",
  "u_reg_port._447_",
  "u_reg_port._448_",
  "u_reg_port._450_",
  "u_reg_port._452_",
  "u_reg_port._453_",
  "u_reg_port._455_",
  "u_reg_port._456_",
  "u_reg_port._458_",
  "u_reg_port._459_",
  "u_reg_port._461_",
  "u_reg_port._463_",
  "u_reg_port._465_",
  "u_reg_port._466_",
  "u_reg_port._467_",
  "u_reg_port._469_",
  "u_reg_port._566_",
  "u_reg_port._567_",
  "u_reg_port._568_",
  "u_sequencer._1308_",
  "u_sequencer._1309_",
  "u_sequencer._1310_",
  "u_sequencer._1311_",
  "u_sequencer._1312_",
  "u_sequencer._1313_",
  "u_sequencer._1314_",
  "u_sequencer._1763_",
  "u_sequencer._1766_",
  "u_sequencer._1767_",
  "u_sequencer._1768_",
  "u_sequencer._1769_",
  "u_sequencer._1770_",
  "u_sequencer._1771_",
  "u_sequencer._1772_",
  "u_sequencer._1773_",
  "u_sequencer._1774_",
  "u_sequencer._1775_",
  "u_sequencer._1776_",
  "u_sequencer._1777_",
  "u_sequencer._1778_",
  "u_sequencer._1779_",
  "u_sequencer._1780_",
  "u_sequencer._1781_",
  "u_sequencer._1782_",
  "u_sequencer._1783_",
  "u_sequencer._1784_",
  "u_sequencer._1785_",
  "u_sequencer._1786_",
  "u_sequencer._1787_",
  "u_sequencer._1788_",
  "u_sequencer._1789_",
  "u_sequencer._1794_",
  "u_sequencer._1821_",
  "u_sequencer._1822_",
  "u_sequencer._1823_",
  "u_sequencer._1824_",
  "u_sequencer._1825_",
  "u_sequencer._1826_",
  "u_sequencer._1827_",
  "u_sequencer._1828_",
  "u_sequencer._1829_",
  "u_sequencer._1830_",
  "u_sequencer._1831_",
  "u_sequencer._1832_",
  "u_sequencer._1833_",
  "u_sequencer._1834_",
  "u_sequencer._1835_",
  "u_sequencer._1836_",
  "u_sequencer._1837_",
  "u_sequencer._1838_",
  "u_sequencer._1839_",
  "u_sequencer._1840_",
  "u_sequencer._1841_",
  "u_sequencer._1842_",
  "u_sequencer._1843_",
  "u_sequencer._1844_",
  "u_sequencer._1845_",
  "u_sequencer._1846_",
  "u_sequencer._1847_",
  "u_sequencer._1848_",
  "u_sequencer._1849_",
  "u_sequencer._1850_",
  "u_sequencer._1851_",
  "u_sequencer._1852_",
  "u_sequencer._1859_",
  "u_sequencer._1861_",
  "u_sequencer._1863_",
  "u_sequencer._1865_",
  "u_sequencer._1867_",
  "u_sequencer._1868_",
  "u_sequencer._1870_",
  "u_sequencer._1872_",
  "u_sequencer._1874_",
  "u_sequencer._1876_",
  "u_sequencer._1877_",
  "u_sequencer._1879_",
  "u_sequencer._1880_",
  "u_sequencer._1883_",
  "u_sequencer._1884_",
  "u_sequencer._1886_",
  "u_sequencer._1888_",
  "u_sequencer._1889_",
  "u_symbol_fifo._0539_",
  "u_symbol_fifo._0542_",
  "u_symbol_fifo._0543_",
  "u_symbol_fifo._0545_",
  "u_symbol_fifo._0547_",
  "u_symbol_fifo._0550_",
  "u_symbol_fifo._0551_",
  "u_symbol_fifo._0552_",
  "u_symbol_fifo._0554_",
  "u_symbol_fifo._0555_",
  "u_symbol_fifo._0557_",
  "u_symbol_fifo._0558_",
  "u_symbol_fifo._0559_",
  "u_symbol_fifo._0560_",
  "u_symbol_fifo._0562_",
  "u_symbol_fifo._0563_",
  "u_symbol_fifo._0566_",
  "u_symbol_fifo._0567_",
  "u_symbol_fifo._0568_",
  "u_symbol_fifo._0569_",
  # registers and buffers added on the trees
  "eco1_clkbuf_*",
  "spare_*_register_*",
  "u_sequencer.clears*",
  "u_settings.clear_request*",
  "u_settings.cleared*",
  "u_settings.offer[62]$_DFFE_PP_",
  "u_settings.offer[63]$_DFFE_PP_",
  "u_settings.offer[64]$_DFFE_PP_",
  "u_settings.offer[65]$_DFFE_PP_",
  "u_settings.snapshot[75]$_DFFE_PP_",
  "u_settings.snapshot[76]$_DFFE_PP_",
  "u_settings.status_reg[75]$_DFFE_PN0P_",
  "u_settings.status_reg[76]$_DFFE_PN0P_"
]

[[fault]]
patch = "tests/faults/eco1_clear_twice.patch"
fails = "bench:run/test=clears,vectors="

[[rebuilt]]
committed = "views/1.1/*.lib"
built = "build/garonne_sic_eco1/views/*.lib"

[[rebuilt]]
committed = "views/1.1/garonne_sic.lef"
built = "build/garonne_sic_eco1/views/garonne_sic.lef"
