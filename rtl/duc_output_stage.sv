// ---------------------------------------------------------------
// duc_output_stage.sv
// Carrier combiner, HB3 and DAC register
// ---------------------------------------------------------------

module duc_output_stage (
    input  logic               clk,
    input  logic               rst_n,
    input  logic [1:0]         run,
    input  logic signed [15:0] carrier0,
    input  logic signed [15:0] carrier1,
    input  logic [1:0]         format,
    output logic [31:0]        dac_data,
    output logic               dac_valid
);

    // Carrier sample j of a run arrives as I in cycle 26 + 2j after its
    // boundary and as Q one cycle later. Output sample n is registered at
    // the end of cycle 30 + n, so dac_valid follows car_run from there on.
    localparam int VALID_DELAY = 30;

    // ---------------------------------------------------------------
    // Combiner
    // ---------------------------------------------------------------
    // A carrier counts only while its run register is high. A chain
    // stopped by a realignment holds its last output, which is dropped
    // here from the first cycle.
    logic signed [15:0] term0;
    logic signed [15:0] term1;
    logic signed [16:0] combined_sum;
    logic signed [15:0] combined;

    assign term0        = run[0] ? carrier0 : 16'sd0;
    assign term1        = run[1] ? carrier1 : 16'sd0;
    assign combined_sum = 17'(term0) + 17'(term1);

    always_comb begin
        if (combined_sum > 17'sd32767) begin
            combined = 16'sd32767;
        end else if (combined_sum < -17'sd32768) begin
            combined = -16'sd32768;
        end else begin
            combined = combined_sum[15:0];
        end
    end

    // ---------------------------------------------------------------
    // HB3, 61.44 to 122.88 Msps, shifting every cycle
    // ---------------------------------------------------------------
    logic signed [15:0] final_odd;
    logic signed [15:0] final_odd_previous;
    logic signed [15:0] final_center_q;
    logic signed [15:0] final_center_i;

    duc_halfband #(
        .TAPS          (19),
        .CENTER_OFFSET (2)
    ) u_hb3 (
        .clk         (clk),
        .rst_n       (rst_n),
        .shift       (1'b1),
        .data_in     (combined),
        .odd_out     (final_odd),
        .center_near (final_center_q),
        .center_far  (final_center_i)
    );

    // ---------------------------------------------------------------
    // Valid and output phase
    // ---------------------------------------------------------------
    // dac_valid is the run state VALID_DELAY cycles late, so a start and
    // a stop closer than that both reach the output. The output phase is
    // set when the first carrier starts with nothing in flight and then
    // only alternates, so that HB3 drains in order while the period count
    // restarts at a realignment.
    logic                   running;
    logic [VALID_DELAY-1:0] run_history;
    logic                   odd_cycle;
    logic                   valid_next;

    assign running    = |run;
    assign valid_next = run_history[VALID_DELAY-1];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            run_history <= '0;
            odd_cycle   <= 1'b0;
        end else begin
            run_history <= {run_history[VALID_DELAY-2:0], running};

            if (running && !(|run_history) && !dac_valid) begin
                odd_cycle <= 1'b1;
            end else begin
                odd_cycle <= !odd_cycle;
            end
        end
    end

    // DAC register, centre phase at even cycles and odd phase at odd cycles
    logic [31:0] output_word;
    logic [31:0] valid_word;
    logic [31:0] swapped_word;
    logic [31:0] format_zero;

    assign output_word = odd_cycle ? {final_odd, final_odd_previous} : {final_center_q, final_center_i};

    // I/Q swap and offset binary after the valid gating, which keeps the
    // released word as it was
    assign valid_word   = valid_next ? output_word : 32'd0;
    assign swapped_word = format[1] ? {valid_word[15:0], valid_word[31:16]} : valid_word;
    assign format_zero  = format[0] ? 32'h8000_8000 : 32'h0000_0000;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            final_odd_previous <= 16'sd0;
            dac_data           <= 32'd0;
            dac_valid          <= 1'b0;
        end else begin
            final_odd_previous <= final_odd;
            dac_valid          <= valid_next;
            dac_data           <= swapped_word ^ format_zero;
        end
    end

endmodule
