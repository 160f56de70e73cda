run,class,instances,internal_mw,switching_mw,leakage_mw,total_mw
ha_slice,synthesized,24201,2.630,0.371,0.043,3.044
ha_slice,hold buffers,1396,0.183,0.055,0.000,0.238
ha_slice,clock tree,556,0.476,1.120,0.002,1.598
ha_slice,port buffers,1040,0.152,0.255,0.003,0.410
ha_slice,column repeaters,0,0.000,0.000,0.000,0.000
ha_slice,repair buffers,3180,0.054,0.347,0.010,0.411
ha_slice,scan enable tree,192,0.000,0.000,0.000,0.000
ha_slice,lockup latches,514,0.037,0.001,0.001,0.038
ha_slice,SRAM macros,8,29.072,0.035,1.031,30.138
ha_slice,physical,69623,0.000,0.000,0.000,0.000
ha_slice,total,100710,32.603,2.185,1.089,35.877
home_agent,synthesized,15870,2.678,0.525,0.032,3.235
home_agent,hold buffers,3604,0.587,0.294,0.000,0.881
home_agent,clock tree,661,0.678,1.096,0.002,1.776
home_agent,port buffers,2770,0.393,0.243,0.002,0.639
home_agent,column repeaters,4364,0.469,0.460,0.010,0.940
home_agent,repair buffers,9011,0.469,1.236,0.017,1.723
home_agent,scan enable tree,442,0.000,0.000,0.000,0.000
home_agent,lockup latches,469,0.102,0.002,0.001,0.105
home_agent,SRAM macros,0,0.000,0.000,0.000,0.000
home_agent,physical,1238435,0.000,0.000,0.000,0.000
home_agent,total,1275626,5.377,3.857,0.065,9.299
