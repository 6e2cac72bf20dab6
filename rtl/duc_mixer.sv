// ---------------------------------------------------------------
// duc_mixer.sv
// Complex mixer on one shared sum of products
// ---------------------------------------------------------------

module duc_mixer (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               load,
    input  logic signed [15:0] in_phase,
    input  logic signed [15:0] quadrature,
    input  logic signed [15:0] sine,
    input  logic signed [15:0] cosine,
    output logic signed [15:0] mixed
);

    // The operands swap in the second cycle of a sample. With the sine
    // negated in the first cycle the sum gives I*cos - Q*sin, then
    // Q*cos + I*sin.
    logic signed [15:0] operand_cosine;
    logic signed [15:0] operand_sine;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            operand_cosine <= 16'sd0;
            operand_sine   <= 16'sd0;
        end else if (load) begin
            operand_cosine <= in_phase;
            operand_sine   <= quadrature;
        end else begin
            operand_cosine <= operand_sine;
            operand_sine   <= operand_cosine;
        end
    end

    // The products are split at bit 8 of the trigonometric operand and
    // summed in two halves, so that no cycle holds a full 16 by 16 multiply.
    logic signed [24:0] sum_high;
    logic signed [25:0] sum_low;
    /* verilator lint_off UNUSEDSIGNAL */
    logic signed [33:0] sum;
    /* verilator lint_on UNUSEDSIGNAL */
    logic signed [18:0] scaled;

    assign sum    = (34'(sum_high) <<< 8) + 34'(sum_low) + 34'sd16384;
    assign scaled = sum[33:15];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sum_high <= 25'sd0;
            sum_low  <= 26'sd0;
            mixed    <= 16'sd0;
        end else begin
            sum_high <= 25'(operand_cosine * $signed(cosine[15:8])) + 25'(operand_sine * $signed(sine[15:8]));
            sum_low  <= 26'(operand_cosine * $signed({1'b0, cosine[7:0]})) + 26'(operand_sine * $signed({1'b0, sine[7:0]}));

            if (scaled > 19'sd32767) begin
                mixed <= 16'sd32767;
            end else if (scaled < -19'sd32768) begin
                mixed <= -16'sd32768;
            end else begin
                mixed <= scaled[15:0];
            end
        end
    end

endmodule
