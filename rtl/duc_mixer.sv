// ---------------------------------------------------------------
// duc_mixer.sv
// Complex mixer on two shared multipliers
// ---------------------------------------------------------------

module duc_mixer (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               load,
    input  logic               subtract,
    input  logic signed [15:0] in_phase,
    input  logic signed [15:0] quadrature,
    input  logic signed [15:0] sine,
    input  logic signed [15:0] cosine,
    output logic signed [15:0] mixed
);

    // The operands swap in the second cycle of a sample, so the products
    // give I*cos, Q*sin first and Q*cos, I*sin second.
    logic signed [15:0] operand_cosine;
    logic signed [15:0] operand_sine;
    logic signed [31:0] product_cosine;
    logic signed [31:0] product_sine;

    // rounding and saturation
    /* verilator lint_off UNUSEDSIGNAL */
    logic signed [32:0] sum;
    /* verilator lint_on UNUSEDSIGNAL */
    logic signed [17:0] scaled;

    always_comb begin
        if (subtract) begin
            sum = 33'(product_cosine) - 33'(product_sine) + 33'sd16384;
        end else begin
            sum = 33'(product_cosine) + 33'(product_sine) + 33'sd16384;
        end
    end

    assign scaled = sum[32:15];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            operand_cosine <= 16'sd0;
            operand_sine   <= 16'sd0;
            product_cosine <= 32'sd0;
            product_sine   <= 32'sd0;
            mixed          <= 16'sd0;
        end else begin
            if (load) begin
                operand_cosine <= in_phase;
                operand_sine   <= quadrature;
            end else begin
                operand_cosine <= operand_sine;
                operand_sine   <= operand_cosine;
            end

            product_cosine <= operand_cosine * cosine;
            product_sine   <= operand_sine * sine;

            if (scaled > 18'sd32767) begin
                mixed <= 16'sd32767;
            end else if (scaled < -18'sd32768) begin
                mixed <= -16'sd32768;
            end else begin
                mixed <= scaled[15:0];
            end
        end
    end

endmodule
