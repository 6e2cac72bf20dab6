# ---------------------------------------------------------------
# duc_word_sync.sby
# Proof and covers of the ring word crossing
# ---------------------------------------------------------------

[tasks]
prove_offset prove
prove_enable prove
cover

# RELEASE_OFFSET is 9 bits wide and CARRIER_ENABLE 8.
[options]
prove: mode prove
prove: depth 8
cover: mode cover
cover: depth 48

[engines]
smtbmc yices

[script]
read -formal -sv duc_sync_bit.sv duc_word_sync.sv
read -formal -sv duc_word_sync_check.sv
prove_enable: chparam -set WIDTH 8 duc_word_sync_check
prep -top duc_word_sync_check

# The RTL folder comes from make, since the proof also runs on a changed copy.
[files]
$FORMAL_RTL/duc_sync_bit.sv
$FORMAL_RTL/duc_word_sync.sv
formal/duc_word_sync_check.sv
