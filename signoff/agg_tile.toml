include = "signoff/agg_tile.limits.toml"
design = "designs/agg_tile.json"
# The tile holds the spine and the layouts of four partitions: every tool
# gets three times its default time-out.
patience = 3

[files]
synth = "build/agg_tile/1_synth.v"
odb = "build/agg_tile/final.odb"
gds = "build/agg_tile/final.gds"

# MACROS
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.v"]

# HARDENED PARTITION
[[macro]]
name = "agg_part"
lef = "build/agg_part/views/agg_part.lef"
gds = "build/agg_part/final.gds"
lib = { slow = "build/agg_part/views/agg_part_slow.lib", typical = "build/agg_part/views/agg_part_typical.lib", fast = "build/agg_part/views/agg_part_fast.lib" }

# MODES
[[mode]]
name = "func"
sdc = ["constraints/agg_tile.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/agg_tile.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/agg_tile.sdc"]

# PORTS OUTSIDE THE SPECIFICATION'S MODES
# In shift the AXI and AHB-Lite ports keep their functional budgets against
# clk_core. Outside shift the scan pins carry nothing that is read (interface
# document, section Test mode), so they have no budget there: the SDC bounds
# them by a maximum delay without clock latency, with no hold relation.
[[timing.port]]
name = "m_axi_*"
modes = ["shift"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.530]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [0.0, 1.1]
output_ns = [0.0, 1.1]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 8

[[timing.port]]
name = "irq"
modes = ["shift"]
output_ns = [0.0, 1.1]
load_ff = 8

