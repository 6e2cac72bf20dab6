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

    logic [15:0]        gain;
    logic signed [31:0] product;
    /* verilator lint_off UNUSEDSIGNAL */
    logic signed [32:0] sum;
    /* verilator lint_on UNUSEDSIGNAL */
    logic signed [18:0] scaled;

    assign sum    = 33'(product) + 33'sd8192;
    assign scaled = sum[32:14];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            gain       <= 16'd0;
            product    <= 32'sd0;
            sample_out <= 16'sd0;
        end else begin
            if (word_load) begin
                gain <= gain_word;
            end

            product <= 32'(sample_in) * $signed({16'd0, gain});

            if (scaled > 19'sd32767) begin
                sample_out <= 16'sd32767;
            end else if (scaled < -19'sd32768) begin
                sample_out <= -16'sd32768;
            end else begin
                sample_out <= scaled[15:0];
            end
        end
    end

endmodule
