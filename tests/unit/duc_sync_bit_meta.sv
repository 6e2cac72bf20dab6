// ---------------------------------------------------------------
// duc_sync_bit_meta.sv
// Bench model of duc_sync_bit with metastable samples
// ---------------------------------------------------------------
// Replaces rtl/duc_sync_bit.sv in the metastable unit runs. A first
// stage whose input has changed may, at random, keep its old value for
// one more edge, as a sample taken in the setup window can.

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
