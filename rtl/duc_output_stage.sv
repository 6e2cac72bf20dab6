// ---------------------------------------------------------------
// duc_output_stage.sv
// Carrier combiner, HB3 and DAC register
// ---------------------------------------------------------------

module duc_output_stage (
    input  logic               clk,
    input  logic               rst_n,
    input  logic [8:0]         cycle,
    input  logic [1:0]         run,
    input  logic signed [15:0] carrier0,
    input  logic signed [15:0] carrier1,
    output logic [31:0]        dac_data,
    output logic               dac_valid
);

    // Carrier sample j of a run arrives as I in cycle 26 + 2j after its
    // boundary and as Q one cycle later. Output sample n is registered at
    // the end of cycle 30 + n, so dac_valid follows car_run from there on.
    localparam logic [8:0] COMBINE_CYCLE = 9'd25;
    localparam logic [8:0] OUTPUT_CYCLE  = 9'd30;

    // combiner
    logic [1:0]         carrier_on;
    logic signed [15:0] term0;
    logic signed [15:0] term1;
    logic signed [16:0] combined_sum;
    logic signed [15:0] combined;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            carrier_on <= 2'd0;
        end else if (cycle == COMBINE_CYCLE) begin
            carrier_on <= run;
        end
    end

    assign term0        = carrier_on[0] ? carrier0 : 16'sd0;
    assign term1        = carrier_on[1] ? carrier1 : 16'sd0;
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

    // HB3, 61.44 to 122.88 Msps, shifting every cycle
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

    // DAC register, centre phase at even cycles and odd phase at odd cycles
    logic        valid_next;
    logic [31:0] output_word;

    assign valid_next  = (cycle == OUTPUT_CYCLE) ? (|run) : dac_valid;
    assign output_word = cycle[0] ? {final_odd, final_odd_previous} : {final_center_q, final_center_i};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            final_odd_previous <= 16'sd0;
            dac_data           <= 32'd0;
            dac_valid          <= 1'b0;
        end else begin
            final_odd_previous <= final_odd;
            dac_valid          <= valid_next;
            dac_data           <= valid_next ? output_word : 32'd0;
        end
    end

endmodule
