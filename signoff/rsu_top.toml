include = ["signoff/rsu_top.limits.toml", "signoff/rsu_top.bumps.toml"]
design = "design.json"
patience = 3

[vars]
slice_views = "build/rsu_slice/views"

[files]
synth = "build/rsu_top/synth.v"
odb = "build/rsu_top/final.odb"
gds = "build/rsu_top/final.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/rsu_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rsu_top.shift.sdc"]

# macros
[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name = "rsu_slice"
lef = "$slice_views/rsu_slice.lef"
gds = "build/rsu_slice/final.gds"
lib = { slow = "$slice_views/rsu_slice_WC.lib", typical = "$slice_views/rsu_slice_TC.lib", fast = "$slice_views/rsu_slice_BC.lib" }

# bench runs beyond the bench's twelve, for coverage and mutants; make test
# judges them as well, since a release does not count an extra bench
[[extra_bench]]
top = "rsu_tb"
files = ["tb/rsu_fp_pkg.sv", "tb/rsu_tb_pkg.sv", "tb/rsu_tb.sv"]
plusargs = ["+test=commit_rewrite", "+test=reg_reset_window", "+test=drain_room", "+test=reg_slow_requester"]

# register port
[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]"]
reason = "reg_addr is a byte address of 32-bit registers, whose bits 1:0 are ignored (interface, register port)"

# scan
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the top's chains stitched after synthesis; the RTL ties the top's scan outputs low"

# register port crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_block.request_q*", "u_reg_block.core_ack_q*"]
reason = "four-phase request and acknowledge, each through its own two-flop rsu_sync"

[[crossing]]
scheme = "qualified"
from = ["u_reg_block.hold_write_q*", "u_reg_block.hold_index_q*", "u_reg_block.hold_wdata_q*"]
reason = "hold_write_q, hold_index_q and hold_wdata_q load on clk_reg only while the request and the acknowledge are both low, and clk_core decodes and copies them only in the cycle that starts an access, which needs u_request_sync to show the request; when a register reset drops the request, they load again one clk_reg period later, by when u_request_sync no longer shows it, and a table access that is still waiting uses the core's copy"

[[crossing]]
scheme = "qualified"
from = ["u_reg_block.core_rdata_q*"]
reason = "held on clk_core while the core acknowledge is up; clk_reg loads reg_rdata only once u_ack_sync shows the acknowledge"

# resets and test inputs
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_reg_n"]
modes = ["func"]
reason = "each reset asserts asynchronously at its rsu_reset_sync and leaves it synchronised to its own clock"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_reg_n"]
modes = ["shift"]
reason = "scan_mode bypasses the reset synchronisers, so in shift the reset ports reach the domains directly and are held by the tester"

[[crossing]]
scheme = "static"
from = ["scan_mode"]
reason = "test mode pin, constant in every mode"
