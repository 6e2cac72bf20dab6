name,figure,value
duc_antenna,cell_area_um2,539797
duc_antenna,core_area_um2,1.21297e+06
duc_antenna,die_area_um2,1.2323e+06
duc_antenna,hold_slack_ns,0.073971
duc_antenna,period_ns,8.138
duc_antenna,power_mw,54.1247
duc_antenna,setup_slack_ns,1.37288
duc_antenna,synth_cells,36541
duc_antenna,wire_length_um,1.74871e+06
