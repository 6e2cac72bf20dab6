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

    // ---------------------------------------------------------------
    // Booth rows
    // ---------------------------------------------------------------
    // Radix-4 Booth rows of the sample times the gain, reduced to two
    // rows that are registered before the carry-propagate add. Sums are
    // taken modulo 2^32, which holds every product.
    localparam int ROWS = 9;

    // A row is 18 bits with its sign bit inverted. The constant row takes
    // the rest of each sign extension, -2^17 at the row's weight, and the
    // rounding.
    function automatic logic [31:0] constant_row();
        logic [31:0] value;
        value = 32'd8192;
        for (int digit = 0; digit < 8; digit++) begin
            value = value - (32'd1 << (17 + 2 * digit));
        end
        return value;
    endfunction

    localparam logic [31:0] CONSTANT_ROW = constant_row();

    function automatic logic [17:0] booth_row(input logic [15:0] multiplicand, input logic [2:0] triple);
        logic [17:0] value;
        case (triple)
            3'b001, 3'b010, 3'b101, 3'b110: value = {2'd0, multiplicand};
            3'b011, 3'b100:                 value = {1'b0, multiplicand, 1'b0};
            default:                        value = 18'd0;
        endcase
        if (triple[2]) begin
            value = ~value;
        end
        return {~value[17], value[16:0]};
    endfunction

    function automatic int rows_after(input int levels);
        int count;
        count = ROWS;
        for (int level = 0; level < levels; level++) begin
            count = 2 * (count / 3) + count % 3;
        end
        return count;
    endfunction

    function automatic int level_count();
        int levels;
        levels = 0;
        while (rows_after(levels) > 2) begin
            levels++;
        end
        return levels;
    endfunction

    function automatic int level_start(input int levels);
        int start;
        start = 0;
        for (int level = 0; level < levels; level++) begin
            start = start + rows_after(level);
        end
        return start;
    endfunction

    // The rows of every tree level are held in one list, level after level.
    localparam int LEVELS = level_count();
    localparam int NODES  = level_start(LEVELS) + 2;

    logic [31:0] node [NODES];

    // A negated row is completed by a one in the low bits of the next row,
    // and the last one takes bit 14 of the constant row, which is clear.
    logic [16:0] sample_bits;

    assign sample_bits = {sample_in, 1'b0};

    for (genvar digit = 0; digit < 8; digit++) begin : g_digit
        logic [31:0] row;
        assign row = 32'(booth_row(gain, sample_bits[2 * digit +: 3])) << (2 * digit);
        if (digit == 0) begin : g_first
            assign node[digit] = row;
        end else begin : g_next
            assign node[digit] = row | (32'(sample_in[2 * digit - 1]) << (2 * digit - 2));
        end
    end

    assign node[8] = {CONSTANT_ROW[31:15], sample_in[15], CONSTANT_ROW[13:0]};

    // ---------------------------------------------------------------
    // Carry-save tree, three rows into two at each level
    // ---------------------------------------------------------------
    for (genvar level = 0; level < LEVELS; level++) begin : g_level
        localparam int FIRST  = level_start(level);
        localparam int NEXT   = level_start(level + 1);
        localparam int GROUPS = rows_after(level) / 3;
        for (genvar group = 0; group < GROUPS; group++) begin : g_group
            logic [31:0] first;
            logic [31:0] second;
            logic [31:0] third;
            logic [30:0] majority;
            assign first    = node[FIRST + 3 * group];
            assign second   = node[FIRST + 3 * group + 1];
            assign third    = node[FIRST + 3 * group + 2];
            assign majority = (first[30:0] & second[30:0]) | (first[30:0] & third[30:0]) | (second[30:0] & third[30:0]);

            assign node[NEXT + 2 * group]     = first ^ second ^ third;
            assign node[NEXT + 2 * group + 1] = {majority, 1'b0};
        end
        for (genvar rest = 0; rest < rows_after(level) % 3; rest++) begin : g_rest
            assign node[NEXT + 2 * GROUPS + rest] = node[FIRST + 3 * GROUPS + rest];
        end
    end

    // ---------------------------------------------------------------
    // Final add, scaling and saturation
    // ---------------------------------------------------------------
    logic [31:0]        sum;
    logic [31:0]        carry;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [31:0]        total;
    /* verilator lint_on UNUSEDSIGNAL */
    logic signed [17:0] scaled;

    assign total  = sum + carry;
    assign scaled = total[31:14];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            gain       <= 16'd0;
            sum        <= 32'd0;
            carry      <= 32'd0;
            sample_out <= 16'sd0;
        end else begin
            if (word_load) begin
                gain <= gain_word;
            end

            sum   <= node[NODES - 2];
            carry <= node[NODES - 1];

            if (scaled > 18'sd32767) begin
                sample_out <= 16'sd32767;
            end else if (scaled < -18'sd32768) begin
                sample_out <= -16'sd32768;
            end else begin
                sample_out <= scaled[15:0];
            end
        end
    end

endmodule
