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

    // Canonical signed digit of a coefficient at one bit position. Every
    // coefficient multiplier is a set of shifted pair terms, and all of
    // them are summed in one adder tree.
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

    // symmetric pairs, sum of products, rounding
    logic signed [16:0] pair [K];
    /* verilator lint_off UNUSEDSIGNAL */
    logic signed [31:0] total;
    /* verilator lint_on UNUSEDSIGNAL */
    logic signed [31:0] total_next;
    logic signed [16:0] scaled;

    always_comb begin
        total_next = 32'sd16384;
        for (int tap = 0; tap < K; tap++) begin
            for (int position = 0; position < 17; position++) begin
                if (signed_digit(coefficient(tap), position) > 0) begin
                    total_next = total_next + (32'(pair[tap]) <<< position);
                end else if (signed_digit(coefficient(tap), position) < 0) begin
                    total_next = total_next - (32'(pair[tap]) <<< position);
                end
            end
        end
    end

    assign scaled = total[31:15];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int tap = 0; tap < K; tap++) begin
                pair[tap] <= 17'sd0;
            end
            total   <= 32'sd0;
            odd_out <= 16'sd0;
        end else begin
            for (int tap = 0; tap < K; tap++) begin
                pair[tap] <= 17'(line[2 * tap]) + 17'(line[SPAN - 1 - 2 * tap]);
            end
            total <= total_next;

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
