# Bantry-CRE sign-off configuration
include = "signoff/cre.limits.toml"
design = "design.json"

[files]
synth = "build/cre/results/ihp-sg13g2/cre/base/1_2_yosys.v"
odb = "build/cre/results/ihp-sg13g2/cre/base/6_final.odb"
gds = "build/cre/results/ihp-sg13g2/cre/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/cre_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cre_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for its scan twin and stitches the chains after synthesis, with an AND on each scan_out"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"
