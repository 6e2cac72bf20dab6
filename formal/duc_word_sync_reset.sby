# ---------------------------------------------------------------
# duc_word_sync_reset.sby
# Proof that the compare register's reset changes no output
# ---------------------------------------------------------------

[tasks]
prove

# Induction closes from depth 4.
[options]
prove: mode prove
prove: depth 6

[engines]
smtbmc yices

[script]
read -formal -sv duc_sync_bit.sv duc_word_sync.sv duc_word_sync_free.sv
read -formal -sv duc_word_sync_reset_check.sv
prep -top duc_word_sync_reset_check

# The copy without the reset comes from make, made from the RTL by sed.
[files]
$FORMAL_RTL/duc_sync_bit.sv
$FORMAL_RTL/duc_word_sync.sv
$FORMAL_FREE/duc_word_sync_free.sv
formal/duc_word_sync_reset_check.sv
