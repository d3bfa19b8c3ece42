include = "signoff/boldo_rsel.limits.toml"
design = "design.json"
related_clocks = [["clk", "cfg_clk"]]

[files]
synth = "build/boldo_rsel/synth/boldo_rsel.v"
def = "build/boldo_rsel/final/boldo_rsel.def"
gds = "build/boldo_rsel/final/boldo_rsel.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/boldo_rsel_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/boldo_rsel_shift.sdc"]

# MACROS
[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "fakeram_256x64"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous reset pin of the core domain, into its own two-stage sync_cell"

[[crossing]]
scheme = "synchroniser"
from = ["cfg_rst_n"]
modes = ["func"]
reason = "asynchronous reset pin of the configuration domain, into its own two-stage sync_cell"

[[crossing]]
scheme = "other"
from = ["rst_n", "cfg_rst_n"]
modes = ["shift"]
reason = "in shift mode the synchroniser flops are scan flops that take their scan input, and the tester holds both reset pins still"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops are swapped for scan flops and stitched into 16 chains after global placement"
