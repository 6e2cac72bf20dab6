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

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frequency    <= 32'd0;
            phase_offset <= 32'd0;
        end else if (word_load) begin
            frequency    <= frequency_word;
            phase_offset <= phase_word;
        end
    end

    // ---------------------------------------------------------------
    // Phase accumulator
    // ---------------------------------------------------------------
    // One adder serves the run and the lead-in. During the lead-in the
    // start phase PHASE + FREQ * nco_base is built most significant bit
    // first. The adder is split into halves, and the high half repeats
    // each step of the low half one cycle later with its carry and the
    // bit that a doubling moves across, so every cycle holds a 16-bit add.
    logic [15:0] phase_low;
    logic [15:0] phase_high;
    logic        low_carry;
    logic        low_top;
    logic        high_step;
    logic        high_bit;
    logic        high_add;
    logic        high_advance;

    logic [15:0] low_base;
    logic [15:0] low_addend;
    logic [16:0] low_sum;
    logic [15:0] high_base;
    logic [15:0] high_addend;

    always_comb begin
        if (phase_step) begin
            low_base = {phase_low[14:0], 1'b0};
        end else begin
            low_base = phase_low;
        end

        if (phase_add) begin
            low_addend = phase_offset[15:0];
        end else if (phase_step && !phase_bit) begin
            low_addend = 16'd0;
        end else begin
            low_addend = frequency[15:0];
        end

        if (high_step) begin
            high_base = {phase_high[14:0], low_top};
        end else begin
            high_base = phase_high;
        end

        if (high_add) begin
            high_addend = phase_offset[31:16];
        end else if (high_step && !high_bit) begin
            high_addend = 16'd0;
        end else begin
            high_addend = frequency[31:16];
        end
    end

    assign low_sum = 17'(low_base) + 17'(low_addend);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase_low    <= 16'd0;
            phase_high   <= 16'd0;
            low_carry    <= 1'b0;
            low_top      <= 1'b0;
            high_step    <= 1'b0;
            high_bit     <= 1'b0;
            high_add     <= 1'b0;
            high_advance <= 1'b0;
        end else begin
            low_carry    <= low_sum[16];
            low_top      <= phase_low[15];
            high_step    <= phase_step;
            high_bit     <= phase_bit;
            high_add     <= phase_add;
            high_advance <= advance;

            if (phase_clear) begin
                phase_low  <= 16'd0;
                phase_high <= 16'd0;
            end else begin
                if (phase_step || phase_add || advance) begin
                    phase_low <= low_sum[15:0];
                end
                if (high_step || high_add || high_advance) begin
                    phase_high <= high_base + high_addend + 16'(low_carry);
                end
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

    assign quadrant = phase_high[15:14];
    assign angle    = phase_high[13:6];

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
