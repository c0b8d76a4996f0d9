# Tracker bank partition

include = "signoff/cpa_bank.limits.toml"
design = "designs/cpa_bank.json"

[files]
synth = "build/cpa_bank/synth.v"
def = "build/cpa_bank/final.def"
gds = "build/cpa_bank/final.gds"

# Macros with the project's own models
[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["tb/models/fakeregfile_32x46.sv"]

# Modes
[[mode]]
name = "func"
sdc = ["constraints/cpa_bank.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cpa_bank.sdc"]

# Scan stitched in the layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops and chains are added after synthesis; the RTL ties the scan outputs low"

# Bank port budget, one set for all eight instances: 70% of the period outside the bank
[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.778]
output_ns = [0.0, 0.778]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# Lockup latches where the chains leave the bank
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "each scan chain ends on a lockup latch where it leaves the bank, so that the next segment at the top captures on a later clock edge"

# Power from the first random mix, the bank's busiest run
[power]
workload = "test=random,seed=1"
