# COMPACT DERIVATIVE
# The 1.0625 GHz grade's netlist (built once in its folder, never synthesized here), design description,
# clocks, mode constraints and port budgets, on the compact floorplan. Its locked limits are the grade's,
# with the power and leakage goals and the smaller die.
include = "signoff/boldo_rsel_compact.limits.toml"
design = "design.json"
related_clocks = [["clk", "cfg_clk"]]

[files]
synth = "build/boldo_rsel/synth/boldo_rsel.v"
def = "build/boldo_rsel_compact/final/boldo_rsel.def"
gds = "build/boldo_rsel_compact/final/boldo_rsel.gds"

# MODES
# The 1.0625 GHz grade's constraints: its periods come from flow/grades.tcl, by the grade that GRADE names.
[[mode]]
name = "func"
sdc = ["constraints/boldo_rsel_func.sdc"]
vars = { GRADE = "boldo_rsel" }

[[mode]]
name = "shift"
sdc = ["constraints/boldo_rsel_shift.sdc"]
vars = { GRADE = "boldo_rsel" }

# MACROS
[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "fakeram_256x64"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
modes = ["func", "shift"]
reason = "asynchronous reset pin of the core domain, into its own two-stage sync_cell, in shift too, where scan_en is not held"

[[crossing]]
scheme = "synchroniser"
from = ["cfg_rst_n"]
modes = ["func", "shift"]
reason = "asynchronous reset pin of the configuration domain, into its own two-stage sync_cell, in shift too, where scan_en is not held"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops are swapped for scan flops and stitched into 16 chains after global placement"

# STRUCTURE
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "the scan lockup latch, open while clk is low, between its last clk flop and the cfg_clk flops that follow; in functional mode its output reaches only a scan input"

[[allow]]
what = "unread_input"
names = ["s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_awaddr[0]", "s_axil_awaddr[1]"]
reason = "byte-address bits below the 32-bit register word; every register is a whole word, and the interface specification ignores these bits"


# BOUNDARY
# The compact is a derivative with its own outline: its ports and their order along each edge stay those of
# release 1.0's final DEF, which make earlier-release RELEASE=1.0 rebuilds, so that the parent's buses meet
# them in that order; pin places and the outline are the compact's own.
[frozen]
start = "build/releases/1.0/build/boldo_rsel/final/boldo_rsel.def"
keep = ["ports", "pin_order"]
reason = "the compact is the 1.0625 GHz grade's netlist on a smaller outline, so only its ports and their order along each edge are held"
