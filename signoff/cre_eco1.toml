include = "signoff/cre_eco1.limits.toml"
design = "build/eco1/design.json"
patience = 3

# clk_axi is clk_core divided by two in the NIC, declared in the SDC as a clock of its own port
related_clocks = [["clk_core", "clk_axi"]]

# The patched copy's synthesis, so that equivalence proves the ECO's layout against the new RTL
[files]
synth = "build/flow/results/asap7/cre/eco1_synth/1_2_yosys.v"
odb = "build/flow/results/asap7/cre/eco1/6_final.odb"
gds = "build/flow/results/asap7/cre/eco1/6_final.gds"

# RELEASED LAYOUT
# The ECO starts from release 1.0's final database. Ports, pin shapes, pin order and outline stay,
# so the LEF abstract that the top has integrated stays valid. Cells may be added and removed (a
# base-layer change), within the goals below.
[frozen]
start = "build/flow/results/asap7/cre/eco/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.1 is a functional ECO on release 1.0's final database, handed to the top as 1.0's abstract"

# The ECO's own bounds, from the change's cone (ECO 1 record, Sign-off goals). A run that rerouted
# or replaced most of the block (66,968 nets, 71,105 placed cells) fails them.
# No released cell moves: the ECO's placers hold every released instance FIRM.
[[goal]]
figure = "cells_moved"
max = 0

# The patch adds 3,848 cells (3,722 gates, 126 scan flops); the repair before routing may add up
# to one buffer for every five of them (the runs of the record added 350, 514 and 587).
[[goal]]
figure = "cells_added"
max = 4650

# Only the 2,518 cells that the patch leaves driving nothing go (cells that drove nothing in 1.0,
# the clock tree's dummy loads among them, stay); the repair stops on the removal of any released
# cell.
[[goal]]
figure = "cells_removed"
max = 2518

