# Coherence proxy agent top level

include = "signoff/cpa_top.limits.toml"
design = "design.json"

[files]
synth = "build/cpa_top/synth.v"
def = "build/cpa_top/final.def"
gds = "build/cpa_top/final.gds"

# Hardened tracker bank, eight instances
[[macro]]
name = "cpa_bank"
lef = "build/cpa_bank/abstract/cpa_bank.lef"
gds = "build/cpa_bank/final.gds"
lib = { slow = "build/cpa_bank/abstract/cpa_bank_slow.lib", typical = "build/cpa_bank/abstract/cpa_bank_typical.lib", fast = "build/cpa_bank/abstract/cpa_bank_fast.lib" }

# Memories inside the banks, with the project's own models
[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["tb/models/fakeregfile_32x46.sv"]

# Modes
[[mode]]
name = "func"
sdc = ["constraints/cpa_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cpa_top.sdc"]

# Scan stitched in the layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops and chains are added after synthesis; the RTL ties the scan outputs low"

# Lockup latches between chain segments
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "each top chain segment ends on a lockup latch before it enters a bank, so that the bank's first scan flop captures on a later clock edge"

# Power from the sustained workload run
[power]
workload = "test=workload"
