// ---------------------------------------------------------------
// duc_carrier_chain.sv
// Buffer read, HB1, HB2, NCO, mixer and gain
// ---------------------------------------------------------------

module duc_carrier_chain #(
    parameter int HB1_TAPS = 15
) (
    input  logic               clk,
    input  logic               rst_n,
    input  logic [8:0]         cycle_next,
    input  logic [1:0]         period,
    input  logic               run,
    input  logic               lead,

    input  logic               write_enable,
    input  logic [7:0]         write_address,

    output logic               read_enable,
    output logic [7:0]         read_address,
    input  logic [31:0]        read_data,

    input  logic               word_load,
    input  logic [31:0]        frequency_word,
    input  logic [31:0]        phase_word,
    input  logic [15:0]        gain_word,
    input  logic               phase_clear,
    input  logic               phase_step,
    input  logic               phase_bit,
    input  logic               phase_add,

    output logic signed [15:0] carrier_out
);

    // Sample n of the block released at a boundary is read in cycle 16 + 8n
    // after it. Every step below is placed by the phase within those 8 cycles.
    // The chain keeps its own copy of the cycle count, to spare the shared one.
    logic [8:0] cycle;
    logic [2:0] phase;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cycle <= 9'd0;
        end else begin
            cycle <= cycle_next;
        end
    end

    assign phase = cycle[2:0];

    // ---------------------------------------------------------------
    // Block flags and read schedule
    // ---------------------------------------------------------------
    logic [3:0] block_pending;
    logic       read_active;
    logic [1:0] read_block;
    logic [5:0] read_index;
    logic       read_issue;
    logic       read_last;
    logic       block_start;

    assign read_issue  = (phase == 3'd7);
    assign block_start = (cycle == 9'd15);
    assign read_last   = read_issue && !block_start && read_active && (read_index == 6'd63);

    // flags set by the first write and cleared by the last read
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            block_pending <= 4'd0;
        end else if (lead) begin
            block_pending <= 4'd0;
        end else begin
            for (int block = 0; block < 4; block++) begin
                if (write_enable && (write_address[5:0] == 6'd0) && (write_address[7:6] == 2'(block))) begin
                    block_pending[block] <= 1'b1;
                end else if (read_last && (read_block == 2'(block))) begin
                    block_pending[block] <= 1'b0;
                end
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_active  <= 1'b0;
            read_block   <= 2'd0;
            read_index   <= 6'd0;
            read_enable  <= 1'b0;
            read_address <= 8'd0;
        end else if (lead) begin
            read_active <= 1'b0;
            read_enable <= 1'b0;
        end else if (read_issue && block_start) begin
            read_active  <= run;
            read_block   <= period;
            read_index   <= 6'd1;
            read_enable  <= run && block_pending[period];
            read_address <= {period, 6'd0};
        end else if (read_issue && read_active) begin
            read_active  <= (read_index != 6'd63);
            read_index   <= read_index + 6'd1;
            read_enable  <= block_pending[read_block];
            read_address <= {read_block, read_index};
        end else begin
            read_enable <= 1'b0;
        end
    end

    // read word capture, zero where no block is pending
    logic        read_pending;
    logic        word_valid;
    logic [31:0] word;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_pending <= 1'b0;
            word_valid   <= 1'b0;
            word         <= 32'd0;
        end else begin
            read_pending <= read_enable;
            if (phase == 3'd1) begin
                word_valid <= read_pending;
                word       <= read_data;
            end
        end
    end

    // ---------------------------------------------------------------
    // HB1, 15.36 to 30.72 Msps
    // ---------------------------------------------------------------
    logic               first_shift;
    logic signed [15:0] first_in;
    logic signed [15:0] first_odd;
    logic signed [15:0] first_center;
    logic signed [15:0] first_unused;

    assign first_shift = (phase == 3'd2) || (phase == 3'd3);

    always_comb begin
        if (!word_valid) begin
            first_in = 16'sd0;
        end else if (phase == 3'd2) begin
            first_in = word[15:0];
        end else begin
            first_in = word[31:16];
        end
    end

    duc_halfband #(
        .TAPS          (HB1_TAPS),
        .CENTER_OFFSET (-1)
    ) u_hb1 (
        .clk         (clk),
        .rst_n       (rst_n),
        .shift       (first_shift),
        .data_in     (first_in),
        .odd_out     (first_odd),
        .center_near (first_center),
        .center_far  (first_unused)
    );

    // ---------------------------------------------------------------
    // HB2, 30.72 to 61.44 Msps
    // ---------------------------------------------------------------
    logic               second_shift;
    logic               second_center_turn;
    logic signed [15:0] second_in;
    logic signed [15:0] second_odd;
    logic signed [15:0] second_odd_previous;
    logic signed [15:0] second_center_q;
    logic signed [15:0] second_center_i;

    // centre samples of HB1 enter in phases 2 and 3, odd ones in 6 and 7
    assign second_center_turn = (phase == 3'd2) || (phase == 3'd3);
    assign second_shift       = second_center_turn || (phase == 3'd6) || (phase == 3'd7);
    assign second_in          = second_center_turn ? first_center : first_odd;

    duc_halfband #(
        .TAPS          (11),
        .CENTER_OFFSET (0)
    ) u_hb2 (
        .clk         (clk),
        .rst_n       (rst_n),
        .shift       (second_shift),
        .data_in     (second_in),
        .odd_out     (second_odd),
        .center_near (second_center_q),
        .center_far  (second_center_i)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            second_odd_previous <= 16'sd0;
        end else begin
            second_odd_previous <= second_odd;
        end
    end

    // ---------------------------------------------------------------
    // NCO and mixer, one sample every two cycles
    // ---------------------------------------------------------------
    logic               mixer_load;
    logic signed [15:0] mixer_i;
    logic signed [15:0] mixer_q;
    logic signed [15:0] sine;
    logic signed [15:0] cosine;
    logic signed [15:0] mixed;
    logic               nco_active;
    logic               nco_advance;

    // HB2 output j is taken at the end of cycle 21 + 2j, its phase
    // theta[j] is looked up in cycles 19 + 2j and 20 + 2j
    assign mixer_load = cycle[0];
    assign mixer_i    = phase[1] ? second_odd_previous : second_center_i;
    assign mixer_q    = phase[1] ? second_odd : second_center_q;

    // The low half of the phase steps at the end of every odd cycle from
    // cycle 19 of a run, and the high half one cycle later.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            nco_active  <= 1'b0;
            nco_advance <= 1'b0;
        end else begin
            if (cycle == 9'd18) begin
                nco_active <= run;
            end
            nco_advance <= !cycle[0] && ((cycle == 9'd18) ? run : nco_active);
        end
    end

    duc_nco u_nco (
        .clk            (clk),
        .rst_n          (rst_n),
        .word_load      (word_load),
        .frequency_word (frequency_word),
        .phase_word     (phase_word),
        .phase_clear    (phase_clear),
        .phase_step     (phase_step),
        .phase_bit      (phase_bit),
        .phase_add      (phase_add),
        .advance        (nco_advance),
        .lookup_sine    (cycle[0]),
        .sine           (sine),
        .cosine         (cosine)
    );

    duc_mixer u_mixer (
        .clk        (clk),
        .rst_n      (rst_n),
        .load       (mixer_load),
        .in_phase   (mixer_i),
        .quadrature (mixer_q),
        .sine       (sine),
        .cosine     (cosine),
        .mixed      (mixed)
    );

    // ---------------------------------------------------------------
    // Gain
    // ---------------------------------------------------------------
    duc_gain u_gain (
        .clk        (clk),
        .rst_n      (rst_n),
        .word_load  (word_load),
        .gain_word  (gain_word),
        .sample_in  (mixed),
        .sample_out (carrier_out)
    );

endmodule
