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

    // ---------------------------------------------------------------
    // Booth rows
    // ---------------------------------------------------------------
    // Both products are built from radix-4 Booth rows of the sine and
    // cosine and reduced to two rows, which are registered before the
    // carry-propagate add, so that no cycle holds a full multiply.
    // Sums are taken modulo 2^32, which holds every value of the sum
    // because the table never gives -32768.
    localparam int ROWS = 17;

    // A row is 17 bits with its sign bit inverted. The constant row takes
    // the rest of each sign extension, -2^16 at the row's weight, and the
    // rounding.
    function automatic logic [31:0] constant_row();
        logic [31:0] value;
        value = 32'd16384;
        for (int digit = 0; digit < 8; digit++) begin
            value = value - (32'd2 << (16 + 2 * digit));
        end
        return value;
    endfunction

    localparam logic [31:0] CONSTANT_ROW = constant_row();

    function automatic logic [16:0] booth_row(input logic signed [15:0] multiplicand, input logic [2:0] triple);
        logic [16:0] value;
        case (triple)
            3'b001, 3'b010, 3'b101, 3'b110: value = 17'(multiplicand);
            3'b011, 3'b100:                 value = {multiplicand, 1'b0};
            default:                        value = 17'd0;
        endcase
        if (triple[2]) begin
            value = ~value;
        end
        return {~value[16], value[15:0]};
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

    // A negated row is completed by a one at its own weight, placed in
    // the empty low bits of the next row. The last two ones go to the
    // constant row, whose bits 15:14 are otherwise 01.
    logic [16:0] cosine_bits;
    logic [16:0] sine_bits;

    assign cosine_bits = {cosine, 1'b0};
    assign sine_bits   = {sine, 1'b0};

    for (genvar digit = 0; digit < 8; digit++) begin : g_digit
        logic [31:0] cosine_row;
        logic [31:0] sine_row;
        assign cosine_row = 32'(booth_row(operand_cosine, cosine_bits[2 * digit +: 3])) << (2 * digit);
        assign sine_row   = 32'(booth_row(operand_sine, sine_bits[2 * digit +: 3])) << (2 * digit);
        if (digit == 0) begin : g_first
            assign node[digit]     = cosine_row;
            assign node[8 + digit] = sine_row;
        end else begin : g_next
            assign node[digit]     = cosine_row | (32'(cosine[2 * digit - 1]) << (2 * digit - 2));
            assign node[8 + digit] = sine_row | (32'(sine[2 * digit - 1]) << (2 * digit - 2));
        end
    end

    assign node[16] = {CONSTANT_ROW[31:16], cosine[15] | sine[15], ~(cosine[15] ^ sine[15]), 14'd0};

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
    logic signed [16:0] scaled;

    assign total  = sum + carry;
    assign scaled = total[31:15];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sum   <= 32'd0;
            carry <= 32'd0;
            mixed <= 16'sd0;
        end else begin
            sum   <= node[NODES - 2];
            carry <= node[NODES - 1];

            if (scaled > 17'sd32767) begin
                mixed <= 16'sd32767;
            end else if (scaled < -17'sd32768) begin
                mixed <= -16'sd32768;
            end else begin
                mixed <= scaled[15:0];
            end
        end
    end

endmodule
