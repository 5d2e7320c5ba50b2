# Axminster-DEMOD sign-off configuration, following the implementation

include = ["signoff/axm_demod.limits.toml", "signoff/axm_demod.feed.toml"]
design  = "design.json"

[files]
synth = "build/axm_demod/synth/axm_demod.v"
def   = "build/axm_demod/final/axm_demod.def"
gds   = "build/axm_demod/final/axm_demod.gds"

# SRAMs, with the kit's views
[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# Modes on one layout
[[mode]]
name = "plan_a"
sdc  = ["constraints/plan_a.sdc"]

[[mode]]
name = "plan_b"
sdc  = ["constraints/plan_b.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# Hand-off views (LEF, Liberty, SDC), committed as make handoff builds them
# from the layout
[[rebuilt]]
committed = "views/*"
built     = "build/axm_demod/handoff/views/*"

# The kit's main rules. The command leaves the extra rules out of every run
# of a block over 10,000 cells, the release run too, so they run on their own
# from a copy of this file with extra_rules set (run record of the final
# sign-off).
[decks]
extra_rules = false

# Scan flops, chains and their ports come with the layout; functional mode
# holds the scan enable low.
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after placement"

# Power on the workload's activity. The feed points under the chip's TopMetal2
# straps are written to the included feed file by make feed-points.

# Crossings between the clock domains
[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_dec_n", "rst_reg_n"]
reason = "asynchronous reset pins, released through a reset synchronizer in each domain"

[[crossing]]
scheme = "reset"
from   = ["u_clock_reset.u_core_reset_sync.stage_2", "u_clock_reset.u_dec_reset_sync.stage_2", "u_clock_reset.u_reg_reset_sync.stage_2"]
reason = "a domain's own reset, caught in each neighbouring clock by a reset synchronizer for the in-reset status"

[[crossing]]
scheme = "synchroniser"
from   = ["u_reg_port.plan_select", "u_clock_reset.u_plan_mux.enable_a", "u_clock_reset.u_plan_mux.enable_b"]
reason = "plan select into each branch of the plan mux, branch enables between the branches and back to the register port"

[[crossing]]
scheme = "synchroniser"
from   = ["u_reg_port.core_req_q", "u_csr.core_ack", "u_csr.irq_core"]
reason = "four-phase register handshake, whose acknowledge also stays high while the core drops an access that a register port reset cut, and the interrupt level"

[[crossing]]
scheme = "synchroniser"
from   = ["u_clock_reset.u_core_status_sync_reg.stage_2"]
reason = "the register port's view of the core reset, returned to the core registers, which serve no request after a core reset until the port has seen it begin and end"

[[crossing]]
scheme = "qualified"
from   = ["u_reg_port.core_we_q", "u_reg_port.core_addr_q", "u_reg_port.core_wdata_q", "u_csr.core_rdata"]
reason = "write flag, address and data, which have no reset and are loaded only in idle, a reg_clk cycle or more after the request fell, and read data, loaded as the acknowledge rises and held until the next access"

[[crossing]]
scheme = "synchroniser"
from   = ["u_output_buffer.u_write.write_gray", "u_output_buffer.u_read.read_gray", "u_output_buffer.u_write.desc_write_gray", "u_output_buffer.u_read.desc_read_gray", "u_output_buffer.u_write.flush_request", "u_output_buffer.u_read.flush_ack"]
reason = "output FIFO Gray pointers and the flush handshake between core_clk and dec_clk"

[[crossing]]
scheme = "qualified"
from   = ["u_output_buffer.u_desc_fifo.g_entry[*].entry_q"]
reason = "descriptor words, read only behind the synchronized write pointer"

# Port drivers and loads
[[timing.port]]
name   = ["clk_a", "clk_b", "dec_clk", "reg_clk", "scan_clk", "rst_core_n", "rst_dec_n", "rst_reg_n"]
driver = "sg13g2_buf_8"

[[timing.port]]
name   = ["ch_*", "dec_ready", "reg_req", "reg_we", "reg_addr*", "reg_wdata*", "scan_mode", "scan_en", "scan_in*"]
driver = "sg13g2_buf_2"

[[timing.port]]
name    = ["dec_valid", "dec_llr*", "dec_desc*", "scan_out*"]
load_ff = 20

[[timing.port]]
name    = ["reg_ack", "reg_rdata*", "reg_irq"]
load_ff = 50

# Tester budgets in shift, a fifth of the scan_clk period
[[timing.port]]
name     = ["ch_*", "dec_ready", "reg_req", "reg_we", "reg_addr*", "reg_wdata*", "scan_in*"]
modes    = ["shift"]
input_ns = [0.0, 8.0]

[[timing.port]]
name      = ["dec_valid", "dec_llr*", "dec_desc*", "reg_ack", "reg_rdata*", "reg_irq", "scan_out*"]
modes     = ["shift"]
output_ns = [0.0, 8.0]

# Coverage
[[coverage.exclude]]
module = "reg_port"
text   = ["default: begin"]
reason = "the access sequencer's state register only ever loads its five named codes, so the default arm of its case is unreachable"
