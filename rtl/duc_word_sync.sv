// ---------------------------------------------------------------
// duc_word_sync.sv
// Crossing of a ring register word into clk_dsp
// ---------------------------------------------------------------

module duc_word_sync #(
    parameter int WIDTH = 8
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic [WIDTH-1:0] word_async,
    output logic [WIDTH-1:0] word
);

    // synchronisers from clk_ring
    logic [WIDTH-1:0] word_sync;

    for (genvar b = 0; b < WIDTH; b++) begin : g_sync
        duc_sync_bit u_sync (
            .clk      (clk),
            .rst_n    (rst_n),
            .async_in (word_async[b]),
            .sync_out (word_sync[b])
        );
    end

    // The bits of one write can resolve in different cycles, one apart at
    // most, since each path is bounded to less than a clk_dsp period. A
    // synchronised word is passed on only once it equals that of the cycle
    // before; until then the word last passed on stands, so the output
    // holds the old word or the new one and never a mix.
    logic [WIDTH-1:0] word_last;
    logic [WIDTH-1:0] word_taken;

    assign word = (word_sync == word_last) ? word_sync : word_taken;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            word_last  <= '0;
            word_taken <= '0;
        end else begin
            word_last  <= word_sync;
            word_taken <= word;
        end
    end

endmodule
