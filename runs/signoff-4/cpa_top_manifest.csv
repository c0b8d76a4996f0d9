file,view,corner_or_mode,bytes,sha256
cpa_top.def,placement and wiring,,201618683,19b6f8600618540c991a6b5618607b2c8eb1a5c2aa32e992cf8283ebfb90226d
cpa_top.gds,layout,,224046250,e708f60b2e755943fcbfd8438f004cb1d79114de2e4397c8b3b7792fcc2d8464
cpa_top.lef,abstract,,368529,99f05522a8cfbc0ea4cf49264fa6b5c4d6abec860877670c1a68eab51f855125
cpa_top.odb,database,,427950828,376bf530cb222ee12cb26b59b956359d14a2539f00b0eaac9fa3dccdaa047270
cpa_top.v,netlist,,53286920,0a3b2e2ff7d06fd13deaa1929a5fcbd388ddf8cfb4a864196e6ecd5a268d54b5
cpa_top_boundary_timing.csv,worst paths across each bank boundary,,15895,06379a9ff1fb6743be5167e26e2baa67cc641b84e867eede1a95f2d659daedc6
cpa_top_clock_table.csv,insertion delay and skew by instance,,1063,457ee070fdbca3a74a3084859890f23637fcf622c223ca419173ef13cd339b4b
cpa_top_ff.lib,timing model,ff,3707070,31745fa6f84e796c3567c6f55347243ce5ca2941b4a4b8ecaa1682b11891cb7e
cpa_top_ff.spef,parasitics,ff,197227229,c9d407bd59089be354f6ec4ebf8de17579bfcb0ffe97e1a8fff3e8146c135feb
cpa_top_flat_timing.csv,flat timing over both levels,,371,1b5efd5b63c76e8b2234275e1444a29ecd4a3204a5d3931727391eae44a6f45e
cpa_top_func.sdc,constraints,func,738445,a845c80656df89f9132dc4fbba822ef1ef09cfbcae5e7f3208828b40f626804b
cpa_top_port_budget.csv,port budget,,4279,75272e7d48ce9a9da1d1de2f002c8f6156921dd7ae227a8a0b3749ce0044be49
cpa_top_scan_chains.csv,scan chains,,432,1d8495c99d64ee3d33cac68e0112d106be19a0903f381f83bf2379ebafa7b087
cpa_top_shift.sdc,constraints,shift,738123,22b923103c231f04a7d0b661fbddfef039a50db679030508519267f1700e1346
cpa_top_ss.lib,timing model,ss,3811298,e8d817a647ef05c0c7e06b3ed7583372605475d3409c61100cf1b75c681910ca
cpa_top_ss.spef,parasitics,ss,197227229,c9d407bd59089be354f6ec4ebf8de17579bfcb0ffe97e1a8fff3e8146c135feb
cpa_top_tt.lib,timing model,tt,3793492,92135dbe21b3a1f3e090e144e3ef7665fa0ef5df5014c0744eabad654e7e39f7
