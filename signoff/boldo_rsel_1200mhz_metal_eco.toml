include = "signoff/boldo_rsel_1200mhz.limits.toml"
name = "boldo_rsel_1200mhz_metal_eco"
design = "build/metal_eco/src/design_1200mhz.json"
related_clocks = [["clk", "cfg_clk"]]

# The synthesized netlist is the grade's release 3.1 netlist with the change's gates written in, as
# the metal-only layout holds it.
[files]
synth = "build/boldo_rsel_1200mhz/metal_eco/patched/boldo_rsel.v"
def = "build/boldo_rsel_1200mhz/metal_eco/final/boldo_rsel.def"
gds = "build/boldo_rsel_1200mhz/metal_eco/final/boldo_rsel.gds"

# MODES
# The grade's periods come from flow/grades.tcl, by the grade that GRADE names.
[[mode]]
name = "func"
sdc = ["constraints/boldo_rsel_func.sdc"]
vars = { GRADE = "boldo_rsel_1200mhz" }

[[mode]]
name = "shift"
sdc = ["constraints/boldo_rsel_shift.sdc"]
vars = { GRADE = "boldo_rsel_1200mhz" }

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


# RELEASE 3.2, METAL-ONLY CHANGE OF FUNCTION
# Release 3.2 (coherence code 3 allows no candidate, ID 0x52534C03) is made in metal on this grade's release
# 3.1 layout, whose spare gates take the change. The synthesized netlist is the grade's release 3.1 netlist
# with the same gates written in. Cells, fill, clock tree, boundary and the layers from V5 up stay those of
# release 3.1's final DEF. M5 and V4 change only where nets whose pins changed lose their old wire, since
# the router takes such a net up whole and lays it again on M2 to M4.
[frozen]
start = "build/boldo_rsel_1200mhz/final/boldo_rsel.def"
keep = ["ports", "base_layers", "clock_tree", "pins", "pin_order", "outline"]
layers = ["V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
reason = "release 3.2 is a change in metal on the base layers of release 3.1, wired on M1 to M4 through spare gates"

# RELEASE 3.2 GOALS
# No cell is added, removed, moved or resized. The change's nets are its 22 gates' outputs, the 24 nets
# that lose or gain a pin (12 loaded mask values, 4 code bits, the skid's occupancy, 6 address bits and the
# read value) and the tie nets that its gates leave. The trial on release 3.1 left 18 and 15 tie nets and
# rerouted 64 and 61 nets at 1.0625 and 1.2 GHz (run record "Release 3.1"). The bound of 70 leaves room
# for six tie nets more in another pick of spares.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 70
