# orlop_iecc_eco1: sign-off configuration of revision ECO 1

include = "signoff/orlop_iecc.limits.toml"
design  = "$tree/design.json"
patience = 4

[vars]
tree = "build/eco/eco1"

[files]
synth = "build/flow/results/asap7/orlop_iecc/eco1/1_2_yosys_eco.v"
odb   = "build/flow/results/asap7/orlop_iecc/eco1/6_final.odb"
gds   = "build/flow/results/asap7/orlop_iecc/eco1/6_final.gds"

# ============================================================================
# Modes
# ============================================================================
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ============================================================================
# Macros
# ============================================================================
[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name  = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]

[[macro]]
name  = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.v"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.v"]

# ============================================================================
# Scan
# ============================================================================
[[inserted]]
hold   = { test_se = 0 }
ports  = ["test_si*", "test_so*"]
stage  = "layout"
reason = "scan flops are swapped in and the chains stitched in the layout database, where test_so loses its tie"

# ============================================================================
# Unread inputs
# ============================================================================
[[allow]]
what   = "unread_input"
names  = ["axi_awburst", "axi_arburst", "axi_wlast"]
reason = "transfers are single beats (AxLEN 0, AxSIZE 6, line-aligned), so the burst type does not change the address, and W beats are counted from AWLEN; a bad burst is judged by AxLEN and AxSIZE alone"

# ============================================================================
# Crossings
# ============================================================================
[[crossing]]
scheme = "synchroniser"
from   = ["rst_n"]
modes  = ["func"]
reason = "asynchronous reset pin, two-stage synchronizer"

# ============================================================================
# IR-drop share of the block
# ============================================================================
# The SoC's 3% IR-drop limit is shared with the top's grid above the M9
# straps, so the block keeps 2% and leaves 1% to the top.
[[goal]]
figure = "ir_drop_pct"
max    = 2.0

# ============================================================================
# Frozen against the start
# ============================================================================
# The SoC top is built on the start's abstract, so ports, pin shapes, pin
# order and outline stay. Cells and wires change only inside the ECO's cone.
[frozen]
start  = "build/flow/results/asap7/orlop_iecc/base/6_final.odb"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "a functional ECO on the base's final database, handed to the same SoC top"

# ============================================================================
# ECO limits
# ============================================================================
# The limit is 200 cells added and resized together, and 2% of the start's
# placed cells moved. The sum and the share of the start are computed by
# scripts/check_eco.py on the two databases; each term alone is bounded here.
[[goal]]
figure = "cells_added"
max    = 200

[[goal]]
figure = "cells_resized"
max    = 200