# The 6,951 nets that gain, lose or change a pin, and the neighbours that the detailed router
# rips up beside them: at most twice the changed nets, about a fifth of the block's nets.
[[goal]]
figure = "nets_rerouted"
max = 14000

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
# Package bumps on a 50 um pitch for each rail, each a 16 um pad feeding the two M9 straps of its
# net under it at five points each (written by scripts/bump_points.py)
[power]
sources.VDD = [["M9", 18.9, 18.0], ["M9", 18.9, 21.5], ["M9", 18.9, 25.0], ["M9", 18.9, 28.5], ["M9", 18.9, 32.0], ["M9", 29.7, 18.0], ["M9", 29.7, 21.5], ["M9", 29.7, 25.0], ["M9", 29.7, 28.5], ["M9", 29.7, 32.0], ["M9", 72.9, 18.0], ["M9", 72.9, 21.5], ["M9", 72.9, 25.0], ["M9", 72.9, 28.5], ["M9", 72.9, 32.0], ["M9", 83.7, 18.0], ["M9", 83.7, 21.5], ["M9", 83.7, 25.0], ["M9", 83.7, 28.5], ["M9", 83.7, 32.0], ["M9", 116.1, 18.0], ["M9", 116.1, 21.5], ["M9", 116.1, 25.0], ["M9", 116.1, 28.5], ["M9", 116.1, 32.0], ["M9", 126.9, 18.0], ["M9", 126.9, 21.5], ["M9", 126.9, 25.0], ["M9", 126.9, 28.5], ["M9", 126.9, 32.0], ["M9", 170.1, 18.0], ["M9", 170.1, 21.5], ["M9", 170.1, 25.0], ["M9", 170.1, 28.5], ["M9", 170.1, 32.0], ["M9", 180.9, 18.0], ["M9", 180.9, 21.5], ["M9", 180.9, 25.0], ["M9", 180.9, 28.5], ["M9", 180.9, 32.0], ["M9", 18.9, 68.0], ["M9", 18.9, 71.5], ["M9", 18.9, 75.0], ["M9", 18.9, 78.5], ["M9", 18.9, 82.0], ["M9", 29.7, 68.0], ["M9", 29.7, 71.5], ["M9", 29.7, 75.0], ["M9", 29.7, 78.5], ["M9", 29.7, 82.0], ["M9", 72.9, 68.0], ["M9", 72.9, 71.5], ["M9", 72.9, 75.0], ["M9", 72.9, 78.5], ["M9", 72.9, 82.0], ["M9", 83.7, 68.0], ["M9", 83.7, 71.5], ["M9", 83.7, 75.0], ["M9", 83.7, 78.5], ["M9", 83.7, 82.0], ["M9", 116.1, 68.0], ["M9", 116.1, 71.5], ["M9", 116.1, 75.0], ["M9", 116.1, 78.5], ["M9", 116.1, 82.0], ["M9", 126.9, 68.0], ["M9", 126.9, 71.5], ["M9", 126.9, 75.0], ["M9", 126.9, 78.5], ["M9", 126.9, 82.0], ["M9", 170.1, 68.0], ["M9", 170.1, 71.5], ["M9", 170.1, 75.0], ["M9", 170.1, 78.5], ["M9", 170.1, 82.0], ["M9", 180.9, 68.0], ["M9", 180.9, 71.5], ["M9", 180.9, 75.0], ["M9", 180.9, 78.5], ["M9", 180.9, 82.0], ["M9", 18.9, 118.0], ["M9", 18.9, 121.5], ["M9", 18.9, 125.0], ["M9", 18.9, 128.5], ["M9", 18.9, 132.0], ["M9", 29.7, 118.0], ["M9", 29.7, 121.5], ["M9", 29.7, 125.0], ["M9", 29.7, 128.5], ["M9", 29.7, 132.0], ["M9", 72.9, 118.0], ["M9", 72.9, 121.5], ["M9", 72.9, 125.0], ["M9", 72.9, 128.5], ["M9", 72.9, 132.0], ["M9", 83.7, 118.0], ["M9", 83.7, 121.5], ["M9", 83.7, 125.0], ["M9", 83.7, 128.5], ["M9", 83.7, 132.0], ["M9", 18.9, 168.0], ["M9", 18.9, 171.5], ["M9", 18.9, 175.0], ["M9", 18.9, 178.5], ["M9", 18.9, 182.0], ["M9", 29.7, 168.0], ["M9", 29.7, 171.5], ["M9", 29.7, 175.0], ["M9", 29.7, 178.5], ["M9", 29.7, 182.0], ["M9", 72.9, 168.0], ["M9", 72.9, 171.5], ["M9", 72.9, 175.0], ["M9", 72.9, 178.5], ["M9", 72.9, 182.0], ["M9", 83.7, 168.0], ["M9", 83.7, 171.5], ["M9", 83.7, 175.0], ["M9", 83.7, 178.5], ["M9", 83.7, 182.0]]
sources.VSS = [["M9", 45.9, 43.0], ["M9", 45.9, 46.5], ["M9", 45.9, 50.0], ["M9", 45.9, 53.5], ["M9", 45.9, 57.0], ["M9", 56.7, 43.0], ["M9", 56.7, 46.5], ["M9", 56.7, 50.0], ["M9", 56.7, 53.5], ["M9", 56.7, 57.0], ["M9", 99.9, 43.0], ["M9", 99.9, 46.5], ["M9", 99.9, 50.0], ["M9", 99.9, 53.5], ["M9", 99.9, 57.0], ["M9", 110.7, 43.0], ["M9", 110.7, 46.5], ["M9", 110.7, 50.0], ["M9", 110.7, 53.5], ["M9", 110.7, 57.0], ["M9", 143.1, 43.0], ["M9", 143.1, 46.5], ["M9", 143.1, 50.0], ["M9", 143.1, 53.5], ["M9", 143.1, 57.0], ["M9", 153.9, 43.0], ["M9", 153.9, 46.5], ["M9", 153.9, 50.0], ["M9", 153.9, 53.5], ["M9", 153.9, 57.0], ["M9", 197.1, 43.0], ["M9", 197.1, 46.5], ["M9", 197.1, 50.0], ["M9", 197.1, 53.5], ["M9", 197.1, 57.0], ["M9", 207.9, 43.0], ["M9", 207.9, 46.5], ["M9", 207.9, 50.0], ["M9", 207.9, 53.5], ["M9", 207.9, 57.0], ["M9", 45.9, 93.0], ["M9", 45.9, 96.5], ["M9", 45.9, 100.0], ["M9", 45.9, 103.5], ["M9", 45.9, 107.0], ["M9", 56.7, 93.0], ["M9", 56.7, 96.5], ["M9", 56.7, 100.0], ["M9", 56.7, 103.5], ["M9", 56.7, 107.0], ["M9", 89.1, 93.0], ["M9", 89.1, 96.5], ["M9", 89.1, 100.0], ["M9", 89.1, 103.5], ["M9", 89.1, 107.0], ["M9", 99.9, 93.0], ["M9", 99.9, 96.5], ["M9", 99.9, 100.0], ["M9", 99.9, 103.5], ["M9", 99.9, 107.0], ["M9", 45.9, 143.0], ["M9", 45.9, 146.5], ["M9", 45.9, 150.0], ["M9", 45.9, 153.5], ["M9", 45.9, 157.0], ["M9", 56.7, 143.0], ["M9", 56.7, 146.5], ["M9", 56.7, 150.0], ["M9", 56.7, 153.5], ["M9", 56.7, 157.0], ["M9", 89.1, 143.0], ["M9", 89.1, 146.5], ["M9", 89.1, 150.0], ["M9", 89.1, 153.5], ["M9", 89.1, 157.0], ["M9", 99.9, 143.0], ["M9", 99.9, 146.5], ["M9", 99.9, 150.0], ["M9", 99.9, 153.5], ["M9", 99.9, 157.0]]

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
reason = "outside pins, each into the reset synchronizer of its own clock (four stages on clk_core, two on clk_axi and clk_tb)"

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
build = "cp tests/faults/cells_xp33.v build/flow/results/asap7/cre/eco1/6_final.v"
command = "make check-cells CELLS_FINAL=build/flow/results/asap7/cre/eco1/6_final.v"
says = "off the approved list"
needs = ["build/flow/results/asap7/cre/eco1/6_final.v"]

[[fault]]
name = "slvt_share"
build = "cp tests/faults/cells_slvt.v build/flow/results/asap7/cre/eco1/6_final.v"
command = "make check-cells CELLS_FINAL=build/flow/results/asap7/cre/eco1/6_final.v"
says = "SLVT share 50.00% is over 28%"
needs = ["build/flow/results/asap7/cre/eco1/6_final.v"]

# HAND-OFF VIEWS
# make views builds them from the routed database; views/ keeps the copies handed to the top.
# The 1.1 abstract must equal the released one; the timing models are 1.1's own.
[[rebuilt]]
committed = "views/cre.lef"
built = "build/eco1/views/cre.lef"

[[rebuilt]]
committed = "views/1.1/cre_*.lib"
built = "build/eco1/views/cre_*.lib"
