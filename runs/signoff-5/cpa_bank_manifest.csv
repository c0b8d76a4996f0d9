file,view,corner_or_mode,bytes,sha256
cpa_bank.def,placement and wiring,,19875658,1b6e6dc5c857d9b015015994f2663a32a9cb44489b9f79ec09b00c274638e066
cpa_bank.gds,layout,,23318756,a96c4444991232c9ee1b7c95491f62079bdb9c5ac5ea837a87171e3dba727a45
cpa_bank.lef,abstract,,120601,db547dc78d03411c1cd27a82c923cd3bfccc330f0b075b5d52fe4af8aa4e4eed
cpa_bank.odb,database,,37534775,642ea7ba46843842dcf9cd27e483b294c10f29b2a7c5c62497a6e02e31be3ab9
cpa_bank.v,netlist,,3162312,4d7f00fa2714630f162b5f1aa2e05bdb1bc85bd50330e20bf9a4e0340c6718c0
cpa_bank_clock_budget.csv,clock budget,,134,80f671090e4ef0d0fc12e3eb92ecff0e750c2cd2212821c846ddf9b1753ccf2e
cpa_bank_ff.lib,timing model,ff,2215119,b3e8af7c42b93723616597d117d22b55e282c12eb709a5bc32ea29c3497283cf
cpa_bank_ff.spef,parasitics,ff,16838021,a27c43947d719d23dcf084b2ed1771861ac8e2fba4deadda4ff0eff55c2c220b
cpa_bank_func.sdc,constraints,func,344200,6a68853121270c5a26685d94252724a42acaef8f4444de2a95cade6f26e8e726
cpa_bank_port_budget.csv,port budget,,5309,d08b3fa0f3cdd2f8522678f33a706fbd91d8406ee25a38cc0592be0736ae697a
cpa_bank_scan_chains.csv,scan chains,,121,02b01c9121f4e2eb467370dcb49ff83bc6f552e46802eae46d1c6324f46cbd6f
cpa_bank_shift.sdc,constraints,shift,344064,0a64af8333ba2465d02501ef18c96afca3f51954e02fe35731c500c3c13c1803
cpa_bank_ss.lib,timing model,ss,2098252,27ee75841c3cef8f293ef2285e47f44c9ebf6be72d4826c0c098426c89d28173
cpa_bank_ss.spef,parasitics,ss,16838021,a27c43947d719d23dcf084b2ed1771861ac8e2fba4deadda4ff0eff55c2c220b
cpa_bank_tt.lib,timing model,tt,2211067,6d797394d14f512b03cda28a5bb5f573d454cbee87b50061dbbcb8ed395480a0
