// ---------------------------------------------------------------
// duc_sync_bit_meta.sv
// Bench model of duc_sync_bit with metastable samples
// ---------------------------------------------------------------
// Built in place of rtl/duc_sync_bit.sv by the unit benches' metastable
// runs. A first stage whose input differs from it at an edge may, at
// random, resolve to its old value once, as a sample taken in the
// flop's setup window can, and then takes the new value at the next
// edge. Zero-delay simulation otherwise takes every change at the first
// edge after it. Each instance prints its count of such samples at the
// end.

module duc_sync_bit #(
    parameter logic RESET_VALUE = 1'b0
) (
    input  logic clk,
    input  logic rst_n,
    input  logic async_in,
    output logic sync_out
);

    logic stage1;
    logic stage2;
    logic held_back;
    int   late_samples = 0;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage1    <= RESET_VALUE;
            stage2    <= RESET_VALUE;
            held_back <= 1'b0;
        end else begin
            if ((async_in != stage1) && !held_back && ($urandom % 2 == 1)) begin
                held_back    <= 1'b1;
                late_samples <= late_samples + 1;
            end else begin
                stage1    <= async_in;
                held_back <= 1'b0;
            end
            stage2 <= stage1;
        end
    end

    assign sync_out = stage2;

    final begin
        $display("META %m: %0d late samples", late_samples);
    end

endmodule
