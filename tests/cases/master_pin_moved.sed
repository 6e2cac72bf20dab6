# dac_valid's pin 10 um further along the edge
/^  PIN dac_valid$/,/^  END dac_valid$/s/RECT  \([0-9]\)\.\([0-9]*\) \([-0-9.]*\) \([0-9]\)\./RECT  1\1.\2 \3 1\4./
