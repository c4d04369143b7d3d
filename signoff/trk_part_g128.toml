include = "signoff/trk_part_g128.limits.toml"
design = "designs/trk_part_g128.json"

# The partition at the 128 MHz grade: the same layout files as the base
# grade's configuration, judged with the grade's constraints in every mode

[files]
synth = "build/synth/trk_part/synth.v"
def = "build/pnr/trk_part/final.def"
gds = "build/pnr/trk_part/final.gds"

# Kit views that the layout is made with
# The layout takes its technology and cell LEF from the kit itself, whose via
# rules and TopMetal1 pitch differ from the flow platform's copy.
[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"]

# Decks
# The partition is filled on every layer, TopMetal2 between the lanes of the
# top's straps, so the kit's density rules hold for it alone.
[decks]
density = true

# Modes
[[mode]]
name = "func"
sdc = ["constraints/trk_part/func.sdc"]
vars = { TRK_GRADE = "g128" }

[[mode]]
name = "shift"
sdc = ["constraints/trk_part/shift.sdc"]
vars = { TRK_GRADE = "g128" }

# Sample buffer and history
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
lef = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
lef = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef"

# Port budgets: the top gets 4.96 ns of each cycle for its register, wires
# and repeaters (5.5 ns at 8.680 ns, scaled with the period)
[[timing.port]]
name = ["smp_*", "rd_*", "win_mu", "ref_*"]
modes = ["func"]
input_ns = [0.0, 4.96]

[[timing.port]]
name = ["acc_*"]
modes = ["func"]
output_ns = [0.0, 4.96]

[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["func", "shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
driver = "sg13g2_buf_4"
load_ff = 15.0

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "every register becomes its scan twin after the floorplan, and four chains, stitched by location after the first placement, replace the RTL's tied scan outputs"

# Reset
[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizer, so that the tester drives every reset pin from rst_n"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
reason = "the sequencer's partition reset, asserted at once and released through the partition's two-flop synchronizer"
