# Rebec-PRS after the kit update ECO

include = "signoff/rebec_prs.limits.toml"
design = "design.json"
# A flat block of about 130,000 instances: every tool's time-out is doubled.
patience = 2

# The frozen database, the ECO's folder and the updated platform copy. A run
# on another frozen copy names it with -D frozen=FOLDER.
[vars]
frozen = "build/flow/orfs/results/asap7/rebec_prs/base"
eco = "build/eco"
kit = "build/kit/asap7_update"

[files]
synth = "build/flow/synth/rebec_prs.v"
def = "$eco/6_final.def"
gds = "$eco/6_final.gds"

# The ECO may size cells and add buffers, and must leave ports, logic, pins
# and the outline as they were frozen.
[frozen]
start = "$frozen/6_final.def"
keep = ["ports", "logic", "pins", "pin_order", "outline"]
reason = "the kit update is taken up by swapping banned cells and by timing repair on the routed frozen design"

# Corners
# The release raises M2 to M5 capacitance by 12%, so every corner is
# extracted with the updated rules.

[[corner]]
name = "SS"
rcx = "$kit/rcx_patterns.rules"

[[corner]]
name = "TT"
rcx = "$kit/rcx_patterns.rules"

[[corner]]
name = "FF"
rcx = "$kit/rcx_patterns.rules"

# Changes of the ECO
# Instances added or removed, as a share of the frozen instances (placed
# cells without macros), must stay under 4%. The figures of resized and
# moved cells also hold the banned cells swapped for their replacements,
# which are free, and a replacement that found no room beside it counts as
# moved too, so make check-eco-changes counts those.

[[goal]]
figure = "eco_added_removed_pct"
value = "100 * (cells_added + cells_removed) / (placed_cells - cells_added + cells_removed)"
max = 4

# Modes
# One constraint file serves every mode and picks its clocks, case analysis
# and budgets from SIGNOFF_MODE. The scan ports have a file of their own.

[[mode]]
name = "func"
sdc = ["constraints/rebec_prs.sdc", "constraints/rebec_prs_scan.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/rebec_prs.sdc", "constraints/rebec_prs_scan.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rebec_prs.sdc", "constraints/rebec_prs_scan.sdc"]

# Core reset

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func", "bist"]
reason = "core_rst_n is asynchronous at the pin and reaches only the two-flop synchroniser u_core_reset.u_sync, whose output feeds the distribution register"

[[crossing]]
scheme = "other"
from = ["core_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the synchroniser, and the tester drives core_rst_n in step with the scan clock as a timed input"

# Request and acknowledge

[[crossing]]
scheme = "synchroniser"
from = ["u_control.u_ahb_slave.req_q"]
to = ["u_control.u_regfile.u_req_sync.stage1_q"]
reason = "four-phase request from the AHB slave on fab_clk into the core"

[[crossing]]
scheme = "synchroniser"
from = ["u_control.u_regfile.ack_q"]
to = ["u_control.u_ahb_slave.u_ack_sync.stage1_q"]
reason = "four-phase acknowledge from the core back to the AHB slave on fab_clk"

[[crossing]]
scheme = "qualified"
from = ["u_control.u_ahb_slave.addr_q", "u_control.u_ahb_slave.write_q", "u_control.u_ahb_slave.wdata_q"]
reason = "address, direction and write data are held by the AHB slave from before the request rises until the acknowledge, and the core copies them when it takes the synchronised request"

[[crossing]]
scheme = "qualified"
from = ["u_control.u_regfile.error_q", "u_control.u_regfile.rdata_q"]
reason = "response and read data are held by the core from before the acknowledge rises until the request falls, and the AHB slave takes them on the synchronised acknowledge"

# Interrupt and self-test start

[[crossing]]
scheme = "synchroniser"
from = ["u_control.u_regfile.irq_q"]
to = ["u_control.u_ahb_slave.u_irq_sync.stage1_q"]
reason = "interrupt level from the core status into the fab_clk domain, where a register drives irq"

[[crossing]]
scheme = "synchroniser"
from = ["test_bist_en"]
to = ["u_control.u_bist_ctrl.u_start_sync.stage1_q"]
reason = "test_bist_en is asynchronous at the pin, and its rising edge is found after the synchroniser"

# Scan
# The flops are swapped for scan flops and stitched in the layout, and the
# scan enable also drives the test enable of every clock gate.

[[inserted]]
hold = { test_se = 0 }
ports = ["test_si*", "test_so*"]
stage = "layout"
reason = "scan flops and chains are added in the layout, and the RTL ties the scan outputs low"

# Unread inputs
# The slave treats SEQ and NONSEQ alike and answers IDLE and BUSY with a
# zero-wait OKAY, so only ahb_htrans[1] is read.

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "AHB-Lite slave: SEQ and NONSEQ transfers are handled alike, and IDLE and BUSY both get a zero-wait OKAY, so only ahb_htrans[1] decides whether a transfer starts"

# Macros

[[macro]]
name = "fakeram_256x128"
model = "models/fakeram_256x128.v"

[[macro]]
name = "fakeram7_128x64"
model = "models/fakeram7_128x64.v"
