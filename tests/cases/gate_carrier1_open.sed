# ---------------------------------------------------------------
# gate_carrier1_open.sed
# Carrier 1 gate enable tied high
# ---------------------------------------------------------------
s/\.enable      (gate_enable\[1\])/.enable      (1'b1)/
