name,figure,value
engine,cell_area_um2,5301.3
engine,core_area_um2,16763.4
engine,die_area_um2,17313.8
engine,excepted_endpoints,0
engine,exceptions,6
engine,hold_slack_ns,0.004264
engine,period_ns,1
engine,power_mw,43.3902
engine,setup_slack_ns,-0.00426
engine,synth_cells,30522
engine,timed_endpoints,48192
engine,wire_length_um,242204
