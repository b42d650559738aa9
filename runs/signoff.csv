name,figure,value
rs_tile,cell_area_um2,2792.68
rs_tile,core_area_um2,4073.52
rs_tile,die_area_um2,4360.72
rs_tile,excepted_endpoints,0
rs_tile,exceptions,2
rs_tile,hold_slack_ns,0.007803
rs_tile,period_ns,1
rs_tile,power_mw,5.19025
rs_tile,setup_slack_ns,0.033756
rs_tile,synth_cells,14607
rs_tile,timed_endpoints,14304
rs_tile,wire_length_um,96487.9
