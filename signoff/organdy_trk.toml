include = "signoff/organdy_trk.limits.toml"
design = "design.json"

# Views of the placed partition
# Before the partition has views of every corner, an early run points the
# typical and fast ones at the slow view.
[vars]
part_views = "build/pnr/trk_part"
part_slow_lib = "build/pnr/trk_part/trk_part_slow.lib"
part_typical_lib = "build/pnr/trk_part/trk_part_typ.lib"
part_fast_lib = "build/pnr/trk_part/trk_part_fast.lib"

[files]
synth = "build/synth/organdy_trk/synth.v"
def = "build/pnr/organdy_trk/final.def"
gds = "build/pnr/organdy_trk/final.gds"

# Kit views that the layout is made with
# The layout takes its technology and cell LEF from the kit itself, whose via
# rules and TopMetal1 pitch differ from the flow platform's copy.
[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"]

# Decks
# The top has over 10,000 cells, so drc runs the kit's main rules as at a
# release. One run with the extra rules is recorded in runs/closure.rst.
[decks]
extra_rules = false
density = true

# Modes
[[mode]]
name = "func"
sdc = ["constraints/organdy_trk/func.sdc"]

[[mode]]
name = "trk_off"
sdc = ["constraints/organdy_trk/trk_off.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/organdy_trk/shift.sdc"]

# Partitions and their SRAMs
[[macro]]
name = "trk_part"
lef = "$part_views/trk_part.lef"
gds = "$part_views/final.gds"
lib = { slow = "$part_slow_lib", typical = "$part_typical_lib", fast = "$part_fast_lib" }

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
lef = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
lef = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef"

# Byte offset of the APB address
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "the registers are 32-bit words, and the slave ignores bits 1:0 of the byte address"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "every register of the top becomes its scan twin after the floorplan, and three chains (two on clk, one on pclk), stitched by location after the first placement, replace the tie cell that held scan_out[2:0] low"

# Resets
[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers, so that the tester drives every reset pin from rst_n and presetn"

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
reason = "both resets are asserted at once and released through two-flop synchronizers in their own domains, rst_n into pclk as well"

# APB handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.request_q", "u_apb.u_clk_side.acknowledge_q"]
reason = "four-phase request into clk and its acknowledge into pclk"

[[crossing]]
scheme = "qualified"
from = ["u_apb.request_addr_q", "u_apb.request_wdata_q", "u_apb.request_write_q"]
reason = "held while the request is up, captured at the synchronized request's rising edge"

[[crossing]]
scheme = "qualified"
from = ["u_apb.u_clk_side.data_q", "u_apb.u_clk_side.error_q"]
reason = "held from before the acknowledge rises, captured at the synchronized acknowledge"

# Power-good
[[crossing]]
scheme = "synchroniser"
from = ["trk_pwr_good"]
to = ["u_pwrseq.u_power_good_sync.meta_q"]
reason = "the sequencer reads power-good through a two-flop synchronizer"

[[crossing]]
scheme = "other"
from = ["trk_pwr_good"]
reason = "the pin closes the clamps through gates alone and sets the power-loss latch at once, and the normalizer discards a result captured around a loss"

# Supply taps
# TopMetal2 is the kit's last layer, so the chip feeds the block at its edges:
# every horizontal TopMetal2 strap reaches the east and west edges and is a
# pin there. Each rail is fed at both ends of each of its straps, as the
# chip's abutting straps feed it. The lists are written by
# scripts/supply_sources.py from the top's placed DEF.
[power]
sources.VDD = [["TopMetal2", 1.0, 1997.95], ["TopMetal2", 4199.0, 1997.95], ["TopMetal2", 1.0, 1919.95], ["TopMetal2", 4199.0, 1919.95], ["TopMetal2", 1.0, 1841.95], ["TopMetal2", 4199.0, 1841.95], ["TopMetal2", 1.0, 1763.95], ["TopMetal2", 4199.0, 1763.95], ["TopMetal2", 1.0, 1685.95], ["TopMetal2", 4199.0, 1685.95], ["TopMetal2", 1.0, 1607.95], ["TopMetal2", 4199.0, 1607.95], ["TopMetal2", 1.0, 1529.95], ["TopMetal2", 4199.0, 1529.95], ["TopMetal2", 1.0, 1451.95], ["TopMetal2", 4199.0, 1451.95], ["TopMetal2", 1.0, 1373.95], ["TopMetal2", 4199.0, 1373.95], ["TopMetal2", 1.0, 1295.95], ["TopMetal2", 4199.0, 1295.95], ["TopMetal2", 1.0, 1217.95], ["TopMetal2", 4199.0, 1217.95], ["TopMetal2", 1.0, 1139.95], ["TopMetal2", 4199.0, 1139.95], ["TopMetal2", 1.0, 1061.95], ["TopMetal2", 4199.0, 1061.95], ["TopMetal2", 1.0, 983.95], ["TopMetal2", 4199.0, 983.95], ["TopMetal2", 1.0, 905.95], ["TopMetal2", 4199.0, 905.95], ["TopMetal2", 1.0, 827.95], ["TopMetal2", 4199.0, 827.95], ["TopMetal2", 1.0, 749.95], ["TopMetal2", 4199.0, 749.95], ["TopMetal2", 1.0, 671.95], ["TopMetal2", 4199.0, 671.95], ["TopMetal2", 1.0, 593.95], ["TopMetal2", 4199.0, 593.95], ["TopMetal2", 1.0, 515.95], ["TopMetal2", 4199.0, 515.95], ["TopMetal2", 1.0, 437.95], ["TopMetal2", 4199.0, 437.95], ["TopMetal2", 1.0, 359.95], ["TopMetal2", 4199.0, 359.95], ["TopMetal2", 1.0, 281.95], ["TopMetal2", 4199.0, 281.95], ["TopMetal2", 1.0, 203.95], ["TopMetal2", 4199.0, 203.95], ["TopMetal2", 1.0, 125.95], ["TopMetal2", 4199.0, 125.95]]
sources.VDD_TRK = [["TopMetal2", 1.0, 2049.95], ["TopMetal2", 4199.0, 2049.95], ["TopMetal2", 1.0, 1971.95], ["TopMetal2", 4199.0, 1971.95], ["TopMetal2", 1.0, 1893.95], ["TopMetal2", 4199.0, 1893.95], ["TopMetal2", 1.0, 1815.95], ["TopMetal2", 4199.0, 1815.95], ["TopMetal2", 1.0, 1737.95], ["TopMetal2", 4199.0, 1737.95], ["TopMetal2", 1.0, 1659.95], ["TopMetal2", 4199.0, 1659.95], ["TopMetal2", 1.0, 1581.95], ["TopMetal2", 4199.0, 1581.95], ["TopMetal2", 1.0, 1503.95], ["TopMetal2", 4199.0, 1503.95], ["TopMetal2", 1.0, 1425.95], ["TopMetal2", 4199.0, 1425.95], ["TopMetal2", 1.0, 1347.95], ["TopMetal2", 4199.0, 1347.95], ["TopMetal2", 1.0, 1269.95], ["TopMetal2", 4199.0, 1269.95], ["TopMetal2", 1.0, 1191.95], ["TopMetal2", 4199.0, 1191.95], ["TopMetal2", 1.0, 1113.95], ["TopMetal2", 4199.0, 1113.95], ["TopMetal2", 1.0, 1035.95], ["TopMetal2", 4199.0, 1035.95], ["TopMetal2", 1.0, 957.95], ["TopMetal2", 4199.0, 957.95], ["TopMetal2", 1.0, 879.95], ["TopMetal2", 4199.0, 879.95], ["TopMetal2", 1.0, 801.95], ["TopMetal2", 4199.0, 801.95], ["TopMetal2", 1.0, 723.95], ["TopMetal2", 4199.0, 723.95], ["TopMetal2", 1.0, 645.95], ["TopMetal2", 4199.0, 645.95], ["TopMetal2", 1.0, 567.95], ["TopMetal2", 4199.0, 567.95], ["TopMetal2", 1.0, 489.95], ["TopMetal2", 4199.0, 489.95], ["TopMetal2", 1.0, 411.95], ["TopMetal2", 4199.0, 411.95], ["TopMetal2", 1.0, 333.95], ["TopMetal2", 4199.0, 333.95], ["TopMetal2", 1.0, 255.95], ["TopMetal2", 4199.0, 255.95], ["TopMetal2", 1.0, 177.95], ["TopMetal2", 4199.0, 177.95], ["TopMetal2", 1.0, 99.95], ["TopMetal2", 4199.0, 99.95]]
sources.VSS = [["TopMetal2", 1.0, 2062.95], ["TopMetal2", 4199.0, 2062.95], ["TopMetal2", 1.0, 1984.95], ["TopMetal2", 4199.0, 1984.95], ["TopMetal2", 1.0, 1906.95], ["TopMetal2", 4199.0, 1906.95], ["TopMetal2", 1.0, 1828.95], ["TopMetal2", 4199.0, 1828.95], ["TopMetal2", 1.0, 1750.95], ["TopMetal2", 4199.0, 1750.95], ["TopMetal2", 1.0, 1672.95], ["TopMetal2", 4199.0, 1672.95], ["TopMetal2", 1.0, 1594.95], ["TopMetal2", 4199.0, 1594.95], ["TopMetal2", 1.0, 1516.95], ["TopMetal2", 4199.0, 1516.95], ["TopMetal2", 1.0, 1438.95], ["TopMetal2", 4199.0, 1438.95], ["TopMetal2", 1.0, 1360.95], ["TopMetal2", 4199.0, 1360.95], ["TopMetal2", 1.0, 1282.95], ["TopMetal2", 4199.0, 1282.95], ["TopMetal2", 1.0, 1204.95], ["TopMetal2", 4199.0, 1204.95], ["TopMetal2", 1.0, 1126.95], ["TopMetal2", 4199.0, 1126.95], ["TopMetal2", 1.0, 1048.95], ["TopMetal2", 4199.0, 1048.95], ["TopMetal2", 1.0, 970.95], ["TopMetal2", 4199.0, 970.95], ["TopMetal2", 1.0, 892.95], ["TopMetal2", 4199.0, 892.95], ["TopMetal2", 1.0, 814.95], ["TopMetal2", 4199.0, 814.95], ["TopMetal2", 1.0, 736.95], ["TopMetal2", 4199.0, 736.95], ["TopMetal2", 1.0, 658.95], ["TopMetal2", 4199.0, 658.95], ["TopMetal2", 1.0, 580.95], ["TopMetal2", 4199.0, 580.95], ["TopMetal2", 1.0, 502.95], ["TopMetal2", 4199.0, 502.95], ["TopMetal2", 1.0, 424.95], ["TopMetal2", 4199.0, 424.95], ["TopMetal2", 1.0, 346.95], ["TopMetal2", 4199.0, 346.95], ["TopMetal2", 1.0, 268.95], ["TopMetal2", 4199.0, 268.95], ["TopMetal2", 1.0, 190.95], ["TopMetal2", 4199.0, 190.95], ["TopMetal2", 1.0, 112.95], ["TopMetal2", 4199.0, 112.95]]
