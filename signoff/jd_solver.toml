include = ["signoff/jd_solver.limits.toml", "signoff/jd_solver.sources.toml"]
design = "design.json"

[files]
synth = "build/flow/synth.v"
odb = "build/flow/final.odb"
gds = "build/flow/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["flow/constraints/jd_solver_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/jd_solver_shift.sdc"]

# PORTS
# Budgets of the ports that the specification leaves to the implementation: scan, clocks and resets
# in functional use, and every port in scan shift, where the tester holds the functional ports.
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 4.0]
driver = "sg13g2_buf_2"

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 4.0]
load_ff = 20

[[timing.port]]
name = "clk*"
driver = "sg13g2_buf_8"

[[timing.port]]
name = "rst*"
modes = ["func"]
driver = "sg13g2_buf_2"

[[timing.port]]
name = "s_axis_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "m_axis_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "sg13g2_buf_2"
load_ff = 40

[[timing.port]]
name = "cfg_*"
modes = ["shift"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "rst*"
modes = ["shift"]
input_ns = [0.0, 10.0]
driver = "sg13g2_buf_2"

# MACROS
[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the flops after the floorplan and the chains are stitched after global placement; the RTL leaves scan_in unread and drives scan_out low"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from clk_cfg flops to clk flops"

# POWER
[power]
mode = "func"
workload = "test=workload"
from_ns = "full_start_ns"
to_ns = "full_end_ns"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_register_port.apply_request", "u_register_port.apply_acknowledge", "u_register_port.status_request", "u_register_port.status_acknowledge"]
modes = ["func"]
reason = "request and acknowledge of the apply and status handshakes, each through a two-flop jd_sync"

[[crossing]]
scheme = "qualified"
from = ["u_register_port.transfer_set"]
to = ["start_k", "u_register_port.pending_set"]
modes = ["func"]
reason = "the applied configuration is held in clk_cfg until the acknowledge returns and is taken in clk on the synchronised request"

[[crossing]]
scheme = "qualified"
from = ["u_register_port.status_snapshot"]
to = ["u_register_port.status_copy"]
modes = ["func"]
reason = "the status snapshot is held in clk until the acknowledge returns and is taken in clk_cfg on the synchronised request"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asserted asynchronously and released through a jd_reset_sync in each domain that it reaches"

[[crossing]]
scheme = "reset"
from = ["rst_cfg_n"]
modes = ["func"]
reason = "asserted asynchronously and released through a jd_reset_sync in each domain that it reaches"

# FAULTS
# The floorplan check is seen to fail on a placed database with a factor bank turned away from the
# logic and a scan output moved to the north edge.
[[fault]]
name = "turned_bank"
build = "DAMAGED_FROM=build/flow/place.odb DAMAGED_TO=build/flow/place.odb openroad -no_init -exit scripts/damage_floorplan.tcl"
command = "make check-floorplan CHECKED_ODB=./build/flow/place.odb"
says = "FAIL  macro/u_factor_bank_0.u_macro"
needs = ["build/flow/place.odb"]
