# ---------------------------------------------------------------
# duc_format_hold.sby
# Proof and covers of the output format hold
# ---------------------------------------------------------------

[tasks]
prove
cover

# Induction closes from depth 4.
[options]
prove: mode prove
prove: depth 8
cover: mode cover
cover: depth 24

[engines]
smtbmc yices

[script]
read -formal -sv duc_sync_bit.sv duc_format_hold.sv
read -formal -sv duc_format_hold_check.sv
prep -top duc_format_hold_check

# The RTL folder comes from make, since the proof also runs on a changed copy.
[files]
$FORMAL_RTL/duc_sync_bit.sv
$FORMAL_RTL/duc_format_hold.sv
formal/duc_format_hold_check.sv
