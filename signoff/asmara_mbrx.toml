include = "signoff/asmara_mbrx.limits.toml"
design = "design.json"

[files]
synth = "build/asmara_mbrx/synth.v"
def = "build/asmara_mbrx/final.def"
gds = "build/asmara_mbrx/final.gds"

# GOALS
# Workload power 20% below release 1.1 (79.54 mW in run signoff_5), by clock gating
[[goal]]
figure = "power_mw"
max = 63.6

# Die set by the pad ring once the constant and equal registers are gone (plan, "Die and core size")
[[goal]]
figure = "die_area_um2"
max = 6325225

# PAD RING VIEWS
# The kit's cell views and those of its pads and bond pads
[platform]
lef = ["$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef",
       "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef"]
gds = ["$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds", "$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_io.gds",
       "$FLOW_HOME/platforms/ihp-sg13g2/gds/bondpad_70x70.gds"]
netlist = ["$FLOW_HOME/platforms/ihp-sg13g2/cdl/sg13g2_stdcell.cdl", "$FLOW_HOME/platforms/ihp-sg13g2/cdl/sg13g2_io.cdl"]

# CORNERS
# The pad ring's Liberty of each corner
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mbist.sdc"]

# MACROS
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
model = "tb/sram_models.sv"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"
model = "tb/sram_models.sv"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = "tb/sram_models.sv"

# BOARD AND TESTER
[[timing.port]]
name = ["host_tx_data*", "host_tx_valid", "host_rx_ready", "host_clk"]
load_ff = 10000

[[timing.port]]
name = ["jtag_tdo"]
load_ff = 9000                    # the tri-state pad's tables end at 10 pF, its own pin included

[[timing.port]]
name = ["host_clk"]
modes = ["func", "mbist"]
output_ns = [0.0, 40.0]           # EXTEST, read on TCK like jtag_tdo

[[timing.port]]
name = ["scan_en", "rst_n", "smp_clk", "smp_sync", "smp_i*", "smp_q*", "host_rx_data*", "host_rx_valid", "host_tx_ready"]
modes = ["shift"]
input_ns = [0.0, 10.0]            # tester, a quarter of the 40 ns shift period

[[timing.port]]
name = ["host_tx_data*", "host_tx_valid", "host_rx_ready", "host_clk"]
modes = ["shift"]
output_ns = [0.0, 10.0]

# PADS
[[timing.macro_pin]]
name = ["u_pad_host_tx_data_*/pad", "u_pad_host_tx_valid/pad", "u_pad_host_rx_ready/pad", "u_pad_host_clk/pad", "u_pad_jtag_tdo/pad"]
reason = "the board's load (10 pF on every output, 9 pF on jtag_tdo) lies above the output pads' Liberty limits, inside their tables"

# CROSSINGS
# Boundary scan first, so that its capture of the reset pad is not taken for a reset crossing
[[crossing]]
scheme = "static"
from = ["clk", "rst_n", "test_mode", "scan_en", "smp_clk", "smp_sync", "smp_i", "smp_q", "host_rx_data", "host_rx_valid", "host_tx_ready"]
to = ["u_bsr/chain"]
reason = "the boundary-scan cells sample pads that the tester holds still in SAMPLE and EXTEST"

[[crossing]]
scheme = "static"
from = ["u_core/u_host/u_tx/host_tx_data", "u_core/u_host/u_tx/host_tx_valid", "u_core/u_host/u_rx/host_rx_ready", "u_core/u_clocks/host_phase"]
to = ["u_bsr/chain"]
reason = "the boundary-scan cells sample the core's host outputs and host clock only while the TAP holds the core still"

[[crossing]]
scheme = "static"
from = ["u_bsr/drive", "u_tap/extest"]
to = ["host_tx_data", "host_tx_valid", "host_rx_ready", "host_clk"]
reason = "EXTEST drives the host pads from the update cells, and the tester reads them on TCK"

[[crossing]]
scheme = "static"
from = ["u_core/u_clocks/host_phase"]
to = ["host_clk"]
reason = "the divided clock leaves on host_clk, which is timed against TCK only for EXTEST"

[[crossing]]
scheme = "synchroniser"
from = ["u_core/u_sample_in/u_fifo/write_gray", "u_core/u_sample_in/u_fifo/read_gray"]
reason = "Gray pointers of the sample FIFO, one bit a synchroniser"

[[crossing]]
scheme = "qualified"
from = ["u_core/u_sample_in/u_fifo/storage"]
reason = "FIFO words, read only under the synchronised write pointer"

[[crossing]]
scheme = "synchroniser"
from = ["u_tap/bist_select", "u_tap/bist_start"]
reason = "BIST select level and start toggle from the TAP"

[[crossing]]
scheme = "synchroniser"
from = ["u_core/u_mbist/done", "u_core/u_mbist/fail_any", "u_core/u_mbist/fail_macro", "u_core/u_mbist/running"]
reason = "BIST status, one synchroniser a bit, read by the TAP only once done has held still"

[[crossing]]
scheme = "reset"
from = ["rst_n", "u_core/u_mbist/bist_hold"]
modes = ["func", "mbist"]
reason = "the reset pad, and the BIST hold that joins it, reach each domain through its reset synchroniser"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "test mode bypasses the reset synchronisers, so that scan owns every reset pin"

[[crossing]]
scheme = "other"
from = ["jtag_trst_n"]
reason = "TRST is released with TMS high, so the TAP stays in Test-Logic-Reset whichever TCK edge sees it"

[[crossing]]
scheme = "static"
from = ["test_mode", "scan_en"]
reason = "test controls, set before the clocks start and held"

# SUPPLY
# The middle of each core supply pad's feed strap, on the die of 2515 um, as scripts/supply_sources.py
# prints them from the placed design
[power]
sources.VDD = [["TopMetal2", 304.4, 1204.0], ["TopMetal2", 383.0, 304.4], ["TopMetal2", 424.0, 2210.0],
               ["TopMetal2", 1880.0, 2210.0], ["TopMetal2", 2008.0, 304.4], ["TopMetal2", 2210.7, 2063.0]]
sources.VSS = [["TopMetal2", 318.7, 1292.0], ["TopMetal1", 528.0, 318.6], ["TopMetal1", 648.0, 2195.8],
               ["TopMetal1", 2088.0, 2195.8], ["TopMetal1", 2148.0, 318.6], ["TopMetal2", 2196.4, 2148.0]]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
stage = "layout"
reason = "the layout flow swaps the flops for scan flops and stitches eight chains after synthesis"
