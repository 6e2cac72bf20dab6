# one ECO gate of the edited partition netlist takes another function
0,/sg13g2_a21oi_1 eco_cell_/s/sg13g2_a21oi_1 eco_cell_/sg13g2_o21ai_1 eco_cell_/
