include = "signoff/huacho_ccf.limits.toml"
design = "design.json"
# The extra DRC rules below need more than the usual time-outs.
patience = 4

[files]
synth = "build/flow/results/ihp-sg13g2/huacho_ccf/base/1_2_yosys.v"
def = "build/flow/results/ihp-sg13g2/huacho_ccf/base/6_final.def"
odb = "build/flow/results/ihp-sg13g2/huacho_ccf/base/6_final_signoff.odb"
gds = "build/flow/results/ihp-sg13g2/huacho_ccf/base/huacho_ccf.gds"

# The kit's extra DRC rules run in every sign-off run, and so in make
# signoff, although a release run above 10,000 cells leaves them out. With
# them, drc took 6,167 s on the chip GDS of commit 3add77a at a patience
# of 4, with up to six deck parts of up to 6 GB each side by side (run
# record "Extra DRC rules and the antenna deck on the chip GDS").
[decks]
extra_rules = true

# kit corners, with the pad cells' Liberty beside the standard cells'
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc", "constraints/func_reset.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]

# Every SRAM accessed on each cycle, which the specification's virus case
# asks for and no legal traffic reaches. Each instance is charged its
# datasheet energy per access at the typical corner, once per port at
# 115 MHz, on top of the macro power that the workload's own activity gives.
[power]
macro_mw.RM_IHPSG13_1P_256x16_c2_bm_bist = 2.336
macro_mw.RM_IHPSG13_1P_256x32_c2_bm_bist = 4.339
macro_mw.RM_IHPSG13_1P_256x64_c2_bm_bist = 8.344
macro_mw.RM_IHPSG13_2P_512x32_c2_bm_bist = 10.950

# result pads into the board's 10 pF, beyond their Liberty limit of 2.6 pF but inside their tables (30 pF)
[[timing.macro_pin]]
name = ["u_pad_result_clk/pad", "u_pad_result_valid/pad", "u_pad_result_data_*/pad"]
reason = "the interface drives a 10 pF board load, which the output pad's delay tables cover up to 30 pF"

# scan flops are swapped in after the floorplan and stitched after global placement and again after the clock tree
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
stage = "layout"
reason = "the chains exist only after layout and leave on the result pads, which scan_mode hands to them, so both are held low to compare the functional design"

# clock-domain crossings: link receivers and core
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_link_rx_a.u_fifo.write_gray_q", "u_core.u_link_rx_a.u_fifo.read_gray_q", "u_core.u_link_rx_b.u_fifo.write_gray_q", "u_core.u_link_rx_b.u_fifo.read_gray_q"]
reason = "Gray-coded FIFO pointers, each bit through its own two-flop synchronizer in the other domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_link_rx_a.overflow_count_gray", "u_core.u_link_rx_a.error_count_gray", "u_core.u_link_rx_b.overflow_count_gray", "u_core.u_link_rx_b.error_count_gray"]
reason = "Gray-coded link error counts, which step by one, synchronized bit by bit into the core for the status record"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_link_rx_a.u_fifo.g_entry[*].entry_data", "u_core.u_link_rx_b.u_fifo.g_entry[*].entry_data"]
to = ["u_core.u_link_rx_a.u_fifo.read_data", "u_core.u_link_rx_b.u_fifo.read_data"]
reason = "FIFO words, written on the edge that moves the write pointer past them, and read only once the synchronized copy of that pointer has arrived, two read cycles or more later"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_test_ctrl.u_reset_core.stage2_q"]
gated_by = ["bist_mode", "scan_mode"]
reason = "the core domain's release, synchronized into each link domain so that a link leaves reset after the core; BIST holds the links in reset through the mode pins"

[[crossing]]
scheme = "synchroniser"
from = ["bist_mode"]
to = ["u_core.u_test_ctrl.u_reset_link_a.stage1_q", "u_core.u_test_ctrl.u_reset_link_b.stage1_q"]
reason = "the mode pin holds the link domains in reset during BIST; it changes only while rst_n is low and reaches each link domain only through its reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "bist"]
reason = "asserted asynchronously in every domain and released through each domain's own two-flop synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift", "capture"]
reason = "in scan modes every reset comes straight from the pad, past the synchronizers, and the pad is timed against core_clk like the other test pins"
