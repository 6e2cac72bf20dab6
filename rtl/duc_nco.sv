// ---------------------------------------------------------------
// duc_nco.sv
// Carrier NCO with serial start-phase multiply
// ---------------------------------------------------------------

module duc_nco
    import duc_tables_pkg::*;
(
    input  logic               clk,
    input  logic               rst_n,

    input  logic               word_load,
    input  logic [31:0]        frequency_word,
    input  logic [31:0]        phase_word,

    input  logic               phase_clear,
    input  logic               phase_step,
    input  logic               phase_bit,
    input  logic               phase_add,
    input  logic               advance,
    input  logic               lookup_sine,

    output logic signed [15:0] sine,
    output logic signed [15:0] cosine
);

    logic [31:0] frequency;
    logic [31:0] phase_offset;
    logic [31:0] phase;

    // One adder serves the run and the lead-in. During the lead-in the
    // start phase PHASE + FREQ * nco_base is built most significant bit first.
    logic [31:0] phase_base;
    logic [31:0] phase_addend;

    always_comb begin
        if (phase_step) begin
            phase_base = {phase[30:0], 1'b0};
        end else begin
            phase_base = phase;
        end

        if (phase_add) begin
            phase_addend = phase_offset;
        end else if (phase_step && !phase_bit) begin
            phase_addend = 32'd0;
        end else begin
            phase_addend = frequency;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frequency    <= 32'd0;
            phase_offset <= 32'd0;
            phase        <= 32'd0;
        end else begin
            if (word_load) begin
                frequency    <= frequency_word;
                phase_offset <= phase_word;
            end

            if (phase_clear) begin
                phase <= 32'd0;
            end else if (phase_step || phase_add || advance) begin
                phase <= phase_base + phase_addend;
            end
        end
    end

    // Quarter-wave lookup, sine then cosine of the same phase. The sine
    // leaves negated for the first cycle of a sample and plain for the second.
    logic [1:0]  quadrant;
    logic [7:0]  angle;
    logic [7:0]  table_index;
    logic        table_negative;
    logic [14:0] table_value;
    logic        value_negative;
    logic signed [15:0] value_signed;
    logic signed [15:0] sine_early;

    assign quadrant = phase[31:30];
    assign angle    = phase[29:22];

    always_comb begin
        if (lookup_sine) begin
            table_index    = angle ^ {8{quadrant[0]}};
            table_negative = quadrant[1];
        end else begin
            table_index    = angle ^ {8{~quadrant[0]}};
            table_negative = quadrant[1] ^ quadrant[0];
        end
    end

    assign value_signed = value_negative ? -$signed({1'b0, table_value}) : $signed({1'b0, table_value});

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            table_value    <= 15'd0;
            value_negative <= 1'b0;
            sine_early     <= 16'sd0;
            sine           <= 16'sd0;
            cosine         <= 16'sd0;
        end else begin
            table_value    <= QUARTER_SINE[table_index][14:0];
            value_negative <= table_negative;

            if (lookup_sine) begin
                cosine <= value_signed;
                sine   <= sine_early;
            end else begin
                sine_early <= -value_signed;
                sine       <= -sine;
            end
        end
    end

endmodule
