# Bantry-CRE sign-off configuration
include = "signoff/cre.limits.toml"
design = "design.json"
# The flat run of 70,000 cells needs four times the tools' default time-outs
patience = 4

# The signed-off layout is the ECO's. The flow's own extraction of the routed block, before the ECO, reads the
# variant base (make eco-parasitics).
[vars]
variant = "eco"

[files]
synth = "build/cre/results/ihp-sg13g2/cre/base/1_2_yosys.v"
odb = "build/cre/results/ihp-sg13g2/cre/$variant/6_final.odb"
gds = "build/cre/results/ihp-sg13g2/cre/$variant/6_final.gds"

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

# Structure
[[allow]]
what = "unread_input"
names = ["paddr[0]", "paddr[1]"]
reason = "registers are word-aligned and the interface description says that paddr bits 1:0 are ignored"

# Clock-domain crossings, all in the APB bridge
# The core reset also clears acknowledge, host_owns and host_done. The check takes the paths through those
# flops as crossings from the flops themselves, so their entries give the reset's part in the reason.
[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.request"]
to = ["u_bridge.u_request_sync.stage1"]
reason = "four-phase request of the bridge, held until the synchronized acknowledge"

[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.acknowledge"]
to = ["u_bridge.u_acknowledge_sync.stage1"]
reason = "four-phase acknowledge of the bridge, set on host_done and cleared by the request's fall or the core reset, and read in pclk only through its two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_dump.host_owns"]
to = ["u_bridge.u_irq_sync.stage1"]
reason = "host-owns flag of the dump banks, set at a swap and cleared by a release or the core reset, and read in pclk only through the irq synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.stage1", "u_core_reset.stage2"]
modes = ["func"]
reason = "core reset, asserted asynchronously and released through its own synchronizer"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb_reset.stage1", "u_apb_reset.stage2"]
modes = ["func"]
reason = "APB reset, asserted asynchronously and released through its own synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_core_reset.stage2"]
to = ["u_bridge.u_core_reset_sync.stage1"]
modes = ["func"]
reason = "the core reset enters pclk as the core-in-reset flag, through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.host_address", "u_bridge.host_wdata", "u_bridge.host_write"]
reason = "held on the pclk side while the request is up, and read by the core only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.response_rdata", "u_bridge.response_error"]
to = ["u_bridge.prdata", "u_bridge.pslverr"]
reason = "no reset, loaded only on host_done, which the core reset clears, and taken into prdata and pslverr only after the synchronized acknowledge"
