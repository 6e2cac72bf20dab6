// ---------------------------------------------------------------
// duc_gain.sv
// Carrier gain, I and Q in turn
// ---------------------------------------------------------------

module duc_gain (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               word_load,
    input  logic [15:0]        gain_word,
    input  logic signed [15:0] sample_in,
    output logic signed [15:0] sample_out
);

    logic [15:0] gain;

    // product split at bit 8 of the gain, halves summed in the next cycle
    logic signed [24:0] product_high;
    logic signed [24:0] product_low;
    /* verilator lint_off UNUSEDSIGNAL */
    logic signed [33:0] sum;
    /* verilator lint_on UNUSEDSIGNAL */
    logic signed [19:0] scaled;

    assign sum    = (34'(product_high) <<< 8) + 34'(product_low) + 34'sd8192;
    assign scaled = sum[33:14];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            gain         <= 16'd0;
            product_high <= 25'sd0;
            product_low  <= 25'sd0;
            sample_out   <= 16'sd0;
        end else begin
            if (word_load) begin
                gain <= gain_word;
            end

            product_high <= 25'(sample_in) * $signed({17'd0, gain[15:8]});
            product_low  <= 25'(sample_in) * $signed({17'd0, gain[7:0]});

            if (scaled > 20'sd32767) begin
                sample_out <= 16'sd32767;
            end else if (scaled < -20'sd32768) begin
                sample_out <= -16'sd32768;
            end else begin
                sample_out <= scaled[15:0];
            end
        end
    end

endmodule
