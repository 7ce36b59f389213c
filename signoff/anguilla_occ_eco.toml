# Anguilla-OCC sign-off, band threshold revision

include = "signoff/anguilla_occ.limits.toml"
design = "eco/design.json"
patience = 4

[files]
synth = "build/flow/results/ihp-sg13g2/anguilla_occ/eco/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/anguilla_occ/eco/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/anguilla_occ/eco/6_final.gds"

# Base layout that the revision changes in place
[frozen]
start = "build/flow/results/ihp-sg13g2/anguilla_occ/final/6_final.odb"
keep = ["ports", "pins", "outline", "clock_tree"]
except = ["u_config.band_threshold*", "u_config_spare_flop_*"]
reason = "the revision is built on the routed base from its spare cells, so ports, pins, outline and the clock tree stay; the three spare flops on the configuration unit's leaves become the threshold register under its synthesized names, on the same leaves"

# Disturbance of the revision
[[goal]]
figure = "eco_cells_touched"
value = "cells_added + cells_moved"
max = 400

# Base cases on the patched RTL, with the threshold at 0
[[extra_bench]]
top = "anguilla_occ_tb"
files = ["build/eco/tb/anguilla_occ_tb.sv"]
plusargs = [
    "+test=workload",
    "+test=reset_core",
    "+test=reset_mem",
    "+test=backpressure",
    "+test=frames",
    "+test=reach",
    "+test=backtoback",
    "+test=tagclear",
    "+test=edges",
    "+test=random",
    "+test=bottom",
    "+test=stall",
    "+test=wrap",
    "+test=kinds",
]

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

[power]
mode = "func"
workload = "test=eco_workload"
