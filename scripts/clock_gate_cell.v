// ---------------------------------------------------------------
// clock_gate_cell.v
// Clock gate model that read_liberty leaves out
// ---------------------------------------------------------------

// Latch open while the clock is low, enabled by the gate or scan enable
module sg13g2_slgcp_1 (
    input  CLK,
    input  GATE,
    input  SCE,
    output GCLK
);

    reg enabled;

    always @(*) begin
        if (!CLK) enabled = GATE | SCE;
    end

    assign GCLK = CLK & enabled;

endmodule
