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
# The top has over 10,000 cells, so drc runs the kit's main rules as at a release.
[decks]
extra_rules = false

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
sources.VDD = [["TopMetal2", 1.0, 2051.24], ["TopMetal2", 4199.0, 2051.24], ["TopMetal2", 1.0, 2012.24], ["TopMetal2", 4199.0, 2012.24], ["TopMetal2", 1.0, 1973.24], ["TopMetal2", 4199.0, 1973.24], ["TopMetal2", 1.0, 1934.24], ["TopMetal2", 4199.0, 1934.24], ["TopMetal2", 1.0, 1895.24], ["TopMetal2", 4199.0, 1895.24], ["TopMetal2", 1.0, 1856.24], ["TopMetal2", 4199.0, 1856.24], ["TopMetal2", 1.0, 1817.24], ["TopMetal2", 4199.0, 1817.24], ["TopMetal2", 1.0, 1778.24], ["TopMetal2", 4199.0, 1778.24], ["TopMetal2", 1.0, 1739.24], ["TopMetal2", 4199.0, 1739.24], ["TopMetal2", 1.0, 1700.24], ["TopMetal2", 4199.0, 1700.24], ["TopMetal2", 1.0, 1661.24], ["TopMetal2", 4199.0, 1661.24], ["TopMetal2", 1.0, 1622.24], ["TopMetal2", 4199.0, 1622.24], ["TopMetal2", 1.0, 1583.24], ["TopMetal2", 4199.0, 1583.24], ["TopMetal2", 1.0, 1544.24], ["TopMetal2", 4199.0, 1544.24], ["TopMetal2", 1.0, 1505.24], ["TopMetal2", 4199.0, 1505.24], ["TopMetal2", 1.0, 1466.24], ["TopMetal2", 4199.0, 1466.24], ["TopMetal2", 1.0, 1427.24], ["TopMetal2", 4199.0, 1427.24], ["TopMetal2", 1.0, 1388.24], ["TopMetal2", 4199.0, 1388.24], ["TopMetal2", 1.0, 1349.24], ["TopMetal2", 4199.0, 1349.24], ["TopMetal2", 1.0, 1310.24], ["TopMetal2", 4199.0, 1310.24], ["TopMetal2", 1.0, 1271.24], ["TopMetal2", 4199.0, 1271.24], ["TopMetal2", 1.0, 1232.24], ["TopMetal2", 4199.0, 1232.24], ["TopMetal2", 1.0, 1193.24], ["TopMetal2", 4199.0, 1193.24], ["TopMetal2", 1.0, 1154.24], ["TopMetal2", 4199.0, 1154.24], ["TopMetal2", 1.0, 1115.24], ["TopMetal2", 4199.0, 1115.24], ["TopMetal2", 1.0, 1076.24], ["TopMetal2", 4199.0, 1076.24], ["TopMetal2", 1.0, 1037.24], ["TopMetal2", 4199.0, 1037.24], ["TopMetal2", 1.0, 998.24], ["TopMetal2", 4199.0, 998.24], ["TopMetal2", 1.0, 959.24], ["TopMetal2", 4199.0, 959.24], ["TopMetal2", 1.0, 920.24], ["TopMetal2", 4199.0, 920.24], ["TopMetal2", 1.0, 881.24], ["TopMetal2", 4199.0, 881.24], ["TopMetal2", 1.0, 842.24], ["TopMetal2", 4199.0, 842.24], ["TopMetal2", 1.0, 803.24], ["TopMetal2", 4199.0, 803.24], ["TopMetal2", 1.0, 764.24], ["TopMetal2", 4199.0, 764.24], ["TopMetal2", 1.0, 725.24], ["TopMetal2", 4199.0, 725.24], ["TopMetal2", 1.0, 686.24], ["TopMetal2", 4199.0, 686.24], ["TopMetal2", 1.0, 647.24], ["TopMetal2", 4199.0, 647.24], ["TopMetal2", 1.0, 608.24], ["TopMetal2", 4199.0, 608.24], ["TopMetal2", 1.0, 569.24], ["TopMetal2", 4199.0, 569.24], ["TopMetal2", 1.0, 530.24], ["TopMetal2", 4199.0, 530.24], ["TopMetal2", 1.0, 491.24], ["TopMetal2", 4199.0, 491.24], ["TopMetal2", 1.0, 452.24], ["TopMetal2", 4199.0, 452.24], ["TopMetal2", 1.0, 413.24], ["TopMetal2", 4199.0, 413.24], ["TopMetal2", 1.0, 374.24], ["TopMetal2", 4199.0, 374.24], ["TopMetal2", 1.0, 335.24], ["TopMetal2", 4199.0, 335.24], ["TopMetal2", 1.0, 296.24], ["TopMetal2", 4199.0, 296.24], ["TopMetal2", 1.0, 257.24], ["TopMetal2", 4199.0, 257.24], ["TopMetal2", 1.0, 218.24], ["TopMetal2", 4199.0, 218.24], ["TopMetal2", 1.0, 179.24], ["TopMetal2", 4199.0, 179.24], ["TopMetal2", 1.0, 140.24], ["TopMetal2", 4199.0, 140.24], ["TopMetal2", 1.0, 101.24], ["TopMetal2", 4199.0, 101.24], ["TopMetal2", 1.0, 62.24], ["TopMetal2", 4199.0, 62.24]]
sources.VDD_TRK = [["TopMetal2", 1.0, 2064.24], ["TopMetal2", 4199.0, 2064.24], ["TopMetal2", 1.0, 2025.24], ["TopMetal2", 4199.0, 2025.24], ["TopMetal2", 1.0, 1986.24], ["TopMetal2", 4199.0, 1986.24], ["TopMetal2", 1.0, 1947.24], ["TopMetal2", 4199.0, 1947.24], ["TopMetal2", 1.0, 1908.24], ["TopMetal2", 4199.0, 1908.24], ["TopMetal2", 1.0, 1869.24], ["TopMetal2", 4199.0, 1869.24], ["TopMetal2", 1.0, 1830.24], ["TopMetal2", 4199.0, 1830.24], ["TopMetal2", 1.0, 1791.24], ["TopMetal2", 4199.0, 1791.24], ["TopMetal2", 1.0, 1752.24], ["TopMetal2", 4199.0, 1752.24], ["TopMetal2", 1.0, 1713.24], ["TopMetal2", 4199.0, 1713.24], ["TopMetal2", 1.0, 1674.24], ["TopMetal2", 4199.0, 1674.24], ["TopMetal2", 1.0, 1635.24], ["TopMetal2", 4199.0, 1635.24], ["TopMetal2", 1.0, 1596.24], ["TopMetal2", 4199.0, 1596.24], ["TopMetal2", 1.0, 1557.24], ["TopMetal2", 4199.0, 1557.24], ["TopMetal2", 1.0, 1518.24], ["TopMetal2", 4199.0, 1518.24], ["TopMetal2", 1.0, 1479.24], ["TopMetal2", 4199.0, 1479.24], ["TopMetal2", 1.0, 1440.24], ["TopMetal2", 4199.0, 1440.24], ["TopMetal2", 1.0, 1401.24], ["TopMetal2", 4199.0, 1401.24], ["TopMetal2", 1.0, 1362.24], ["TopMetal2", 4199.0, 1362.24], ["TopMetal2", 1.0, 1323.24], ["TopMetal2", 4199.0, 1323.24], ["TopMetal2", 1.0, 1284.24], ["TopMetal2", 4199.0, 1284.24], ["TopMetal2", 1.0, 1245.24], ["TopMetal2", 4199.0, 1245.24], ["TopMetal2", 1.0, 1206.24], ["TopMetal2", 4199.0, 1206.24], ["TopMetal2", 1.0, 1167.24], ["TopMetal2", 4199.0, 1167.24], ["TopMetal2", 1.0, 1128.24], ["TopMetal2", 4199.0, 1128.24], ["TopMetal2", 1.0, 1089.24], ["TopMetal2", 4199.0, 1089.24], ["TopMetal2", 1.0, 1050.24], ["TopMetal2", 4199.0, 1050.24], ["TopMetal2", 1.0, 1011.24], ["TopMetal2", 4199.0, 1011.24], ["TopMetal2", 1.0, 972.24], ["TopMetal2", 4199.0, 972.24], ["TopMetal2", 1.0, 933.24], ["TopMetal2", 4199.0, 933.24], ["TopMetal2", 1.0, 894.24], ["TopMetal2", 4199.0, 894.24], ["TopMetal2", 1.0, 855.24], ["TopMetal2", 4199.0, 855.24], ["TopMetal2", 1.0, 816.24], ["TopMetal2", 4199.0, 816.24], ["TopMetal2", 1.0, 777.24], ["TopMetal2", 4199.0, 777.24], ["TopMetal2", 1.0, 738.24], ["TopMetal2", 4199.0, 738.24], ["TopMetal2", 1.0, 699.24], ["TopMetal2", 4199.0, 699.24], ["TopMetal2", 1.0, 660.24], ["TopMetal2", 4199.0, 660.24], ["TopMetal2", 1.0, 621.24], ["TopMetal2", 4199.0, 621.24], ["TopMetal2", 1.0, 582.24], ["TopMetal2", 4199.0, 582.24], ["TopMetal2", 1.0, 543.24], ["TopMetal2", 4199.0, 543.24], ["TopMetal2", 1.0, 504.24], ["TopMetal2", 4199.0, 504.24], ["TopMetal2", 1.0, 465.24], ["TopMetal2", 4199.0, 465.24], ["TopMetal2", 1.0, 426.24], ["TopMetal2", 4199.0, 426.24], ["TopMetal2", 1.0, 387.24], ["TopMetal2", 4199.0, 387.24], ["TopMetal2", 1.0, 348.24], ["TopMetal2", 4199.0, 348.24], ["TopMetal2", 1.0, 309.24], ["TopMetal2", 4199.0, 309.24], ["TopMetal2", 1.0, 270.24], ["TopMetal2", 4199.0, 270.24], ["TopMetal2", 1.0, 231.24], ["TopMetal2", 4199.0, 231.24], ["TopMetal2", 1.0, 192.24], ["TopMetal2", 4199.0, 192.24], ["TopMetal2", 1.0, 153.24], ["TopMetal2", 4199.0, 153.24], ["TopMetal2", 1.0, 114.24], ["TopMetal2", 4199.0, 114.24], ["TopMetal2", 1.0, 75.24], ["TopMetal2", 4199.0, 75.24], ["TopMetal2", 1.0, 36.24], ["TopMetal2", 4199.0, 36.24]]
sources.VSS = [["TopMetal2", 1.0, 2038.24], ["TopMetal2", 4199.0, 2038.24], ["TopMetal2", 1.0, 1999.24], ["TopMetal2", 4199.0, 1999.24], ["TopMetal2", 1.0, 1960.24], ["TopMetal2", 4199.0, 1960.24], ["TopMetal2", 1.0, 1921.24], ["TopMetal2", 4199.0, 1921.24], ["TopMetal2", 1.0, 1882.24], ["TopMetal2", 4199.0, 1882.24], ["TopMetal2", 1.0, 1843.24], ["TopMetal2", 4199.0, 1843.24], ["TopMetal2", 1.0, 1804.24], ["TopMetal2", 4199.0, 1804.24], ["TopMetal2", 1.0, 1765.24], ["TopMetal2", 4199.0, 1765.24], ["TopMetal2", 1.0, 1726.24], ["TopMetal2", 4199.0, 1726.24], ["TopMetal2", 1.0, 1687.24], ["TopMetal2", 4199.0, 1687.24], ["TopMetal2", 1.0, 1648.24], ["TopMetal2", 4199.0, 1648.24], ["TopMetal2", 1.0, 1609.24], ["TopMetal2", 4199.0, 1609.24], ["TopMetal2", 1.0, 1570.24], ["TopMetal2", 4199.0, 1570.24], ["TopMetal2", 1.0, 1531.24], ["TopMetal2", 4199.0, 1531.24], ["TopMetal2", 1.0, 1492.24], ["TopMetal2", 4199.0, 1492.24], ["TopMetal2", 1.0, 1453.24], ["TopMetal2", 4199.0, 1453.24], ["TopMetal2", 1.0, 1414.24], ["TopMetal2", 4199.0, 1414.24], ["TopMetal2", 1.0, 1375.24], ["TopMetal2", 4199.0, 1375.24], ["TopMetal2", 1.0, 1336.24], ["TopMetal2", 4199.0, 1336.24], ["TopMetal2", 1.0, 1297.24], ["TopMetal2", 4199.0, 1297.24], ["TopMetal2", 1.0, 1258.24], ["TopMetal2", 4199.0, 1258.24], ["TopMetal2", 1.0, 1219.24], ["TopMetal2", 4199.0, 1219.24], ["TopMetal2", 1.0, 1180.24], ["TopMetal2", 4199.0, 1180.24], ["TopMetal2", 1.0, 1141.24], ["TopMetal2", 4199.0, 1141.24], ["TopMetal2", 1.0, 1102.24], ["TopMetal2", 4199.0, 1102.24], ["TopMetal2", 1.0, 1063.24], ["TopMetal2", 4199.0, 1063.24], ["TopMetal2", 1.0, 1024.24], ["TopMetal2", 4199.0, 1024.24], ["TopMetal2", 1.0, 985.24], ["TopMetal2", 4199.0, 985.24], ["TopMetal2", 1.0, 946.24], ["TopMetal2", 4199.0, 946.24], ["TopMetal2", 1.0, 907.24], ["TopMetal2", 4199.0, 907.24], ["TopMetal2", 1.0, 868.24], ["TopMetal2", 4199.0, 868.24], ["TopMetal2", 1.0, 829.24], ["TopMetal2", 4199.0, 829.24], ["TopMetal2", 1.0, 790.24], ["TopMetal2", 4199.0, 790.24], ["TopMetal2", 1.0, 751.24], ["TopMetal2", 4199.0, 751.24], ["TopMetal2", 1.0, 712.24], ["TopMetal2", 4199.0, 712.24], ["TopMetal2", 1.0, 673.24], ["TopMetal2", 4199.0, 673.24], ["TopMetal2", 1.0, 634.24], ["TopMetal2", 4199.0, 634.24], ["TopMetal2", 1.0, 595.24], ["TopMetal2", 4199.0, 595.24], ["TopMetal2", 1.0, 556.24], ["TopMetal2", 4199.0, 556.24], ["TopMetal2", 1.0, 517.24], ["TopMetal2", 4199.0, 517.24], ["TopMetal2", 1.0, 478.24], ["TopMetal2", 4199.0, 478.24], ["TopMetal2", 1.0, 439.24], ["TopMetal2", 4199.0, 439.24], ["TopMetal2", 1.0, 400.24], ["TopMetal2", 4199.0, 400.24], ["TopMetal2", 1.0, 361.24], ["TopMetal2", 4199.0, 361.24], ["TopMetal2", 1.0, 322.24], ["TopMetal2", 4199.0, 322.24], ["TopMetal2", 1.0, 283.24], ["TopMetal2", 4199.0, 283.24], ["TopMetal2", 1.0, 244.24], ["TopMetal2", 4199.0, 244.24], ["TopMetal2", 1.0, 205.24], ["TopMetal2", 4199.0, 205.24], ["TopMetal2", 1.0, 166.24], ["TopMetal2", 4199.0, 166.24], ["TopMetal2", 1.0, 127.24], ["TopMetal2", 4199.0, 127.24], ["TopMetal2", 1.0, 88.24], ["TopMetal2", 4199.0, 88.24], ["TopMetal2", 1.0, 49.24], ["TopMetal2", 4199.0, 49.24]]
