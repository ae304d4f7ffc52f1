include = "signoff/rsu_slice.limits.toml"
design = "designs/rsu_slice.json"

[files]
synth = "build/rsu_slice/synth.v"
odb = "build/rsu_slice/final.odb"
gds = "build/rsu_slice/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rsu_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rsu_slice.shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

# boundary budgets: the top's flop and channel wire take 650 ps of each
# flop-to-flop path, the slice's own pin-to-register wire the rest; the
# slice holds its grp_credit and sum_ outputs at least 20 ps past its mean
# arrival (the SDC asks 40 ps at SS and TT, corner by corner)
[[timing.port]]
name = ["grp_valid", "grp_data*", "grp_slot*", "grp_row*", "grp_op*", "sum_credit"]
modes = ["func"]
input_ns = [0.0, 0.65]

[[timing.port]]
name = ["sum_valid", "sum_data*", "sum_slot*", "sum_row*", "grp_credit"]
modes = ["func"]
output_ns = [-0.02, 0.65]

[[timing.port]]
name = ["rst_sync_n"]
modes = ["func"]
input_ns = [0.0, 0.65]

# scan_en keeps 30% of the period; the chain ports 750 ps in the functional
# mode and 3,500 ps in shift (Specification, Budgets)
[[timing.port]]
name = ["scan_en"]
modes = ["func"]
input_pct = [0, 30]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.75]
output_ns = [0.0, 0.75]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 30]
output_pct = [0, 30]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]

# drivers and loads, clocks included
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into four chains after synthesis"
