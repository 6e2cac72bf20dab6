// ---------------------------------------------------------------
// duc_decoder.sv
// Four-context backward-adaptive IQ decoder
// ---------------------------------------------------------------

module duc_decoder
    import duc_tables_pkg::*;
(
    input  logic               clk,
    input  logic               rst_n,

    input  logic               code_valid,
    input  logic [3:0]         code,
    input  logic               code_stream,
    input  logic               code_carrier,
    input  logic               code_first,
    input  logic               code_mute,

    output logic               sample_valid,
    output logic               sample_stream,
    output logic               sample_carrier,
    output logic               sample_first,
    output logic signed [15:0] sample
);

    // Contexts rotate one place a cycle, so the context of a stream is
    // back at the head exactly when its next code arrives four cycles later.
    // The step size is looked up and scaled by the code one cycle ahead,
    // which leaves only add, saturate and register in the predictor loop.

    // context registers
    logic signed [15:0] predictor0;
    logic signed [15:0] predictor1;
    logic signed [15:0] predictor2;
    logic signed [15:0] predictor3;
    logic [5:0]         index0;
    logic [5:0]         index1;
    logic [5:0]         index2;
    logic [5:0]         index3;
    logic [14:0]        step1;
    logic [14:0]        step2;
    logic [14:0]        delta0;

    // update stage
    logic               update_valid;
    logic               update_sign;
    logic [2:0]         update_magnitude;
    logic               update_stream;
    logic               update_carrier;
    logic               update_first;
    logic               update_mute;

    // scaled step for the code in the port register
    logic [14:0]        step_scaled;
    logic [17:0]        step_term0;
    logic [17:0]        step_term1;
    logic [17:0]        step_term2;
    logic [17:0]        step_term3;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [17:0]        step_product;
    /* verilator lint_on UNUSEDSIGNAL */

    assign step_scaled  = code_first ? 15'd16 : step1;
    assign step_term0   = {3'd0, step_scaled};
    assign step_term1   = code[0] ? {2'd0, step_scaled, 1'b0} : 18'd0;
    assign step_term2   = code[1] ? {1'd0, step_scaled, 2'd0} : 18'd0;
    assign step_term3   = code[2] ? {step_scaled, 3'd0} : 18'd0;
    assign step_product = step_term0 + step_term1 + step_term2 + step_term3;

    // reconstruct and predict
    logic signed [16:0] predictor_start;
    logic signed [16:0] predictor_sum;
    logic signed [15:0] predictor_next;

    assign predictor_start = update_first ? 17'sd0 : 17'(predictor0);

    always_comb begin
        if (update_sign) begin
            predictor_sum = predictor_start - $signed({2'd0, delta0});
        end else begin
            predictor_sum = predictor_start + $signed({2'd0, delta0});
        end

        if (update_mute) begin
            predictor_next = 16'sd0;
        end else if (predictor_sum > 17'sd32767) begin
            predictor_next = 16'sd32767;
        end else if (predictor_sum < -17'sd32768) begin
            predictor_next = -16'sd32768;
        end else begin
            predictor_next = predictor_sum[15:0];
        end
    end

    // step index adaptation
    logic signed [7:0] index_sum;
    logic [5:0]        index_next;

    assign index_sum = $signed({2'd0, (update_first ? 6'd0 : index0)})
                     + 8'(INDEX_ADJUST[update_magnitude]);

    always_comb begin
        if (index_sum < 8'sd0) begin
            index_next = 6'd0;
        end else if (index_sum > 8'sd63) begin
            index_next = 6'd63;
        end else begin
            index_next = index_sum[5:0];
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            predictor0       <= 16'sd0;
            predictor1       <= 16'sd0;
            predictor2       <= 16'sd0;
            predictor3       <= 16'sd0;
            index0           <= 6'd0;
            index1           <= 6'd0;
            index2           <= 6'd0;
            index3           <= 6'd0;
            step1            <= 15'd0;
            step2            <= 15'd0;
            delta0           <= 15'd0;
            update_valid     <= 1'b0;
            update_sign      <= 1'b0;
            update_magnitude <= 3'd0;
            update_stream    <= 1'b0;
            update_carrier   <= 1'b0;
            update_first     <= 1'b0;
            update_mute      <= 1'b0;
            sample_valid     <= 1'b0;
            sample_stream    <= 1'b0;
            sample_carrier   <= 1'b0;
            sample_first     <= 1'b0;
        end else begin
            // context loop
            predictor3 <= predictor_next;
            index3     <= index_next;
            predictor2 <= predictor3;
            index2     <= index3;
            step2      <= STEP_TABLE[index3];
            predictor1 <= predictor2;
            index1     <= index2;
            step1      <= step2;
            predictor0 <= predictor1;
            index0     <= index1;
            delta0     <= step_product[17:3];

            // code pipeline
            update_valid     <= code_valid;
            update_sign      <= code[3];
            update_magnitude <= code[2:0];
            update_stream    <= code_stream;
            update_carrier   <= code_carrier;
            update_first     <= code_first;
            update_mute      <= code_mute;

            sample_valid   <= update_valid;
            sample_stream  <= update_stream;
            sample_carrier <= update_carrier;
            sample_first   <= update_first;
        end
    end

    assign sample = predictor3;

endmodule
