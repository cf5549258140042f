include = "signoff/balsamroot.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/flow/results/asap7/balsamroot/base/1_2_yosys.v"
def = "build/flow/results/asap7/balsamroot/base/6_final.def"
gds = "build/flow/results/asap7/balsamroot/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc", "constraints/rck_duty.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after the first global placement"

# The specification budgets the functional ports in func alone. The test ports and the shift
# mode get budgets of their own: a tester drives and samples every port 3 ns from the scan
# clock's 10 ns edge. In func the test ports are static or unread, and scan_in is asynchronous.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "ck_scan"
modes = ["func"]
input_ns = [0.0, 0.1]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.1]

# the power window is the workload's steady full-rate stream
[power]
workload = "test=workload"
from_ns = "workload_window_start_ns"
to_ns = "workload_window_end_ns"

# clock-domain crossings, each with the structure that the specification gives it
[[crossing]]
scheme = "synchroniser"
from = ["g_lane[*].u_lane_receiver.write_gray", "g_lane[*].u_lane_receiver.read_gray"]
reason = "Gray-coded elastic buffer pointers, one bit changing per step"

[[crossing]]
scheme = "synchroniser"
from = ["g_lane[*].u_lane_receiver.lap_alarm"]
reason = "sticky lap alarm of each lane, read as a level by the register file"

[[crossing]]
scheme = "qualified"
from = ["g_lane[*].u_lane_receiver.g_entry[*].entry_word"]
reason = "buffer entries, read only once the synchronized write pointer shows them"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_phy_n"]
modes = ["func"]
reason = "outside reset pins, each into one reset synchronizer per clock domain"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_phy_n"]
modes = ["shift"]
reason = "scan_mode holds every reset synchronizer released, so the resets reach no register in shift"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock domain to the next"

# Release 1.2 recovers at their causes the cells that the layout added (Specification, section
# Release notes): hold exceptions at the scan flops' unsampled pins, lane trees that meet capture
# hold with no delay cell, and designed reset trees. Cell area and power must stay below release
# 1.1's 18,090.6 um2 and 170.0 mW (run 057).
[[goal]]
figure = "cell_area_um2"
max = 17900

[[goal]]
figure = "power_mw"
max = 168

# hand-off views, built by make views from the routed layout
[[rebuilt]]
committed = "views/balsamroot.lef"
built = "build/views/balsamroot.lef"

[[rebuilt]]
committed = "views/balsamroot_func_slow.lib"
built = "build/views/balsamroot_func_slow.lib"

[[rebuilt]]
committed = "views/balsamroot_func_fast.lib"
built = "build/views/balsamroot_func_fast.lib"

[[rebuilt]]
committed = "views/balsamroot_shift_slow.lib"
built = "build/views/balsamroot_shift_slow.lib"

[[rebuilt]]
committed = "views/balsamroot_shift_fast.lib"
built = "build/views/balsamroot_shift_fast.lib"

[[rebuilt]]
committed = "views/balsamroot_func.sdc"
built = "build/views/balsamroot_func.sdc"

[[rebuilt]]
committed = "views/balsamroot_shift.sdc"
built = "build/views/balsamroot_shift.sdc"
