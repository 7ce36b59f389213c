# Anguilla-OCC sign-off, base revision

include = "signoff/anguilla_occ.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/ihp-sg13g2/anguilla_occ/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/anguilla_occ/final/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/anguilla_occ/final/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["flow/constraints/anguilla_occ.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc = ["flow/constraints/anguilla_occ.sdc"]
vars = { MODE = "shift" }

# Reset synchronizers
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "mem_rst_n"]
modes = ["func"]
reason = "both resets are asserted asynchronously and released through occ_reset_sync"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "mem_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers so that the tester controls reset directly"

# Constant outputs
[[allow]]
what = "constant_output"
names = ["fetch_req_addr[0]", "fetch_req_addr[1]", "fetch_req_addr[2]", "fetch_req_addr[3]", "fetch_req_addr[4]", "fetch_req_addr[5]", "res_data[91]"]
reason = "a window request is aligned to 64 bytes, so its six low address bits are 0, and res_data[91] is reserved and 0"

# Scan is added in the layout
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*", "scan_mem_in", "scan_mem_out"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL declares the ports and ties the outputs low"

# Frame number wrap after frames without band blocks
# design.json already has the twelve runs that the bench allows.
[[extra_bench]]
top = "anguilla_occ_tb"
files = ["tb/anguilla_occ_tb.sv"]
plusargs = ["+test=wrap"]

# Beats of every unknown kind before, inside and after the rows of a frame
[[extra_bench]]
top = "anguilla_occ_tb"
files = ["tb/anguilla_occ_tb.sv"]
plusargs = ["+test=kinds"]

[power]
mode = "func"
workload = "test=workload"
