// ---------------------------------------------------------------
// duc_format_hold_check.sv
// Formal harness of the output format hold
// ---------------------------------------------------------------

module duc_format_hold_check #(
    parameter int MIN_GAP = 37
) (
    input  logic       clk,
    input  logic       rst_n,
    input  logic [1:0] format_async,
    input  logic [1:0] late,
    input  logic [1:0] run,
    input  logic       dac_valid
);

    // ring register history
    logic [1:0] format_last;
    logic [1:0] format_before;
    logic [1:0] format_prior;
    logic [5:0] gap;
    logic       format_write;

    assign format_write = (format_async != format_last);
    assign format_prior = format_write ? format_last : format_before;

    always @(posedge clk) begin
        format_last <= format_async;
        gap         <= format_write ? 6'd1 : (gap < MIN_GAP ? gap + 6'd1 : gap);
        if (format_write) begin
            format_before <= format_last;
        end
    end

    // Start in reset with no write pending, so a write can come at once.
    initial begin
        assume (!rst_n);
        assume (format_last == format_async);
        assume (format_before == format_async);
        assume (gap == MIN_GAP);
    end

    // writes at least MIN_GAP cycles apart
    always @* begin
        if (format_write) begin
            assume (gap >= MIN_GAP);
        end
    end

    // Each bit's first stage can take the old value in the cycle of a write,
    // which stands for a flop that resolves late, so the two bits of one
    // write can reach the held pair's inputs in different cycles.
    logic [1:0] format_sampled;

    assign format_sampled = (late & format_last) | (~late & format_async);

    // design under proof
    logic [1:0] format_held;

    duc_format_hold dut (
        .clk          (clk),
        .rst_n        (rst_n),
        .format_async (format_sampled),
        .run          (run),
        .dac_valid    (dac_valid),
        .format_held  (format_held)
    );

    // pairs the register has held
    logic [3:0] format_seen;

    initial assume (format_seen == (4'b0001 << format_async));

    always @(posedge clk) begin
        format_seen <= format_seen | (4'b0001 << format_async);
    end

    // held pair checks
    logic       past_valid = 1'b0;
    logic [1:0] held_last;
    logic [1:0] run_last;
    logic       dac_valid_last;

    always @(posedge clk) begin
        past_valid     <= 1'b1;
        held_last      <= format_held;
        run_last       <= run;
        dac_valid_last <= dac_valid;
    end

    always @* begin
        if (past_valid && rst_n) begin
            held_written: assert (format_held == 2'b00 || format_seen[format_held]);

            if (format_held != held_last) begin
                held_whole: assert (format_held == format_async || format_held == format_prior);
                held_idle:  assert (run_last == 2'b00 && !dac_valid_last);
            end
        end
    end

    // write of 0x3 over 0x0 whose bits reach the first stages in different cycles
    logic split_write;
    logic quiet;

    always @(posedge clk) begin
        if (format_write) begin
            split_write <= (format_last == 2'b00) && (format_async == 2'b11) && (late[0] != late[1]);
        end
        quiet <= (format_write || quiet) && run == 2'b00 && !dac_valid;
    end

    initial assume (!split_write);

    // The third cover is the failing case of the review: run rises just after
    // a half pair has been synchronised in an idle cycle, and the pair held
    // through the run is still the old one.
    always @* begin
        if (past_valid && rst_n) begin
            loaded_after_write: cover (gap < MIN_GAP && format_held != held_last && format_held == format_async);
            bits_apart:         cover (format_write && format_last == 2'b00 && format_async == 2'b11 && late[0] != late[1]);
            held_through_run:   cover (split_write && quiet && gap == 3 && run != 2'b00 && format_held == 2'b00);
            loaded_before_run:  cover (split_write && quiet && gap <= 8 && run != 2'b00 && format_held == 2'b11);
        end
    end

endmodule