# Outside shift scan_en reaches no register, since the scan flops' shift
# enable is scan_en AND test_mode, and the SDC keeps its shift budget of 40%
# of the period from the clock reference.
[[timing.port]]
name = "scan_en"
modes = ["func", "bist"]
input_ns = [0.0, 0.4704]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "scan_*"
modes = ["func", "bist"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 8

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"

# SCAN
[[inserted]]
hold = { scan_en = 0, "u_part*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every spine flop for its scan twin after synthesis and stitches by location a segment of spine flops ahead of each partition chain, and chains 16 to 19 through the rest; so each partition's scan_in pins are driven from the end of its segment in the layout and from the tile's scan_in ports in the RTL. They are the partitions' scan data inputs, which a partition selects only while its scan_en pin is 1. The flow drives the partitions' scan_en pins, like the spine's scan flops, from scan_en AND test_mode, so with scan_en held at 0 they are held too; scripts/scan_shift shifts every chain through the segments and partitions"

# FIXED PORTS
# The interface specification (section AXI4 manager) fixes these fields:
# 32-byte beats (size 5), INCR bursts, cache 0011, protection 000, and every
# write with ID 0, two beats (awlen 1) and every byte strobe set.
[[allow]]
what = "constant_output"
names = ["m_axi_arburst", "m_axi_arcache", "m_axi_arprot", "m_axi_arsize",
         "m_axi_awburst", "m_axi_awcache", "m_axi_awid", "m_axi_awlen", "m_axi_awprot",
         "m_axi_awsize", "m_axi_wstrb"]
reason = "the interface specification fixes the burst type, beat size, cache and protection attributes, the write ID, the write length and the byte strobes"

[[allow]]
what = "unread_input"
names = ["m_axi_bid", "ahb_htrans[0]"]
reason = "every write uses ID 0, so the response ID carries nothing; the AHB-Lite subordinate takes a transfer on htrans[1] alone (NONSEQ and SEQ alike, IDLE and BUSY alike), as it has no burst state"

# CROSSINGS

[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["rst_core_n", "rst_fabric_n"]
reason = "in shift both domains run on clk_core and the resets are held off by the tester"

[[crossing]]
scheme = "other"
from = ["rst_fabric_n"]
to = ["u_ahb_regs.ahb_hreadyout", "u_ahb_regs.irq"]
reason = "the fabric reset pin clears the hreadyout and irq port flops asynchronously, so both outputs fall at once. At release the synchronized fabric reset still holds their inputs low for at least three cycles, so a late release cannot change them"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_fabric_n"]
reason = "each reset pin reaches only its reset synchronizers, the asynchronous forcing of the AXI valids and readies after their port flops, and the hreadyout and irq port flops"

[[crossing]]
scheme = "synchroniser"
from = ["*start_toggle*", "*bist_toggle*"]
to = ["*u_command_sync*stage1*"]
reason = "start and BIST toggles from the fabric registers into the core controller"

[[crossing]]
scheme = "synchroniser"
from = ["*done_toggle*", "*bist_done_toggle*", "*core_busy*", "*core_bist_busy*", "*cache_valid*"]
to = ["*u_status_sync*stage1*"]
reason = "run and BIST status from the core controller into the fabric registers"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_regs.mode", "u_ahb_regs.num_rows", "u_ahb_regs.row_ptr_low", "u_ahb_regs.row_ptr_high",
        "u_ahb_regs.edge_low", "u_ahb_regs.edge_high", "u_ahb_regs.feat_low", "u_ahb_regs.feat_high",
        "u_ahb_regs.feat_stride_high", "u_ahb_regs.out_low", "u_ahb_regs.out_high", "u_ahb_regs.out_stride_high",
        "u_ahb_regs.keep_cache"]
to = ["u_core_ctrl.cfg_*", "u_core_ctrl.run_invalidate"]
gated_by = ["u_core_ctrl.u_command_sync.data_out[1]"]
reason = "the core copies the run configuration only when the synchronized start toggle changes. From the accepted start until the run's done toggle comes back, the fabric answers configuration writes with ERROR, and keep_cache changes only with the start toggle, so every bit is stable for at least two core cycles before the copy. A reset of either domain stops the core from taking a start before the fabric can change a register"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_regs.bist_macro"]
to = ["u_core_ctrl.bist_select", "u_core_ctrl.cache_valid"]
gated_by = ["u_core_ctrl.u_command_sync.data_out[0]"]
reason = "the core reads the macro number only when the synchronized BIST toggle changes. The fabric writes it only with that toggle, and refuses another BIST start until the done toggle returns"

[[crossing]]
scheme = "qualified"
from = ["u_core_ctrl.run_error", "u_core_ctrl.run_cycles", "u_core_ctrl.run_macs"]
to = ["u_ahb_regs.status_error", "u_ahb_regs.cycles_copy", "u_ahb_regs.macs_copy"]
gated_by = ["u_ahb_regs.u_status_sync.data_out[4]"]
reason = "the fabric copies the run results only when the synchronized done toggle changes. They take their last value in the cycle the toggle changes and hold it until the next start, which the fabric sends only after the copy"

[[crossing]]
scheme = "qualified"
from = ["u_mbist.fail", "u_mbist.cycles"]
to = ["u_ahb_regs.status_bist_fail", "u_ahb_regs.bist_cycles_copy"]
gated_by = ["u_ahb_regs.u_status_sync.data_out[3]"]
reason = "the fabric copies the BIST result only when the synchronized BIST done toggle changes. The result settles a cycle before the toggle changes and holds until the next BIST start, which the fabric sends only after the copy"

# POWER
# Bumps at a 50 um pitch for each rail, VDD and VSS staggered by 25 um, each
# on an M9 strap of its rail.
[power]
sources.VDD = [
  ["M9", 8.48, 25.0], ["M9", 58.48, 25.0], ["M9", 108.48, 25.0], ["M9", 158.48, 25.0], ["M9", 208.48, 25.0],
  ["M9", 258.48, 25.0], ["M9", 308.48, 25.0], ["M9", 358.48, 25.0], ["M9", 408.48, 25.0], ["M9", 458.48, 25.0],
  ["M9", 508.48, 25.0], ["M9", 558.48, 25.0], ["M9", 8.48, 75.0], ["M9", 58.48, 75.0], ["M9", 108.48, 75.0],
  ["M9", 158.48, 75.0], ["M9", 208.48, 75.0], ["M9", 258.48, 75.0], ["M9", 308.48, 75.0], ["M9", 358.48, 75.0],
  ["M9", 408.48, 75.0], ["M9", 458.48, 75.0], ["M9", 508.48, 75.0], ["M9", 558.48, 75.0], ["M9", 8.48, 125.0],
  ["M9", 58.48, 125.0], ["M9", 108.48, 125.0], ["M9", 158.48, 125.0], ["M9", 208.48, 125.0], ["M9", 258.48, 125.0],
  ["M9", 308.48, 125.0], ["M9", 358.48, 125.0], ["M9", 408.48, 125.0], ["M9", 458.48, 125.0], ["M9", 508.48, 125.0],
  ["M9", 558.48, 125.0], ["M9", 8.48, 175.0], ["M9", 58.48, 175.0], ["M9", 108.48, 175.0], ["M9", 158.48, 175.0],
  ["M9", 208.48, 175.0], ["M9", 258.48, 175.0], ["M9", 308.48, 175.0], ["M9", 358.48, 175.0], ["M9", 408.48, 175.0],
  ["M9", 458.48, 175.0], ["M9", 508.48, 175.0], ["M9", 558.48, 175.0],
]
sources.VSS = [
  ["M9", 31.08, 50.0], ["M9", 81.08, 50.0], ["M9", 131.08, 50.0], ["M9", 181.08, 50.0], ["M9", 231.08, 50.0],
  ["M9", 281.08, 50.0], ["M9", 331.08, 50.0], ["M9", 381.08, 50.0], ["M9", 431.08, 50.0], ["M9", 481.08, 50.0],
  ["M9", 531.08, 50.0], ["M9", 581.08, 50.0], ["M9", 31.08, 100.0], ["M9", 81.08, 100.0], ["M9", 131.08, 100.0],
  ["M9", 181.08, 100.0], ["M9", 231.08, 100.0], ["M9", 281.08, 100.0], ["M9", 331.08, 100.0], ["M9", 381.08, 100.0],
  ["M9", 431.08, 100.0], ["M9", 481.08, 100.0], ["M9", 531.08, 100.0], ["M9", 581.08, 100.0], ["M9", 31.08, 150.0],
  ["M9", 81.08, 150.0], ["M9", 131.08, 150.0], ["M9", 181.08, 150.0], ["M9", 231.08, 150.0], ["M9", 281.08, 150.0],
  ["M9", 331.08, 150.0], ["M9", 381.08, 150.0], ["M9", 431.08, 150.0], ["M9", 481.08, 150.0], ["M9", 531.08, 150.0],
  ["M9", 581.08, 150.0],
]
