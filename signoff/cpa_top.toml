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

# Outputs and inputs that the specification fixes or ignores
[[allow]]
what = "constant_output"
names = ["link_rx_credit[1]"]
reason = "the agent never receives HOM messages, so it returns no HOM credit (interface specification, Flow control and reset)"

[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_hsize"]
reason = "every register access is a 32-bit word access at haddr[11:2], whatever hsize (interface specification, Register port)"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "only htrans[1] tells an active transfer (NONSEQ or SEQ) from IDLE or BUSY, and the port treats NONSEQ and SEQ alike"

[[allow]]
what = "unread_input"
names = ["ahb_hwdata[4]", "ahb_hwdata[5]", "ahb_hwdata[6]", "ahb_hwdata[7]", "ahb_hwdata[8]", "ahb_hwdata[9]", "ahb_hwdata[10]", "ahb_hwdata[11]", "ahb_hwdata[12]", "ahb_hwdata[13]", "ahb_hwdata[14]", "ahb_hwdata[15]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "the writable register bits are CTRL[0] and ERROR[3:0]; the other write-data bits have nothing to write"

[[allow]]
what = "unread_input"
names = ["link_tx_credit[0]", "link_tx_credit[2]", "link_tx_credit[3]"]
reason = "the agent sends only HOM messages, so it counts only HOM credits"

[[allow]]
what = "unread_input"
names = ["mesh_in_req_hdr[0]", "mesh_in_req_hdr[1]", "mesh_in_req_hdr[2]", "mesh_in_req_hdr[3]", "mesh_in_req_hdr[4]", "mesh_in_req_hdr[5]", "mesh_in_req_hdr[6]", "mesh_in_req_hdr[7]", "mesh_in_req_hdr[8]", "mesh_in_req_hdr[9]", "mesh_in_req_hdr[10]", "mesh_in_req_hdr[11]", "mesh_in_req_hdr[12]", "mesh_in_req_hdr[13]", "mesh_in_req_hdr[14]", "mesh_in_req_hdr[15]", "mesh_in_req_hdr[16]", "mesh_in_req_hdr[17]", "mesh_in_req_hdr[18]", "mesh_in_req_hdr[19]", "mesh_in_req_hdr[20]", "mesh_in_req_hdr[21]", "mesh_in_req_hdr[22]", "mesh_in_req_hdr[23]", "mesh_in_req_hdr[84]", "mesh_in_req_hdr[85]", "mesh_in_req_hdr[86]", "mesh_in_req_hdr[87]", "mesh_in_req_hdr[88]", "mesh_in_req_hdr[89]", "mesh_in_req_hdr[90]", "mesh_in_req_hdr[91]"]
reason = "a request header's reserved bits and tid field are ignored on input (interface specification, Headers)"

[[allow]]
what = "unread_input"
names = ["mesh_in_rsp_hdr[0]", "mesh_in_rsp_hdr[1]", "mesh_in_rsp_hdr[2]", "mesh_in_rsp_hdr[3]", "mesh_in_rsp_hdr[4]", "mesh_in_rsp_hdr[5]", "mesh_in_rsp_hdr[6]", "mesh_in_rsp_hdr[7]", "mesh_in_rsp_hdr[8]", "mesh_in_rsp_hdr[9]", "mesh_in_rsp_hdr[10]", "mesh_in_rsp_hdr[11]", "mesh_in_rsp_hdr[12]", "mesh_in_rsp_hdr[13]", "mesh_in_rsp_hdr[14]", "mesh_in_rsp_hdr[15]", "mesh_in_rsp_hdr[16]", "mesh_in_rsp_hdr[17]", "mesh_in_rsp_hdr[18]", "mesh_in_rsp_hdr[19]", "mesh_in_rsp_hdr[20]", "mesh_in_rsp_hdr[21]", "mesh_in_rsp_hdr[22]", "mesh_in_rsp_hdr[23]", "mesh_in_rsp_hdr[24]", "mesh_in_rsp_hdr[25]", "mesh_in_rsp_hdr[26]", "mesh_in_rsp_hdr[27]", "mesh_in_rsp_hdr[28]", "mesh_in_rsp_hdr[29]", "mesh_in_rsp_hdr[30]", "mesh_in_rsp_hdr[31]", "mesh_in_rsp_hdr[32]", "mesh_in_rsp_hdr[33]", "mesh_in_rsp_hdr[34]", "mesh_in_rsp_hdr[35]", "mesh_in_rsp_hdr[36]", "mesh_in_rsp_hdr[37]", "mesh_in_rsp_hdr[38]", "mesh_in_rsp_hdr[39]", "mesh_in_rsp_hdr[40]", "mesh_in_rsp_hdr[41]", "mesh_in_rsp_hdr[42]", "mesh_in_rsp_hdr[43]", "mesh_in_rsp_hdr[44]", "mesh_in_rsp_hdr[45]", "mesh_in_rsp_hdr[46]", "mesh_in_rsp_hdr[47]", "mesh_in_rsp_hdr[48]", "mesh_in_rsp_hdr[49]", "mesh_in_rsp_hdr[50]", "mesh_in_rsp_hdr[51]", "mesh_in_rsp_hdr[52]", "mesh_in_rsp_hdr[53]", "mesh_in_rsp_hdr[54]", "mesh_in_rsp_hdr[55]", "mesh_in_rsp_hdr[56]", "mesh_in_rsp_hdr[57]", "mesh_in_rsp_hdr[58]", "mesh_in_rsp_hdr[59]", "mesh_in_rsp_hdr[60]", "mesh_in_rsp_hdr[61]", "mesh_in_rsp_hdr[62]", "mesh_in_rsp_hdr[63]", "mesh_in_rsp_hdr[64]", "mesh_in_rsp_hdr[65]", "mesh_in_rsp_hdr[66]", "mesh_in_rsp_hdr[67]", "mesh_in_rsp_hdr[68]", "mesh_in_rsp_hdr[69]", "mesh_in_rsp_hdr[70]", "mesh_in_rsp_hdr[71]", "mesh_in_rsp_hdr[72]", "mesh_in_rsp_hdr[73]", "mesh_in_rsp_hdr[74]", "mesh_in_rsp_hdr[75]", "mesh_in_rsp_hdr[76]", "mesh_in_rsp_hdr[77]", "mesh_in_rsp_hdr[78]", "mesh_in_rsp_hdr[79]", "mesh_in_rsp_hdr[80]", "mesh_in_rsp_hdr[81]", "mesh_in_rsp_hdr[82]", "mesh_in_rsp_hdr[83]"]
reason = "a mesh response uses only its opcode and tid; the other fields are ignored on input (interface specification, Mesh stop)"

