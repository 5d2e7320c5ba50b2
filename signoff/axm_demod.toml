# Axminster-DEMOD sign-off configuration, following the implementation

include = "signoff/axm_demod.limits.toml"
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

# Crossings between the clock domains
[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_dec_n", "rst_reg_n"]
modes  = ["plan_a", "plan_b"]
reason = "asynchronous reset inputs, released through a reset synchronizer in each domain"

[[crossing]]
scheme = "synchroniser"
from   = ["u_reg_port.*", "u_csr.*"]
modes  = ["plan_a", "plan_b"]
reason = "four-phase register handshake: request and acknowledge through two-flop synchronizers"

[[crossing]]
scheme = "synchroniser"
from   = ["u_output_buffer.*"]
modes  = ["plan_a", "plan_b"]
reason = "output FIFO Gray pointers between core_clk and dec_clk"

[[crossing]]
scheme = "synchroniser"
from   = ["u_clock_reset.*"]
modes  = ["plan_a", "plan_b"]
reason = "plan select and branch enables of the plan mux, and in-reset status of each domain"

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
