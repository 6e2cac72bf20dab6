// ---------------------------------------------------------------
// duc_frame_receiver.sv
// Fronthaul frame parser, window check and buffer writes
// ---------------------------------------------------------------

module duc_frame_receiver (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        index_rst_n,

    input  logic [31:0] fh_data,
    input  logic        fh_valid,
    input  logic        fh_sof,

    input  logic        index_event,
    input  logic [12:0] index_data,

    output logic [3:0]  write_enable,
    output logic [8:0]  write_address,
    output logic [31:0] write_data,

    output logic        complete,
    output logic [15:0] complete_data,

    output logic        count_accepted,
    output logic        count_window,
    output logic        count_truncated,
    output logic        count_repeat
);

    localparam logic [11:0] LAST_INDEX   = 12'd2399;
    localparam logic [11:0] FRAME_LENGTH = 12'd2400;

    // ---------------------------------------------------------------
    // Input register
    // ---------------------------------------------------------------
    logic [31:0] data_q;
    logic        valid_q;
    logic        sof_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            data_q  <= '0;
            valid_q <= 1'b0;
            sof_q   <= 1'b0;
        end else begin
            data_q  <= fh_data;
            valid_q <= fh_valid;
            sof_q   <= fh_sof;
        end
    end

    // ---------------------------------------------------------------
    // Period index copy
    // ---------------------------------------------------------------
    // The copy follows the scheduler and is cleared by the clk_dsp reset
    // alone, so an fh reset does not close the window until the next boundary.
    logic        copy_aligned;
    logic [11:0] copy_index;
    logic [11:0] copy_index_next;
    logic        index_step;
    logic        index_same;
    logic        class_clear;
    logic        all_clear;

    assign copy_index_next = (copy_index == LAST_INDEX) ? 12'd0 : copy_index + 12'd1;
    assign index_step      = copy_aligned && index_data[12] && (index_data[11:0] == copy_index_next);
    assign index_same      = (copy_aligned == index_data[12]) && (copy_index == index_data[11:0]);
    assign class_clear     = index_event && index_step;
    assign all_clear       = index_event && !index_step && !index_same;

    always_ff @(posedge clk or negedge index_rst_n) begin
        if (!index_rst_n) begin
            copy_aligned <= 1'b0;
            copy_index   <= '0;
        end else if (index_event) begin
            copy_aligned <= index_data[12];
            copy_index   <= index_data[11:0];
        end
    end

    // ---------------------------------------------------------------
    // Header check
    // ---------------------------------------------------------------
    logic [1:0]  header_antenna;
    logic [5:0]  header_slot;
    logic [11:0] header_sequence;
    logic [12:0] ahead_raw;
    logic [12:0] ahead;
    logic        window_ok;
    logic        record_hit;
    logic [255:0] written;

    assign header_antenna  = data_q[31:30];
    assign header_sequence = data_q[11:0];
    assign header_slot     = {header_sequence[3:0], data_q[29:28]};
    assign ahead_raw       = {1'b0, header_sequence} - {1'b0, copy_index};
    assign ahead           = ahead_raw[12] ? ahead_raw + {1'b0, FRAME_LENGTH} : ahead_raw;
    assign window_ok       = copy_aligned && (header_sequence < FRAME_LENGTH) &&
                             (ahead[12:4] == 9'd0) && (ahead[3:0] != 4'd0);
    assign record_hit      = written[{header_antenna, header_slot}];

    // ---------------------------------------------------------------
    // Frame state
    // ---------------------------------------------------------------
    logic        active;
    logic [2:0]  word;
    logic [1:0]  frame_antenna;
    logic        frame_carrier;
    logic        frame_stream;
    logic [11:0] frame_sequence;
    logic        header;
    logic        accept;
    logic        aligned_lost;
    logic        write;
    logic        finish;

    assign header       = valid_q && sof_q;
    assign accept       = header && window_ok && !record_hit;
    assign aligned_lost = active && !copy_aligned && !header;
    assign write        = valid_q && !sof_q && active && copy_aligned;
    assign finish       = write && (word == 3'd7);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            active         <= 1'b0;
            word           <= '0;
            frame_antenna  <= '0;
            frame_carrier  <= 1'b0;
            frame_stream   <= 1'b0;
            frame_sequence <= '0;
        end else if (header) begin
            active         <= accept;
            word           <= '0;
            frame_antenna  <= header_antenna;
            frame_carrier  <= data_q[29];
            frame_stream   <= data_q[28];
            frame_sequence <= header_sequence;
        end else if (aligned_lost) begin
            active <= 1'b0;
        end else if (write) begin
            word <= word + 3'd1;
            if (finish) begin
                active <= 1'b0;
            end
        end
    end

    // ---------------------------------------------------------------
    // Buffer writes and completion
    // ---------------------------------------------------------------
    for (genvar a = 0; a < 4; a++) begin : antenna_write
        assign write_enable[a] = write && (frame_antenna == 2'(a));
    end

    assign write_address = {frame_sequence[3:0], frame_carrier, frame_stream, word};
    assign write_data    = data_q;
    assign complete      = finish;
    assign complete_data = {frame_antenna, frame_carrier, frame_stream, frame_sequence};

    // ---------------------------------------------------------------
    // Written records
    // ---------------------------------------------------------------
    // A step of the index clears the class that enters the window again, and
    // any other change clears every record.
    logic [255:0] class_mask;
    logic [255:0] set_mask;

    always_comb begin
        class_mask = '0;
        for (int a = 0; a < 4; a++) begin
            for (int pair = 0; pair < 4; pair++) begin
                class_mask[{2'(a), copy_index[3:0], 2'(pair)}] = class_clear;
            end
        end
    end

    assign set_mask = {255'd0, finish} << {frame_antenna, frame_sequence[3:0], frame_carrier, frame_stream};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            written <= '0;
        end else if (all_clear) begin
            written <= '0;
        end else begin
            written <= (written & ~class_mask) | set_mask;
        end
    end

    // ---------------------------------------------------------------
    // Counts
    // ---------------------------------------------------------------
    // A frame cut by a header in the cycle its aligned flag falls counts as
    // truncated, so no counter steps twice in one cycle.
    assign count_accepted  = finish;
    assign count_window    = (header && !window_ok) || aligned_lost;
    assign count_truncated = header && active;
    assign count_repeat    = header && window_ok && record_hit;

endmodule
