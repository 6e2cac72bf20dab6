// ---------------------------------------------------------------
// caracara_duc.sv
// Caracara-DUC top level
// ---------------------------------------------------------------

module caracara_duc (
    input  logic        clk_dsp,
    input  logic        clk_fh,
    input  logic        clk_ring,
    input  logic        rst_dsp_n,
    input  logic        rst_fh_n,
    input  logic        rst_ring_n,

    input  logic [31:0] fh_data,
    input  logic        fh_valid,
    input  logic        fh_sof,

    input  logic        frame_strobe,

    input  logic [7:0]  ring_in_data,
    input  logic        ring_in_valid,
    output logic [7:0]  ring_out_data,
    output logic        ring_out_valid,

    output logic [31:0] dac0_data,
    output logic        dac0_valid,
    output logic [31:0] dac1_data,
    output logic        dac1_valid,
    output logic [31:0] dac2_data,
    output logic        dac2_valid,
    output logic [31:0] dac3_data,
    output logic        dac3_valid,

    input  logic        scan_en,
    input  logic        scan_mode,
    input  logic [23:0] scan_in,
    output logic [23:0] scan_out
);

    // ---------------------------------------------------------------
    // Reset synchronisers
    // ---------------------------------------------------------------
    // Each domain also takes the other domains' resets where a crossing
    // would otherwise show a false or stale event.
    logic dsp_reset_n;
    logic fh_dsp_reset_n;
    logic fh_reset_n;
    logic dsp_fh_reset_n;
    logic ring_reset_n;
    logic dsp_ring_reset_n;
    logic fh_ring_reset_n;

    duc_reset_sync u_reset_dsp (
        .clk       (clk_dsp),
        .rst_in_n  (rst_dsp_n),
        .scan_mode (scan_mode),
        .rst_out_n (dsp_reset_n)
    );

    duc_reset_sync u_reset_fh_dsp (
        .clk       (clk_dsp),
        .rst_in_n  (rst_fh_n),
        .scan_mode (scan_mode),
        .rst_out_n (fh_dsp_reset_n)
    );

    duc_reset_sync u_reset_fh (
        .clk       (clk_fh),
        .rst_in_n  (rst_fh_n),
        .scan_mode (scan_mode),
        .rst_out_n (fh_reset_n)
    );

    duc_reset_sync u_reset_dsp_fh (
        .clk       (clk_fh),
        .rst_in_n  (rst_dsp_n),
        .scan_mode (scan_mode),
        .rst_out_n (dsp_fh_reset_n)
    );

    duc_reset_sync u_reset_ring (
        .clk       (clk_ring),
        .rst_in_n  (rst_ring_n),
        .scan_mode (scan_mode),
        .rst_out_n (ring_reset_n)
    );

    duc_reset_sync u_reset_dsp_ring (
        .clk       (clk_ring),
        .rst_in_n  (rst_dsp_n),
        .scan_mode (scan_mode),
        .rst_out_n (dsp_ring_reset_n)
    );

    duc_reset_sync u_reset_fh_ring (
        .clk       (clk_ring),
        .rst_in_n  (rst_fh_n),
        .scan_mode (scan_mode),
        .rst_out_n (fh_ring_reset_n)
    );

    logic slot_reset_n;
    logic completion_source_reset_n;
    logic muted_ring_reset_n;
    logic drops_ring_reset_n;

    assign slot_reset_n              = dsp_reset_n && fh_dsp_reset_n;
    assign completion_source_reset_n = fh_reset_n && dsp_fh_reset_n;
    assign muted_ring_reset_n        = ring_reset_n && dsp_ring_reset_n;
    assign drops_ring_reset_n        = ring_reset_n && fh_ring_reset_n;

    // ---------------------------------------------------------------
    // Frame strobe pin register
    // ---------------------------------------------------------------
    // Placed at the pin; the scheduler registers it again at its own side.
    logic strobe_pin;

    always_ff @(posedge clk_dsp or negedge dsp_reset_n) begin
        if (!dsp_reset_n) begin
            strobe_pin <= 1'b1;
        end else begin
            strobe_pin <= frame_strobe;
        end
    end

    // ---------------------------------------------------------------
    // Frame receiver
    // ---------------------------------------------------------------
    logic        index_fh_event;
    logic [12:0] index_fh_data;
    logic [3:0]  buffer_write_enable;
    logic [8:0]  buffer_write_address;
    logic [31:0] buffer_write_data;
    logic        complete;
    logic [15:0] complete_data;
    logic        count_accepted;
    logic        count_window;
    logic        count_truncated;
    logic        count_repeat;

    duc_frame_receiver u_receiver (
        .clk             (clk_fh),
        .rst_n           (fh_reset_n),
        .index_rst_n     (dsp_fh_reset_n),
        .fh_data         (fh_data),
        .fh_valid        (fh_valid),
        .fh_sof          (fh_sof),
        .index_event     (index_fh_event),
        .index_data      (index_fh_data),
        .write_enable    (buffer_write_enable),
        .write_address   (buffer_write_address),
        .write_data      (buffer_write_data),
        .complete        (complete),
        .complete_data   (complete_data),
        .count_accepted  (count_accepted),
        .count_window    (count_window),
        .count_truncated (count_truncated),
        .count_repeat    (count_repeat)
    );

    // ---------------------------------------------------------------
    // Scheduler
    // ---------------------------------------------------------------
    logic [7:0]  carrier_enable_ring;
    logic [8:0]  release_offset_ring;
    logic        event_valid;
    logic [15:0] event_data;
    logic [3:0]  slot_set;
    logic [5:0]  slot_set_slot;
    logic        slot_release;
    logic [3:0]  slot_class;
    logic        slot_clear;
    logic [15:0] slot_valid;
    logic [3:0]  reader_start;
    logic        reader_abort;
    logic [7:0]  carrier_running;
    logic [7:0]  car_run;
    logic [7:0]  car_lead;
    logic [31:0] nco_base;
    logic [3:0]  gate_request;
    logic        aligned;
    logic [11:0] period_index;
    logic        status_changed;
    logic        muted_increment;

    duc_scheduler u_scheduler (
        .clk                 (clk_dsp),
        .rst_n               (dsp_reset_n),
        .strobe_pin          (strobe_pin),
        .carrier_enable_ring (carrier_enable_ring),
        .release_offset_ring (release_offset_ring),
        .event_valid         (event_valid),
        .event_data          (event_data),
        .slot_set            (slot_set),
        .slot_set_slot       (slot_set_slot),
        .slot_release        (slot_release),
        .slot_class          (slot_class),
        .slot_clear          (slot_clear),
        .slot_valid          (slot_valid),
        .reader_start        (reader_start),
        .reader_abort        (reader_abort),
        .carrier_running     (carrier_running),
        .car_run             (car_run),
        .car_lead            (car_lead),
        .nco_base            (nco_base),
        .gate_request        (gate_request),
        .aligned             (aligned),
        .period_index        (period_index),
        .status_changed      (status_changed),
        .muted_increment     (muted_increment)
    );

    // ---------------------------------------------------------------
    // Crossings
    // ---------------------------------------------------------------
    duc_event_crossing #(
        .WIDTH       (16),
        .ACKNOWLEDGE (1'b0)
    ) u_completion_crossing (
        .clk_source        (clk_fh),
        .rst_source_n      (completion_source_reset_n),
        .send              (complete),
        .send_data         (complete_data),
        .clk_destination   (clk_dsp),
        .rst_destination_n (slot_reset_n),
        .event_pulse       (event_valid),
        .event_data        (event_data)
    );

    // The scheduler can change its status in two cycles running: at a
    // boundary, and at a realignment that acts in the cycle after it. A
    // plain toggle would then be high for one clk_dsp cycle, which clk_fh
    // can miss. The acknowledged form sends each change once the receiver
    // has taken the one before, so the receiver's copy takes every status,
    // in order: its round trip is shorter than the 14 cycles from a
    // realignment to boundary 0 of the new alignment, so the unaligned
    // status is sent, and taken, before index 0.
    duc_event_crossing #(
        .WIDTH       (13),
        .ACKNOWLEDGE (1'b1)
    ) u_index_fh_crossing (
        .clk_source        (clk_dsp),
        .rst_source_n      (dsp_reset_n),
        .send              (status_changed),
        .send_data         ({aligned, period_index}),
        .clk_destination   (clk_fh),
        .rst_destination_n (dsp_fh_reset_n),
        .event_pulse       (index_fh_event),
        .event_data        (index_fh_data)
    );

    // The ring copy, which SCHEDULER_STATUS reads, waits for an acknowledge
    // too. Its round trip is longer than 14 clk_dsp cycles, so a change that
    // follows another within it is sent as the status current at the time.
    logic        index_ring_event;
    logic [12:0] index_ring_data;

    duc_event_crossing #(
        .WIDTH       (13),
        .ACKNOWLEDGE (1'b1)
    ) u_index_ring_crossing (
        .clk_source        (clk_dsp),
        .rst_source_n      (dsp_reset_n),
        .send              (status_changed),
        .send_data         ({aligned, period_index}),
        .clk_destination   (clk_ring),
        .rst_destination_n (dsp_ring_reset_n),
        .event_pulse       (index_ring_event),
        .event_data        (index_ring_data)
    );

    logic [15:0] frames_accepted;
    logic [15:0] drops_window;
    logic [15:0] drops_truncated;
    logic [15:0] drops_repeat;
    logic [15:0] pairs_muted;

    duc_gray_crossing #(
        .WIDTH (16)
    ) u_accepted_crossing (
        .clk_source        (clk_fh),
        .rst_source_n      (fh_reset_n),
        .increment         (count_accepted),
        .clk_destination   (clk_ring),
        .rst_destination_n (drops_ring_reset_n),
        .count             (frames_accepted)
    );

    duc_gray_crossing #(
        .WIDTH (16)
    ) u_window_crossing (
        .clk_source        (clk_fh),
        .rst_source_n      (fh_reset_n),
        .increment         (count_window),
        .clk_destination   (clk_ring),
        .rst_destination_n (drops_ring_reset_n),
        .count             (drops_window)
    );

    duc_gray_crossing #(
        .WIDTH (16)
    ) u_truncated_crossing (
        .clk_source        (clk_fh),
        .rst_source_n      (fh_reset_n),
        .increment         (count_truncated),
        .clk_destination   (clk_ring),
        .rst_destination_n (drops_ring_reset_n),
        .count             (drops_truncated)
    );

    duc_gray_crossing #(
        .WIDTH (16)
    ) u_repeat_crossing (
        .clk_source        (clk_fh),
        .rst_source_n      (fh_reset_n),
        .increment         (count_repeat),
        .clk_destination   (clk_ring),
        .rst_destination_n (drops_ring_reset_n),
        .count             (drops_repeat)
    );

    duc_gray_crossing #(
        .WIDTH (16)
    ) u_muted_crossing (
        .clk_source        (clk_dsp),
        .rst_source_n      (dsp_reset_n),
        .increment         (muted_increment),
        .clk_destination   (clk_ring),
        .rst_destination_n (muted_ring_reset_n),
        .count             (pairs_muted)
    );

    // ---------------------------------------------------------------
    // Ring node 0
    // ---------------------------------------------------------------
    logic [7:0] ring_node_data [5];
    logic       ring_node_valid [5];

    duc_top_ring_node u_ring_node (
        .clk_ring          (clk_ring),
        .rst_ring_n        (ring_reset_n),
        .ring_in_data      (ring_in_data),
        .ring_in_valid     (ring_in_valid),
        .ring_out_data     (ring_node_data[0]),
        .ring_out_valid    (ring_node_valid[0]),
        .carrier_enable    (carrier_enable_ring),
        .release_offset    (release_offset_ring),
        .scheduler_aligned (index_ring_data[12]),
        .scheduler_index   (index_ring_data[11:0]),
        .frames_accepted   (frames_accepted),
        .drops_window      (drops_window),
        .drops_truncated   (drops_truncated),
        .drops_repeat      (drops_repeat),
        .pairs_muted       (pairs_muted)
    );

    assign ring_out_data  = ring_node_data[4];
    assign ring_out_valid = ring_node_valid[4];

    // ---------------------------------------------------------------
    // Antenna feeds
    // ---------------------------------------------------------------
    // Per antenna: gate enable register and clock gate at the clock root,
    // slot table on the ungated clock, reader and frame buffer read port on
    // the gated clock, and the partition's carrier controls on the ungated
    // clock.
    logic        clk_antenna [4];
    logic [1:0]  antenna_run  [4];
    logic [1:0]  antenna_lead [4];
    logic [31:0] antenna_base [4];
    logic        rel_valid   [4];
    logic [3:0]  rel_code    [4];
    logic        rel_stream  [4];
    logic        rel_carrier [4];
    logic        rel_first   [4];
    logic        rel_mute    [4];

    for (genvar a = 0; a < 4; a++) begin : feed
        logic        gate_enable;
        logic        read_enable;
        logic [8:0]  read_address;
        logic [31:0] read_data;

        // The gate stays open in reset, so that every flop behind it is
        // clocked while its reset is asserted and leaves reset from a known
        // state whatever state it started in.
        always_ff @(posedge clk_dsp or negedge dsp_reset_n) begin
            if (!dsp_reset_n) begin
                gate_enable <= 1'b1;
            end else begin
                gate_enable <= gate_request[a];
            end
        end

        duc_clock_gate u_clock_gate (
            .clk         (clk_dsp),
            .enable      (gate_enable),
            .test_enable (scan_en),
            .gated_clk   (clk_antenna[a])
        );

        duc_slot_table u_slot_table (
            .clk            (clk_dsp),
            .rst_n          (slot_reset_n),
            .set            (slot_set[a]),
            .set_slot       (slot_set_slot),
            .release_strobe (slot_release),
            .release_class  (slot_class),
            .clear          (slot_clear),
            .release_valid  (slot_valid[4*a +: 4])
        );

        duc_sram_frame u_frame_buffer (
            .write_clk     (clk_fh),
            .write_enable  (buffer_write_enable[a]),
            .write_address (buffer_write_address),
            .write_data    (buffer_write_data),
            .read_clk      (clk_antenna[a]),
            .read_enable   (read_enable),
            .read_address  (read_address),
            .read_data     (read_data)
        );

        duc_reader u_reader (
            .clk          (clk_antenna[a]),
            .rst_n        (dsp_reset_n),
            .start        (reader_start[a]),
            .abort        (reader_abort),
            .slot_class   (slot_class),
            .carrier_run  (carrier_running[2*a +: 2]),
            .slot_valid   (slot_valid[4*a +: 4]),
            .read_enable  (read_enable),
            .read_address (read_address),
            .read_data    (read_data),
            .rel_valid    (rel_valid[a]),
            .rel_code     (rel_code[a]),
            .rel_stream   (rel_stream[a]),
            .rel_carrier  (rel_carrier[a]),
            .rel_first    (rel_first[a]),
            .rel_mute     (rel_mute[a])
        );

        // The reader's input registers delay the release stream by a cycle,
        // so the carrier controls take one register stage here, every bit of
        // every antenna, and keep their timing against the release stream.
        // The keep attribute stops synthesis from merging the four copies of
        // nco_base into one register that would drive every partition.
        logic [1:0]  car_run_staged;
        logic [1:0]  car_lead_staged;
        logic [31:0] nco_base_staged;

        (* keep *)
        always_ff @(posedge clk_dsp or negedge dsp_reset_n) begin
            if (!dsp_reset_n) begin
                car_run_staged  <= '0;
                car_lead_staged <= '0;
                nco_base_staged <= '0;
            end else begin
                car_run_staged  <= car_run[2*a +: 2];
                car_lead_staged <= car_lead[2*a +: 2];
                nco_base_staged <= nco_base;
            end
        end

        assign antenna_run[a]  = car_run_staged;
        assign antenna_lead[a] = car_lead_staged;
        assign antenna_base[a] = nco_base_staged;
    end

    // ---------------------------------------------------------------
    // Antenna partitions
    // ---------------------------------------------------------------
    duc_antenna u_antenna0 (
        .clk_dsp        (clk_antenna[0]),
        .clk_ring       (clk_ring),
        .rst_dsp_n      (dsp_reset_n),
        .rst_ring_n     (ring_reset_n),
        .rel_valid      (rel_valid[0]),
        .rel_code       (rel_code[0]),
        .rel_stream     (rel_stream[0]),
        .rel_carrier    (rel_carrier[0]),
        .rel_first      (rel_first[0]),
        .rel_mute       (rel_mute[0]),
        .car_run        (antenna_run[0]),
        .car_lead       (antenna_lead[0]),
        .nco_base       (antenna_base[0]),
        .dac_data       (dac0_data),
        .dac_valid      (dac0_valid),
        .ring_in_data   (ring_node_data[0]),
        .ring_in_valid  (ring_node_valid[0]),
        .ring_out_data  (ring_node_data[1]),
        .ring_out_valid (ring_node_valid[1]),
        .node_id        (3'd1),
        .scan_en        (scan_en),
        .scan_mode      (scan_mode),
        .scan_in        (scan_in[4:0]),
        .scan_out       (scan_out[4:0])
    );

    duc_antenna u_antenna1 (
        .clk_dsp        (clk_antenna[1]),
        .clk_ring       (clk_ring),
        .rst_dsp_n      (dsp_reset_n),
        .rst_ring_n     (ring_reset_n),
        .rel_valid      (rel_valid[1]),
        .rel_code       (rel_code[1]),
        .rel_stream     (rel_stream[1]),
        .rel_carrier    (rel_carrier[1]),
        .rel_first      (rel_first[1]),
        .rel_mute       (rel_mute[1]),
        .car_run        (antenna_run[1]),
        .car_lead       (antenna_lead[1]),
        .nco_base       (antenna_base[1]),
        .dac_data       (dac1_data),
        .dac_valid      (dac1_valid),
        .ring_in_data   (ring_node_data[1]),
        .ring_in_valid  (ring_node_valid[1]),
        .ring_out_data  (ring_node_data[2]),
        .ring_out_valid (ring_node_valid[2]),
        .node_id        (3'd2),
        .scan_en        (scan_en),
        .scan_mode      (scan_mode),
        .scan_in        (scan_in[9:5]),
        .scan_out       (scan_out[9:5])
    );

    duc_antenna u_antenna2 (
        .clk_dsp        (clk_antenna[2]),
        .clk_ring       (clk_ring),
        .rst_dsp_n      (dsp_reset_n),
        .rst_ring_n     (ring_reset_n),
        .rel_valid      (rel_valid[2]),
        .rel_code       (rel_code[2]),
        .rel_stream     (rel_stream[2]),
        .rel_carrier    (rel_carrier[2]),
        .rel_first      (rel_first[2]),
        .rel_mute       (rel_mute[2]),
        .car_run        (antenna_run[2]),
        .car_lead       (antenna_lead[2]),
        .nco_base       (antenna_base[2]),
        .dac_data       (dac2_data),
        .dac_valid      (dac2_valid),
        .ring_in_data   (ring_node_data[2]),
        .ring_in_valid  (ring_node_valid[2]),
        .ring_out_data  (ring_node_data[3]),
        .ring_out_valid (ring_node_valid[3]),
        .node_id        (3'd3),
        .scan_en        (scan_en),
        .scan_mode      (scan_mode),
        .scan_in        (scan_in[14:10]),
        .scan_out       (scan_out[14:10])
    );

    duc_antenna u_antenna3 (
        .clk_dsp        (clk_antenna[3]),
        .clk_ring       (clk_ring),
        .rst_dsp_n      (dsp_reset_n),
        .rst_ring_n     (ring_reset_n),
        .rel_valid      (rel_valid[3]),
        .rel_code       (rel_code[3]),
        .rel_stream     (rel_stream[3]),
        .rel_carrier    (rel_carrier[3]),
        .rel_first      (rel_first[3]),
        .rel_mute       (rel_mute[3]),
        .car_run        (antenna_run[3]),
        .car_lead       (antenna_lead[3]),
        .nco_base       (antenna_base[3]),
        .dac_data       (dac3_data),
        .dac_valid      (dac3_valid),
        .ring_in_data   (ring_node_data[3]),
        .ring_in_valid  (ring_node_valid[3]),
        .ring_out_data  (ring_node_data[4]),
        .ring_out_valid (ring_node_valid[4]),
        .node_id        (3'd4),
        .scan_en        (scan_en),
        .scan_mode      (scan_mode),
        .scan_in        (scan_in[19:15]),
        .scan_out       (scan_out[19:15])
    );

    // top chains are stitched by the flow
    assign scan_out[23:20] = 4'd0;

endmodule
