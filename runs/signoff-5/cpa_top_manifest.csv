file,view,corner_or_mode,bytes,sha256
cpa_top.def,placement and wiring,,201742564,ba9c86628fc772587e643a5d93f68d6febfd6a87b497c2adb3227d7153240ea3
cpa_top.gds,layout,,224199772,44c600d4312d780008b60890b2fb1e3efacdb29cd80372feeaa8274f3e7cd355
cpa_top.lef,abstract,,368507,805e8ed80085959687c777a455849dc3a40e59fd73f57019dd554fe445af9e8e
cpa_top.odb,database,,447848828,72c7d6b982f709168200b1d6306811eae504dbabe9cfde1a658e3586a28e2ea6
cpa_top.v,netlist,,53279015,7de5963516fd44b77b551b1d40fca46288a34f6908574a66bd6dfde533426155
cpa_top_boundary_timing.csv,worst paths across each bank boundary,,15897,c82f8c2de8b3b2d8814befb6e456b32de8e0e12de4d97bd508a2b51ef9b93b0e
cpa_top_clock_table.csv,insertion delay and skew by instance,,1063,dd028f9d423f0778982edcf5cdfe8e6d6e7726d94eaba6210dc2c643da0906d3
cpa_top_ff.lib,timing model,ff,3618803,0d551983eeb7a4c20218599062b7b74bcc0265f6670c22c2177730424ce1d5f5
cpa_top_ff.spef,parasitics,ff,197325736,bb63d1f8cd2a309a7964f66ef83da8036d0191c136f1d60c20898ce5e660fc54
cpa_top_flat_timing.csv,flat timing over both levels,,371,1c8525632cf71f69d67c2db0bf0b5f805d61f10e442f2cb9ddb461c6a548031d
cpa_top_func.sdc,constraints,func,804133,3fb98103b79a0be5741ad74cdefcd3628babdf3c8136fd3d1b9f9d504213042c
cpa_top_port_budget.csv,port budget,,5572,22fa6b7eb3df3e55df13ccc4b573e19cb9ce68b667a8e053a5c2026ce8f1e252
cpa_top_scan_chains.csv,scan chains,,427,ca2ad71bf805e90b0314ffb0990c0ef14153d000fa35076afb7aa0c89ecafc2c
cpa_top_shift.sdc,constraints,shift,803769,53312c5b09a52302a5b3add6013c0a6d779326d7ea0d1d5eaebe0e5e654d857e
cpa_top_ss.lib,timing model,ss,3738781,a26df39b5913b83b6b890327e04b9d6ede19eda6de7ec9f20a4842ce9c4ca057
cpa_top_ss.spef,parasitics,ss,197325736,bb63d1f8cd2a309a7964f66ef83da8036d0191c136f1d60c20898ce5e660fc54
cpa_top_tt.lib,timing model,tt,3704752,77b1f2289305ee0c5af9baf8ccc409e991f118c677d147fb95c742558c528694
