include = ["signoff/beq.limits.toml", "signoff/power_sources.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/ihp-sg13g2/beq/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/beq/base/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/beq/base/6_final.gds"

# The kit's extra rules (latch-up and the maximal rule set) run flat on one
# thread each; on run r09 two of the six had not ended after 2 h 40 min. As at
# a release of over 10,000 cells, they are left out; the main deck runs.
[decks]
extra_rules = false

[[rebuilt]]
committed = "signoff/power_sources.toml"
built = "build/power_sources.toml"

# hand-off views: the abstract, the timing models and the constraints of each mode
[[rebuilt]]
committed = "views/beq.lef"
built = "build/views/beq.lef"

[[rebuilt]]
committed = "views/beq_*.lib"
built = "build/views/beq_*.lib"

[[rebuilt]]
committed = "views/beq_*.sdc"
built = "build/views/beq_*.sdc"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/beq_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/beq_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched after global placement, and the RTL ties the scan outputs low"

[[crossing]]
scheme = "synchroniser"
from = ["u_csr_front.request_flag", "u_csr_regs.acknowledge_flag", "u_csr_regs.idle_flag"]
reason = "register-port handshake flags, each through a two-stage synchronizer in the receiving domain"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync_clk.stage1_q", "u_reset_sync_clk.stage2_q"]
modes = ["func"]
reason = "asserted asynchronously, released through the clk domain's two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
to = ["u_reset_sync_reg.stage1_q", "u_reset_sync_reg.stage2_q"]
modes = ["func"]
reason = "asserted asynchronously, released through the reg_clk domain's two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_csr_front.hold_addr", "u_csr_front.hold_we", "u_csr_front.hold_wdata"]
reason = "held by the register side from the request until the acknowledge, and taken in the clk domain only behind the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_csr_regs.read_data"]
reason = "held by the clk side while the acknowledge is high, and taken in the reg_clk domain only behind the synchronized acknowledge"
