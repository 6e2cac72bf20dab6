// ---------------------------------------------------------------
// duc_format_hold.sv
// Output format crossing and held pair
// ---------------------------------------------------------------

module duc_format_hold (
    input  logic       clk,
    input  logic       rst_n,
    input  logic [1:0] format_async,
    input  logic [1:0] run,
    input  logic       dac_valid,
    output logic [1:0] format_held
);

    // synchronisers from clk_ring
    logic [1:0] format_sync;

    for (genvar b = 0; b < 2; b++) begin : g_sync
        duc_sync_bit u_sync (
            .clk      (clk),
            .rst_n    (rst_n),
            .async_in (format_async[b]),
            .sync_out (format_sync[b])
        );
    end

    // Take only a pair that has stayed the same for a cycle, because the
    // bits can resolve in different cycles and a mixed pair would be held
    // for a whole run.
    logic [1:0] format_settled;
    logic       format_load;

    assign format_load = (run == 2'b00) && !dac_valid && (format_sync == format_settled);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            format_settled <= 2'd0;
            format_held    <= 2'd0;
        end else begin
            format_settled <= format_sync;

            if (format_load) begin
                format_held <= format_sync;
            end
        end
    end

endmodule
