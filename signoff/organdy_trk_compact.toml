# Compact derivative of the top: the same netlist, constraints and partitions in
# the 64-element panel's slot, judged at the base grade alone
include = "signoff/organdy_trk_compact.limits.toml"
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
def = "build/pnr/organdy_trk_compact/final.def"
gds = "build/pnr/organdy_trk_compact/final.gds"

# The testbench must fail where the weight hold is ignored or seen one cycle late
[[fault]]
patch = "tests/faults/whold_ignored.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/whold_late.patch"
fails = "bench"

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
vars = { TRK_GRADE = "base" }

[[mode]]
name = "trk_off"
sdc = ["constraints/organdy_trk/trk_off.sdc"]
vars = { TRK_GRADE = "base" }

[[mode]]
name = "shift"
sdc = ["constraints/organdy_trk/shift.sdc"]
vars = { TRK_GRADE = "base" }

# Partitions and their SRAMs
# The partition is judged by its base-grade run, the same as the base
# outline's: one partition layout serves both outlines.
[[macro]]
name = "trk_part"
lef = "$part_views/trk_part.lef"
gds = "$part_views/final.gds"
lib = { slow = "$part_slow_lib", typical = "$part_typical_lib", fast = "$part_fast_lib" }
report = "build/signoff/trk_part/report.json"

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
# Each rail enters at four TopMetal2 taps, two on the north edge and two on
# the south, where the chip brings its supplies. Each tap's pin spans the
# margin from the core to the die's edge, and the chip's feed is a source at
# its middle, 1 um inside the edge. The lists are written by
# scripts/supply_sources.py from the top's placed DEF.
[power]
sources.VDD = [["TopMetal2", 1287.84, 2099.0], ["TopMetal2", 1611.36, 2099.0], ["TopMetal2", 1287.84, 1.0], ["TopMetal2", 1611.36, 1.0]]
sources.VDD_TRK = [["TopMetal2", 578.16, 2099.0], ["TopMetal2", 2321.04, 2099.0], ["TopMetal2", 578.16, 1.0], ["TopMetal2", 2321.04, 1.0]]
sources.VSS = [["TopMetal2", 1126.08, 2099.0], ["TopMetal2", 1773.12, 2099.0], ["TopMetal2", 1126.08, 1.0], ["TopMetal2", 1773.12, 1.0]]
