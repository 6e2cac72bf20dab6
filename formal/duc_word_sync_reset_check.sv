// ---------------------------------------------------------------
// duc_word_sync_reset_check.sv
// Formal harness of the ring word crossing's reset
// ---------------------------------------------------------------

module duc_word_sync_reset_check #(
    parameter int WIDTH = 9
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic [WIDTH-1:0] word_async
);

    // Both copies start in reset. The copy without the compare register's
    // reset starts with any value there, as a reset with the clock stopped
    // leaves it.
    logic start = 1'b1;

    always @(posedge clk) begin
        start <= 1'b0;
    end

    always @* begin
        if (start) begin
            assume (!rst_n);
        end
    end

    logic [WIDTH-1:0] word;
    logic [WIDTH-1:0] word_free;

    duc_word_sync #(
        .WIDTH (WIDTH)
    ) dut (
        .clk        (clk),
        .rst_n      (rst_n),
        .word_async (word_async),
        .word       (word)
    );

    duc_word_sync_free #(
        .WIDTH (WIDTH)
    ) free (
        .clk        (clk),
        .rst_n      (rst_n),
        .word_async (word_async),
        .word       (word_free)
    );

    // After a reset the two copies differ only in that register, while the
    // synchronised word and the word last passed on are zero.
    always @* begin
        if (!start && rst_n) begin
            same_word: assert (word == word_free);
        end
    end

endmodule
