include = "signoff/cre.limits.toml"
design = "design.json"
patience = 3

# clk_axi is clk_core divided by two in the NIC, declared in the SDC as a clock of its own port
related_clocks = [["clk_core", "clk_axi"]]

[files]
synth = "build/flow/results/asap7/cre/base/1_2_yosys.v"
odb = "build/flow/results/asap7/cre/base/6_final.odb"
gds = "build/flow/results/asap7/cre/base/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/cre_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cre_shift.sdc"]

# TIME COUNT BUDGET
[[timing.port]]
name = "time_gray*"
modes = ["func"]
input_ns = [0.0, 2.0]

# SCAN PORTS IN THE FUNCTIONAL MODE
# The chains are idle with scan_en at 0, but their ports keep a budget: the
# tightest functional one, that of the lookup port.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]

# SHIFT MODE BUDGETS
# The tester's scan budgets. Every other port keeps at least the tightest functional budget.
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]

# POWER
# Package bumps on a 50 um pitch for each rail, on the M9 straps (written by scripts/bump_points.py)
[power]
sources.VDD = [["M9", 29.7, 25.0], ["M9", 72.9, 25.0], ["M9", 126.9, 25.0], ["M9", 170.1, 25.0], ["M9", 29.7, 75.0], ["M9", 72.9, 75.0], ["M9", 126.9, 75.0], ["M9", 170.1, 75.0], ["M9", 29.7, 125.0], ["M9", 72.9, 125.0], ["M9", 29.7, 175.0], ["M9", 72.9, 175.0]]
sources.VSS = [["M9", 45.9, 50.0], ["M9", 99.9, 50.0], ["M9", 153.9, 50.0], ["M9", 197.1, 50.0], ["M9", 45.9, 100.0], ["M9", 99.9, 100.0], ["M9", 45.9, 150.0], ["M9", 99.9, 150.0]]

# MACROS
[[macro]]
name = "fakeram_256x128"
model = ["sim/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/macros/fakeregfile_64x64.sv"]

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_axi_n", "rst_tb_n"]
modes = ["func"]
reason = "outside pins, each into the two-stage reset synchronizer of its own clock"

[[crossing]]
scheme = "synchroniser"
from = ["*count_gray*", "*alive_tb*"]
reason = "Gray time count stepping by one count at most, and the timebase alive flag, each bit into its own two-stage synchronizer on clk_core"

# CONSTANT OUTPUTS
[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the block answers OKAY (00) or SLVERR (10) only, so the low bit of each AXI response is always 0"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# OWN CHECKS
[[fault]]
name = "xp33_cell"
build = "cp tests/faults/cells_xp33.v build/flow/results/asap7/cre/base/6_final.v"
command = "make check-cells"
says = "off the approved list"
needs = ["build/flow/results/asap7/cre/base/6_final.v"]

[[fault]]
name = "slvt_share"
build = "cp tests/faults/cells_slvt.v build/flow/results/asap7/cre/base/6_final.v"
command = "make check-cells"
says = "SLVT share 50.00% is over 28%"
needs = ["build/flow/results/asap7/cre/base/6_final.v"]
