// ---------------------------------------------------------------
// duc_antenna.sv
// Antenna partition: decoder, carrier chains and output
// ---------------------------------------------------------------

module duc_antenna #(
    parameter int HB1_TAPS = 11
) (
    input  logic        clk_dsp,
    input  logic        clk_ring,
    input  logic        rst_dsp_n,
    input  logic        rst_ring_n,

    input  logic        rel_valid,
    input  logic [3:0]  rel_code,
    input  logic        rel_stream,
    input  logic        rel_carrier,
    input  logic        rel_first,
    input  logic        rel_mute,
    input  logic [1:0]  car_run,
    input  logic [1:0]  car_lead,
    input  logic [31:0] nco_base,

    output logic [31:0] dac_data,
    output logic        dac_valid,

    input  logic [7:0]  ring_in_data,
    input  logic        ring_in_valid,
    output logic [7:0]  ring_out_data,
    output logic        ring_out_valid,
    input  logic [2:0]  node_id,

    input  logic        scan_en,
    input  logic        scan_mode,
    input  logic [4:0]  scan_in,
    output logic [4:0]  scan_out
);

    // ---------------------------------------------------------------
    // Port registers
    // ---------------------------------------------------------------
    // car_run and car_lead arrive one cycle early, so these copies change
    // exactly at the period boundary.
    logic        release_valid;
    logic [3:0]  release_code;
    logic        release_stream;
    logic        release_carrier;
    logic        release_first;
    logic        release_mute;
    logic [1:0]  run;
    logic [1:0]  lead;
    logic [31:0] step_base;

    always_ff @(posedge clk_dsp or negedge rst_dsp_n) begin
        if (!rst_dsp_n) begin
            release_valid   <= 1'b0;
            release_code    <= 4'd0;
            release_stream  <= 1'b0;
            release_carrier <= 1'b0;
            release_first   <= 1'b0;
            release_mute    <= 1'b0;
            run             <= 2'd0;
            lead            <= 2'd0;
            step_base       <= 32'd0;
        end else begin
            release_valid   <= rel_valid;
            release_code    <= rel_code;
            release_stream  <= rel_stream;
            release_carrier <= rel_carrier;
            release_first   <= rel_first;
            release_mute    <= rel_mute;
            run             <= car_run;
            lead            <= car_lead;
            step_base       <= nco_base;
        end
    end

    logic [8:0] cycle;
    logic [8:0] cycle_next;
    logic [1:0] period;

    duc_period_counter u_period (
        .clk      (clk_dsp),
        .rst_n    (rst_dsp_n),
        .car_run    (run),
        .car_lead   (lead),
        .cycle      (cycle),
        .cycle_next (cycle_next),
        .period     (period)
    );

    // ---------------------------------------------------------------
    // Decoder and buffer writes
    // ---------------------------------------------------------------
    logic               sample_valid;
    logic               sample_stream;
    logic               sample_carrier;
    logic               sample_first;
    logic signed [15:0] sample;

    duc_decoder u_decoder (
        .clk            (clk_dsp),
        .rst_n          (rst_dsp_n),
        .code_valid     (release_valid),
        .code           (release_code),
        .code_stream    (release_stream),
        .code_carrier   (release_carrier),
        .code_first     (release_first),
        .code_mute      (release_mute),
        .sample_valid   (sample_valid),
        .sample_stream  (sample_stream),
        .sample_carrier (sample_carrier),
        .sample_first   (sample_first),
        .sample         (sample)
    );

    logic [1:0]  write_enable;
    logic [7:0]  write_address;
    logic [31:0] write_data;

    duc_block_writer u_writer (
        .clk            (clk_dsp),
        .rst_n          (rst_dsp_n),
        .period         (period),
        .sample_valid   (sample_valid),
        .sample_stream  (sample_stream),
        .sample_carrier (sample_carrier),
        .sample_first   (sample_first),
        .sample         (sample),
        .write_enable   (write_enable),
        .write_address  (write_address),
        .write_data     (write_data)
    );

    // ---------------------------------------------------------------
    // Carrier gates
    // ---------------------------------------------------------------
    logic [1:0] gate_enable;
    logic       clk_carrier0;
    logic       clk_carrier1;

    // open in reset, as the antenna gates are
    always_ff @(posedge clk_dsp or negedge rst_dsp_n) begin
        if (!rst_dsp_n) begin
            gate_enable <= 2'b11;
        end else begin
            gate_enable <= run | lead;
        end
    end

    duc_clock_gate u_gate0 (
        .clk         (clk_dsp),
        .enable      (gate_enable[0]),
        .test_enable (scan_en),
        .gated_clk   (clk_carrier0)
    );

    duc_clock_gate u_gate1 (
        .clk         (clk_dsp),
        .enable      (gate_enable[1]),
        .test_enable (scan_en),
        .gated_clk   (clk_carrier1)
    );

    // ---------------------------------------------------------------
    // Ring node and lead-in fetch
    // ---------------------------------------------------------------
    logic [1:0]       fetch_request;
    logic [1:0]       fetch_acknowledge;
    logic [1:0][31:0] frequency_word;
    logic [1:0][31:0] phase_word;
    logic [1:0][15:0] gain_word;
    logic [1:0]       output_format;

    duc_antenna_ring_node u_ring_node (
        .clk_ring          (clk_ring),
        .rst_ring_n        (rst_ring_n),
        .node_id           (node_id),
        .ring_in_data      (ring_in_data),
        .ring_in_valid     (ring_in_valid),
        .ring_out_data     (ring_out_data),
        .ring_out_valid    (ring_out_valid),
        .fetch_request     (fetch_request),
        .fetch_acknowledge (fetch_acknowledge),
        .carrier_run       (run),
        .frequency         (frequency_word),
        .phase             (phase_word),
        .gain              (gain_word),
        .output_format     (output_format)
    );

    logic [1:0] word_load;
    logic [1:0] phase_clear;
    logic [1:0] phase_step;
    logic [1:0] phase_bit;
    logic [1:0] phase_add;

    duc_word_fetch u_fetch0 (
        .clk               (clk_dsp),
        .rst_n             (rst_dsp_n),
        .lead              (lead[0]),
        .cycle             (cycle),
        .nco_base          (step_base),
        .acknowledge_async (fetch_acknowledge[0]),
        .request           (fetch_request[0]),
        .word_load         (word_load[0]),
        .phase_clear       (phase_clear[0]),
        .phase_step        (phase_step[0]),
        .phase_bit         (phase_bit[0]),
        .phase_add         (phase_add[0])
    );

    duc_word_fetch u_fetch1 (
        .clk               (clk_dsp),
        .rst_n             (rst_dsp_n),
        .lead              (lead[1]),
        .cycle             (cycle),
        .nco_base          (step_base),
        .acknowledge_async (fetch_acknowledge[1]),
        .request           (fetch_request[1]),
        .word_load         (word_load[1]),
        .phase_clear       (phase_clear[1]),
        .phase_step        (phase_step[1]),
        .phase_bit         (phase_bit[1]),
        .phase_add         (phase_add[1])
    );

    // ---------------------------------------------------------------
    // Carrier buffers and chains
    // ---------------------------------------------------------------
    logic               read_enable0;
    logic               read_enable1;
    logic [7:0]         read_address0;
    logic [7:0]         read_address1;
    logic [31:0]        read_data0;
    logic [31:0]        read_data1;
    logic signed [15:0] carrier0;
    logic signed [15:0] carrier1;

    duc_sram_carrier u_buffer0 (
        .write_clk     (clk_dsp),
        .write_enable  (write_enable[0]),
        .write_address (write_address),
        .write_data    (write_data),
        .read_clk      (clk_carrier0),
        .read_enable   (read_enable0),
        .read_address  (read_address0),
        .read_data     (read_data0)
    );

    duc_sram_carrier u_buffer1 (
        .write_clk     (clk_dsp),
        .write_enable  (write_enable[1]),
        .write_address (write_address),
        .write_data    (write_data),
        .read_clk      (clk_carrier1),
        .read_enable   (read_enable1),
        .read_address  (read_address1),
        .read_data     (read_data1)
    );

    duc_carrier_chain #(
        .HB1_TAPS (HB1_TAPS)
    ) u_chain0 (
        .clk            (clk_carrier0),
        .rst_n          (rst_dsp_n),
        .cycle_next     (cycle_next),
        .period         (period),
        .run            (run[0]),
        .lead           (lead[0]),
        .write_enable   (write_enable[0]),
        .write_address  (write_address),
        .read_enable    (read_enable0),
        .read_address   (read_address0),
        .read_data      (read_data0),
        .word_load      (word_load[0]),
        .frequency_word (frequency_word[0]),
        .phase_word     (phase_word[0]),
        .gain_word      (gain_word[0]),
        .phase_clear    (phase_clear[0]),
        .phase_step     (phase_step[0]),
        .phase_bit      (phase_bit[0]),
        .phase_add      (phase_add[0]),
        .carrier_out    (carrier0)
    );

    duc_carrier_chain #(
        .HB1_TAPS (HB1_TAPS)
    ) u_chain1 (
        .clk            (clk_carrier1),
        .rst_n          (rst_dsp_n),
        .cycle_next     (cycle_next),
        .period         (period),
        .run            (run[1]),
        .lead           (lead[1]),
        .write_enable   (write_enable[1]),
        .write_address  (write_address),
        .read_enable    (read_enable1),
        .read_address   (read_address1),
        .read_data      (read_data1),
        .word_load      (word_load[1]),
        .frequency_word (frequency_word[1]),
        .phase_word     (phase_word[1]),
        .gain_word      (gain_word[1]),
        .phase_clear    (phase_clear[1]),
        .phase_step     (phase_step[1]),
        .phase_bit      (phase_bit[1]),
        .phase_add      (phase_add[1]),
        .carrier_out    (carrier1)
    );

    // ---------------------------------------------------------------
    // Output format, combiner, HB3 and DAC register
    // ---------------------------------------------------------------
    logic [1:0] format_held;

    duc_format_hold u_format_hold (
        .clk          (clk_dsp),
        .rst_n        (rst_dsp_n),
        .format_async (output_format),
        .run          (run),
        .dac_valid    (dac_valid),
        .format_held  (format_held)
    );

    duc_output_stage u_output (
        .clk       (clk_dsp),
        .rst_n     (rst_dsp_n),
        .run       (run),
        .carrier0  (carrier0),
        .carrier1  (carrier1),
        .format    (format_held),
        .dac_data  (dac_data),
        .dac_valid (dac_valid)
    );

    // scan chains are stitched by the flow
    assign scan_out = 5'd0;

    /* verilator lint_off UNUSEDSIGNAL */
    logic scan_unused;
    assign scan_unused = scan_mode ^ (^scan_in);
    /* verilator lint_on UNUSEDSIGNAL */

endmodule
