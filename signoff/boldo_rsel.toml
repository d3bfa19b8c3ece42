include = "signoff/boldo_rsel.limits.toml"
design = "design.json"
related_clocks = [["clk", "cfg_clk"]]

[files]
synth = "build/boldo_rsel/synth/boldo_rsel.v"
def = "build/boldo_rsel/final/boldo_rsel.def"
gds = "build/boldo_rsel/final/boldo_rsel.gds"

# MODES
# The grade's periods come from flow/grades.tcl, by the grade that GRADE names.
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


# RELEASE 2.0
# The parent takes release 2.0 in place of release 1.1, so ports, pins, their order and the outline stay
# those of release 1.0's final DEF, which release 1.1 kept; make earlier-release RELEASE=1.0 rebuilds it.
[frozen]
start = "build/releases/1.0/build/boldo_rsel/final/boldo_rsel.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 2.0 is a new netlist and layout on the floorplan of release 1.0, so only the block's boundary is held"

# Power on the workload at TT, release 1.1's 74.7 mW less the SRAM clock gates' saving
[[goal]]
figure = "power_mw"
max = 56.0

# The nine macros' fixed 1.1601 mW plus 60% of the standard cells' 0.24284 mW in release 1.1's sign-off run
[[goal]]
figure = "leakage_power_mw"
max = 1.3058
