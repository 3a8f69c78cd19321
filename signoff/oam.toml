# Whitstable-OAM sign-off configuration

include = "signoff/oam.limits.toml"
design = "design.json"

# Time-outs at three times the default, for about 50,000 cells and eleven macros
patience = 3

# The flow's variant and stage to judge: the last pass of make eco on the routed block, the layout flow's
# own final database (-D variant=lanes3), or the placed one (-D variant=lanes3 -D stage=3_place) for the
# logic checks while the layout runs
[vars]
variant = "lanes3eco4"
stage = "6_final"

[files]
synth = "build/flow/results/ihp-sg13g2/oam/lanes3/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/oam/$variant/$stage.odb"
gds = "build/flow/results/ihp-sg13g2/oam/$variant/6_final.gds"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# Modes, main mode first
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]

# Stamp bits that never change
[[allow]]
what = "constant_output"
names = ["qm_rx_stamp[30]", "qm_rx_stamp[31]", "qm_rx_stamp[126]", "qm_rx_stamp[127]", "qm_rx_stamp[222]",
  "qm_rx_stamp[223]"]
reason = "bits 31 and 30 of each lane's nanoseconds field: the time of day wraps nanoseconds at 10^9, below 2^30"

# Scan stitched by the flow
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace plain flops after the floorplan and chains are stitched after placement"

# Reset inputs
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func", "bist"]
reason = "asserted asynchronously, released through the core reset synchronizer"

# In test mode scan_mode bypasses the core reset synchronizers, and the tester holds core_rst_n
# static through shift and capture
[[crossing]]
scheme = "other"
from = ["core_rst_n"]
modes = ["shift", "capture"]
reason = "the core reset synchronizers are bypassed in test mode, where core_rst_n is a static tester input"

[[crossing]]
scheme = "reset"
from = ["test_rst_n"]
reason = "asserted asynchronously, released through the test-clock reset synchronizer"

# Feed points: five a rail on the TopMetal1 straps across the long arm, as flow/power_sources.tcl
# picks them (power_sources.txt in the flow's results)
[power]
workload = "test=workload,verilator+quiet"
mode = "func"
sources.VDD = [["TopMetal1", 297.1, 553.77], ["TopMetal1", 897.1, 553.77], ["TopMetal1", 1447.1, 553.77],
  ["TopMetal1", 2047.1, 553.77], ["TopMetal1", 2647.1, 553.77]]
sources.VSS = [["TopMetal1", 322.1, 553.77], ["TopMetal1", 872.1, 553.77], ["TopMetal1", 1472.1, 553.77],
  ["TopMetal1", 2022.1, 553.77], ["TopMetal1", 2622.1, 553.77]]
