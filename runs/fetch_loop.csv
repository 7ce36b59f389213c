revision,rtl_commit,flow_commit,stage,variant,fetch_loop_to_registers_ns,fetch_loop_to_sram_address_ns,core_clk_wns_ns,core_clk_tns_ns,mem_clk_wns_ns,record
1,9e300f7,3ebf8e7,placed,rev1,-0.146,2.593,-0.345,-9.60,1.599,place_rev1_rev2.rst
2,3ebf8e7,3ebf8e7,placed,base,-0.137,3.486,-0.322,-11.99,1.604,place_rev1_rev2.rst
2,3ebf8e7,d8baae2,clock tree,base,-0.350,3.383,-0.504,-22.07,1.639,cts_rev2.rst
3,d8baae2,d8baae2,placed,base,0.003,1.645,-0.883,-36.15,1.642,place_rev3_rev4.rst
3,d8baae2,d8baae2,clock tree,base,0.007,1.596,-1.351,-57.02,1.619,place_rev3_rev4.rst
4,9f0418e,9f0418e,placed,expA,-0.013,2.507,-0.062,-0.69,1.587,place_rev3_rev4.rst
4,9f0418e,b0afcf8,clock tree,base,0.009,2.394,-0.145,-2.99,1.635,route_rev4.rst
4,9f0418e,73bade3,routed (OpenRCX),base,-0.727,0.899,-0.868,-54.87,1.464,route_rev4.rst
4,9f0418e,6e12b05 (52% outline),routed (OpenRCX),base,-0.413,1.067,-0.928,-89.76,1.413,route_rev4.rst
5,3fe3c39,9d84b58,global route,base (wirelength-driven placement),,,-0.379,,1.519,route_rev5.rst
5,3fe3c39,4211668,global route,td (timing-driven placement),0.012,1.821,-0.157,,1.499,route_rev5.rst
5,3fe3c39,600a4b4,routed (sign-off corner parasitics),final,0.242,1.456,0.116,0.00,1.306,route_rev5.rst
5 with the band threshold,3fe3c39 and eco/rtl.patch,1509821,routed (sign-off),eco,-3.121,,-3.121,,,route_rev5.rst
5,3fe3c39,95d4775,routed (sign-off corner parasitics),final,0.242,1.541,0.116,0.00,1.296,closing_rev5.rst
5 with the band threshold,3fe3c39 and eco/rtl.patch,95d4775,routed (sign-off corner parasitics),eco,0.242,0.661,0.120,0.00,1.296,closing_rev5.rst
5,3fe3c39,b9bcdbd,routed (sign-off corner parasitics),final,0.338,2.198,0.185,0.00,1.306,area_recovery.rst
5 with the band threshold,3fe3c39 and eco/rtl.patch,b9bcdbd,routed (sign-off corner parasitics),eco,0.222,1.354,0.184,0.00,1.306,area_recovery.rst
5,3fe3c39,659b679,routed (sign-off corner parasitics),final,0.201,1.670,0.201,0.00,1.370,metal_eco.rst
5 with the band threshold,3fe3c39 and eco/rtl.patch,659b679 base and fd939ef mapping,routed (sign-off corner parasitics),eco,0.084,0.752,0.084,0.00,1.370,metal_eco.rst
5,3fe3c39,223bff8,routed (sign-off corner parasitics),final,0.044,1.715,-0.008,-0.01,1.329,metal_eco.rst
5,3fe3c39,d948c3a,routed (sign-off corner parasitics),final,-0.012,0.498,-0.119,-0.12,1.246,metal_eco.rst
5 with the band threshold,3fe3c39 and eco/rtl.patch,d948c3a,routed (sign-off corner parasitics),eco,-0.989,-0.586,-0.989,-4.97,1.246,metal_eco.rst
6,54ce046,204f215,routed (sign-off corner parasitics),final,0.147,2.039,0.147,0.00,1.314,rev6_tag_wrap.rst
6 with the band threshold,54ce046 and eco/rtl.patch,8705475,routed (sign-off corner parasitics),eco,0.126,0.909,0.126,0.00,1.314,rev6_tag_wrap.rst
