// ---------------------------------------------------------------
// duc_gray_crossing.sv
// Gray-coded event counter with per-bit synchronisers
// ---------------------------------------------------------------

module duc_gray_crossing #(
    parameter int WIDTH = 16
) (
    input  logic             clk_source,
    input  logic             rst_source_n,
    input  logic             increment,

    input  logic             clk_destination,
    input  logic             rst_destination_n,
    output logic [WIDTH-1:0] count
);

    function automatic logic [WIDTH-1:0] gray_to_binary(input logic [WIDTH-1:0] code);
        logic [WIDTH-1:0] value;
        value[WIDTH-1] = code[WIDTH-1];
        for (int i = WIDTH - 2; i >= 0; i--) begin
            value[i] = value[i + 1] ^ code[i];
        end
        return value;
    endfunction

    logic [WIDTH-1:0] gray;
    logic [WIDTH-1:0] binary_next;
    logic [WIDTH-1:0] gray_synced;

    // source count, one code step a cycle at most
    assign binary_next = gray_to_binary(gray) + 1'b1;

    always_ff @(posedge clk_source or negedge rst_source_n) begin
        if (!rst_source_n) begin
            gray <= '0;
        end else if (increment) begin
            gray <= binary_next ^ (binary_next >> 1);
        end
    end

    // destination copy
    for (genvar i = 0; i < WIDTH; i++) begin : bit_sync
        duc_sync_bit u_sync (
            .clk      (clk_destination),
            .rst_n    (rst_destination_n),
            .async_in (gray[i]),
            .sync_out (gray_synced[i])
        );
    end

    assign count = gray_to_binary(gray_synced);

endmodule
