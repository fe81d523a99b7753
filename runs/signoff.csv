name,figure,value
rotorua_vdec,bench_decode_cycles,6104
rotorua_vdec,bench_frame_rate_margin_pct,11.6
rotorua_vdec,bench_precinct_cycles,6125
rotorua_vdec,bench_synth_cycles,2002
rotorua_vdec,bench_underflows,0
rotorua_vdec,cell_area_um2,601650
rotorua_vdec,core_area_um2,4.5535e+06
rotorua_vdec,die_area_um2,8.14451e+06
rotorua_vdec,excepted_endpoints,8498
rotorua_vdec,exceptions,39
rotorua_vdec,hold_slack_ns,0.05456
rotorua_vdec,max_delays_ns,19.196
rotorua_vdec,period_ns,8.696
rotorua_vdec,power_mw,93.6285
rotorua_vdec,setup_slack_ns,0.129075
rotorua_vdec,synth_cells,30126
rotorua_vdec,timed_endpoints,41082
rotorua_vdec,wire_length_um,4.41556e+06
