// ---------------------------------------------------------------
// duc_halfband.sv
// Halfband interpolator by two, I and Q interleaved
// ---------------------------------------------------------------

module duc_halfband
    import duc_tables_pkg::*;
#(
    parameter int TAPS          = 15,
    parameter int CENTER_OFFSET = 0
) (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               shift,
    input  logic signed [15:0] data_in,
    output logic signed [15:0] odd_out,
    output logic signed [15:0] center_near,
    output logic signed [15:0] center_far
);

    // I and Q enter on consecutive shifts, so even line positions always
    // hold one stream: I in the cycle after an I shift, Q after a Q shift.
    // The odd phase is computed every cycle and is valid three cycles after
    // such a window. The centre sample x[m-K] sits at position 2K of the
    // window and at position 2K-1 in the two cycles before it.

    localparam int K      = (TAPS + 1) / 4;
    localparam int SPAN   = 4 * K - 1;
    localparam int REACH  = 2 * K + CENTER_OFFSET + 2;
    localparam int LENGTH = (SPAN > REACH) ? SPAN : REACH;

    function automatic int coefficient(input int position);
        logic signed [15:0] value;
        case (TAPS)
            11:      value = HALFBAND_11[position % 3];
            19:      value = HALFBAND_19[position % 5];
            23:      value = HALFBAND_23[position % 6];
            default: value = HALFBAND_15[position % 4];
        endcase
        return int'(value);
    endfunction

    // Canonical signed digit of a coefficient at one bit position, so
    // that every coefficient multiplier is a set of shifted pair terms.
    function automatic int signed_digit(input int value, input int position);
        int remaining;
        int digit;
        remaining = value;
        digit     = 0;
        for (int step = 0; step <= position; step++) begin
            if ((remaining & 1) != 0) begin
                digit     = 2 - (remaining & 3);
                remaining = remaining - digit;
            end else begin
                digit = 0;
            end
            remaining = remaining >>> 1;
        end
        return digit;
    endfunction

    // delay line
    logic signed [15:0] line [LENGTH];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int position = 0; position < LENGTH; position++) begin
                line[position] <= 16'sd0;
            end
        end else if (shift) begin
            line[0] <= data_in;
            for (int position = 1; position < LENGTH; position++) begin
                line[position] <= line[position - 1];
            end
        end
    end

    assign center_near = line[2 * K + CENTER_OFFSET];
    assign center_far  = line[2 * K + CENTER_OFFSET + 1];

    // ---------------------------------------------------------------
    // Odd phase rows
    // ---------------------------------------------------------------
    // Each signed digit of a coefficient gives one row, its symmetric pair
    // shifted to the digit, negated as ~pair + 1. A row is 17 bits with its
    // sign bit inverted, and the constant row takes the rest of each sign
    // extension, -2^16 at the row's weight, the ones that complete the
    // negated rows and the rounding. Sums are taken modulo 2^32, which
    // holds every value of the sum.
    function automatic int digit_count();
        int count;
        count = 0;
        for (int tap = 0; tap < K; tap++) begin
            for (int position = 0; position < 17; position++) begin
                if (signed_digit(coefficient(tap), position) != 0) begin
                    count++;
                end
            end
        end
        return count;
    endfunction

    function automatic int digits_before(input int tap, input int position);
        int count;
        count = 0;
        for (int earlier = 0; earlier < 17 * tap + position; earlier++) begin
            if (signed_digit(coefficient(earlier / 17), earlier % 17) != 0) begin
                count++;
            end
        end
        return count;
    endfunction

    function automatic logic [31:0] constant_row();
        logic [31:0] value;
        value = 32'd16384;
        for (int tap = 0; tap < K; tap++) begin
            for (int position = 0; position < 17; position++) begin
                if (signed_digit(coefficient(tap), position) != 0) begin
                    value = value - (32'd1 << (16 + position));
                end
                if (signed_digit(coefficient(tap), position) < 0) begin
                    value = value + (32'd1 << position);
                end
            end
        end
        return value;
    endfunction

    function automatic int rows_after(input int levels);
        int count;
        count = digit_count() + 1;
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
    localparam int          ROWS         = digit_count() + 1;
    localparam int          LEVELS       = level_count();
    localparam int          NODES        = level_start(LEVELS) + 2;
    localparam logic [31:0] CONSTANT_ROW = constant_row();

    logic signed [16:0] pair [K];
    logic [31:0]        node [NODES];

    for (genvar tap = 0; tap < K; tap++) begin : g_tap
        for (genvar position = 0; position < 17; position++) begin : g_position
            localparam int DIGIT = signed_digit(coefficient(tap), position);
            localparam int ROW   = digits_before(tap, position);
            if (DIGIT > 0) begin : g_plus
                assign node[ROW] = 32'({~pair[tap][16], pair[tap][15:0]}) << position;
            end else if (DIGIT < 0) begin : g_minus
                assign node[ROW] = 32'({pair[tap][16], ~pair[tap][15:0]}) << position;
            end
        end
    end

    assign node[ROWS - 1] = CONSTANT_ROW;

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
    // Pairs, tree rows, final add and saturation
    // ---------------------------------------------------------------
    logic [31:0]        sum;
    logic [31:0]        carry;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [31:0]        total;
    /* verilator lint_on UNUSEDSIGNAL */
    logic signed [16:0] scaled;

    assign total  = sum + carry;
    assign scaled = total[31:15];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int tap = 0; tap < K; tap++) begin
                pair[tap] <= 17'sd0;
            end
            sum     <= 32'd0;
            carry   <= 32'd0;
            odd_out <= 16'sd0;
        end else begin
            for (int tap = 0; tap < K; tap++) begin
                pair[tap] <= 17'(line[2 * tap]) + 17'(line[SPAN - 1 - 2 * tap]);
            end
            sum   <= node[NODES - 2];
            carry <= node[NODES - 1];

            if (scaled > 17'sd32767) begin
                odd_out <= 16'sd32767;
            end else if (scaled < -17'sd32768) begin
                odd_out <= -16'sd32768;
            end else begin
                odd_out <= scaled[15:0];
            end
        end
    end

endmodule
