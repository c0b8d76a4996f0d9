file,view,corner_or_mode,bytes,sha256
cpa_bank.def,placement and wiring,,19846084,02a983f04cf9095c8c1730e9d4b5d4887f408a59a32fea6fa75e3a9efced098b
cpa_bank.gds,layout,,23229080,72c096d6ee404f76a14b3e884416c69b63cc257260628580c48a0c45a0f2d45d
cpa_bank.lef,abstract,,120601,db547dc78d03411c1cd27a82c923cd3bfccc330f0b075b5d52fe4af8aa4e4eed
cpa_bank.odb,database,,37560896,dbba90582089a28fe2b1f3d29609218dc45e04ee9c96150ab23f010b8fdf1868
cpa_bank.v,netlist,,3164481,78a9f088feb37016cb7d8fdb73f910d436b3cd1f939a9d6447a38dbb2676f097
cpa_bank_clock_budget.csv,clock budget,,134,80f671090e4ef0d0fc12e3eb92ecff0e750c2cd2212821c846ddf9b1753ccf2e
cpa_bank_ff.lib,timing model,ff,2221482,055a916c4ad82115488548e0e5589a526f5bf2f135a2feee9b4d086e911abb26
cpa_bank_ff.spef,parasitics,ff,16951013,3e4379f9c30f917a287a3ed71a97597773acd492ac472b96b9333015d5e7e804
cpa_bank_func.sdc,constraints,func,344200,6a68853121270c5a26685d94252724a42acaef8f4444de2a95cade6f26e8e726
cpa_bank_port_budget.csv,port budget,,4746,2af358b95b26df4409bec88b33072b757232e5756abd6fe6e5387257b8d38426
cpa_bank_scan_chains.csv,scan chains,,121,02b01c9121f4e2eb467370dcb49ff83bc6f552e46802eae46d1c6324f46cbd6f
cpa_bank_shift.sdc,constraints,shift,344106,5e4c38779d9a160a7ca46bab89fb06602d56fade704ab46da1568db4f664b8e8
cpa_bank_ss.lib,timing model,ss,2104358,e6a828e11d4f9fc91b28021eb59b545870928f63edef8ff5f0a0072380000f56
cpa_bank_ss.spef,parasitics,ss,16951013,3e4379f9c30f917a287a3ed71a97597773acd492ac472b96b9333015d5e7e804
cpa_bank_tt.lib,timing model,tt,2226321,9c70b9b20518dc544af6c89b8834a14f7722f4f09f7effbfa4cf9e8f95c9f0b3
