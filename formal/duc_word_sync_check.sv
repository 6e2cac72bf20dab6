// ---------------------------------------------------------------
// duc_word_sync_check.sv
// Formal harness of the ring word crossing
// ---------------------------------------------------------------

module duc_word_sync_check #(
    parameter int WIDTH   = 9,
    parameter int MIN_GAP = 37,
    parameter int SETTLE  = 4
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic [WIDTH-1:0] word_async,
    input  logic [WIDTH-1:0] late
);

    // ring register history
    logic [WIDTH-1:0] async_last;
    logic [WIDTH-1:0] word_before;
    logic [WIDTH-1:0] word_prior;
    logic [5:0]       gap;
    logic             write;

    assign write      = (word_async != async_last);
    assign word_prior = write ? async_last : word_before;

    always @(posedge clk) begin
        async_last <= word_async;
        gap        <= write ? 6'd1 : (gap < MIN_GAP ? gap + 6'd1 : gap);
        if (write) begin
            word_before <= async_last;
        end
    end

    // Start in reset with no write pending, so a write can come at once.
    initial begin
        assume (!rst_n);
        assume (async_last == word_async);
        assume (word_before == word_async);
        assume (gap == MIN_GAP);
    end

    // writes at least MIN_GAP cycles apart
    always @* begin
        if (write) begin
            assume (gap >= MIN_GAP);
        end
    end

    // Each bit's first stage can take the old value in the cycle of a write,
    // which stands for a flop that resolves late, so the bits of one write
    // can reach the comparison in different cycles.
    logic [WIDTH-1:0] word_sampled;

    assign word_sampled = (late & async_last) | (~late & word_async);

    // design under proof
    logic [WIDTH-1:0] word;

    duc_word_sync #(
        .WIDTH (WIDTH)
    ) dut (
        .clk        (clk),
        .rst_n      (rst_n),
        .word_async (word_sampled),
        .word       (word)
    );

    // output history
    // A reset can come at any time. fresh marks an output that still shows
    // the reset value. Its first change can be to the old word of a write
    // that came just after the reset, and does not count as that write's.
    logic             past_valid = 1'b0;
    logic [WIDTH-1:0] word_previous;
    logic             change;
    logic             fresh;
    logic             changed;
    logic [2:0]       since;

    assign change = (word != word_previous);

    always @(posedge clk) begin
        past_valid    <= 1'b1;
        word_previous <= word;
        fresh         <= !rst_n || (fresh && !change);
        changed       <= !(write || !rst_n) && (changed || (change && !fresh));
        since         <= (write || !rst_n) ? 3'd1 : (since < SETTLE ? since + 3'd1 : since);
    end

    // output checks
    always @* begin
        if (past_valid && rst_n) begin
            word_held:    assert (word == word_async || word == word_prior || (fresh && word == '0));
            word_settled: assert (since < SETTLE || word == (write ? async_last : word_async));

            if (change) begin
                word_whole: assert (word == word_async || (fresh && word == word_prior));
                word_once:  assert (fresh || !changed);
            end
        end
    end

    // write whose changed bits reach the first stages in different cycles
    logic [WIDTH-1:0] flipped;
    logic             split;
    logic             split_write;

    assign flipped = word_async ^ async_last;
    assign split   = write && |(flipped & late) && |(flipped & ~late);

    always @(posedge clk) begin
        if (write || !rst_n) begin
            split_write <= split && rst_n;
        end
    end

    initial assume (!split_write);

    // The second cover is the cycle in which a mixed synchronised word would
    // have reached the output of a plain synchroniser.
    always @* begin
        if (past_valid && rst_n) begin
            bits_apart:   cover (split && !fresh && word == async_last);
            old_held:     cover (split_write && since == 2 && word == word_prior && word != word_async && !fresh);
            new_reached:  cover (split_write && change && word == word_async && !fresh);
            next_write:   cover (split_write && write && word == async_last && !fresh);
        end
    end

endmodule
