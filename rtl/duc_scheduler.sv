// ---------------------------------------------------------------
// duc_scheduler.sv
// Radio frame alignment, carrier states and releases
// ---------------------------------------------------------------

module duc_scheduler (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        strobe_pin,

    input  logic [7:0]  carrier_enable_ring,
    input  logic [8:0]  release_offset_ring,

    input  logic        event_valid,
    input  logic [15:0] event_data,

    output logic [3:0]  slot_set,
    output logic [5:0]  slot_set_slot,
    output logic        slot_release,
    output logic [3:0]  slot_class,
    output logic        slot_clear,
    input  logic [15:0] slot_valid,

    output logic [3:0]  reader_start,
    output logic        reader_abort,
    output logic [7:0]  carrier_running,

    output logic [7:0]  car_run,
    output logic [7:0]  car_lead,
    output logic [31:0] nco_base,
    output logic [3:0]  gate_request,

    output logic        aligned,
    output logic [11:0] period_index,
    output logic        status_changed,
    output logic        muted_increment
);

    localparam logic [11:0] LAST_INDEX = 12'd2399;
    localparam logic [11:0] FRAME_LENGTH = 12'd2400;
    localparam logic [9:0]  PERIOD_LAST = 10'd511;
    localparam logic [7:0]  DRAIN_CYCLES = 8'd128;

    // ---------------------------------------------------------------
    // Ring registers
    // ---------------------------------------------------------------
    logic [7:0] carrier_enable;
    logic [8:0] release_offset;

    // Each word is taken whole (duc_word_sync), since a single write can
    // change several bits and they resolve apart.
    duc_word_sync #(
        .WIDTH (8)
    ) u_enable_sync (
        .clk        (clk),
        .rst_n      (rst_n),
        .word_async (carrier_enable_ring),
        .word       (carrier_enable)
    );

    duc_word_sync #(
        .WIDTH (9)
    ) u_offset_sync (
        .clk        (clk),
        .rst_n      (rst_n),
        .word_async (release_offset_ring),
        .word       (release_offset)
    );

    // ---------------------------------------------------------------
    // Strobe edge
    // ---------------------------------------------------------------
    // Both stages reset high, so a strobe that is already high when the reset
    // ends is not taken for an edge.
    logic strobe_sampled;
    logic strobe_previous;
    logic strobe_edge;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            strobe_sampled  <= 1'b1;
            strobe_previous <= 1'b1;
        end else begin
            strobe_sampled  <= strobe_pin;
            strobe_previous <= strobe_sampled;
        end
    end

    assign strobe_edge = strobe_sampled && !strobe_previous;

    // ---------------------------------------------------------------
    // Period timeline
    // ---------------------------------------------------------------
    // remaining counts the edges to the next boundary edge. The strobe edge
    // is seen two edges after the pin sampled it, so boundary 0 lies
    // 14 + RELEASE_OFFSET edges after the edge that reacts to it.
    logic       armed;
    logic [9:0] remaining;
    logic [9:0] strobe_distance;
    logic       expected;
    logic       realign;
    logic       boundary;
    logic       lead_decision;
    logic       state_update;

    assign strobe_distance = {1'b0, release_offset} + 10'd14;
    assign boundary        = armed && (remaining == 10'd0);
    assign lead_decision   = armed && (remaining == 10'd3);
    assign state_update    = armed && (remaining == 10'd1);

    assign expected = aligned && (((period_index == LAST_INDEX) && (remaining == strobe_distance)) ||
                                  ((period_index == LAST_INDEX - 12'd1) && ({1'b1, remaining[8:0]} == strobe_distance)));
    assign realign  = strobe_edge && !expected;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            armed        <= 1'b0;
            aligned      <= 1'b0;
            remaining    <= '0;
            period_index <= '0;
        end else if (realign) begin
            armed     <= 1'b1;
            aligned   <= 1'b0;
            remaining <= strobe_distance - 10'd1;
        end else if (boundary) begin
            aligned   <= 1'b1;
            remaining <= PERIOD_LAST;
            if (!aligned || (period_index == LAST_INDEX)) begin
                period_index <= '0;
            end else begin
                period_index <= period_index + 12'd1;
            end
        end else if (armed) begin
            remaining <= remaining - 10'd1;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            status_changed <= 1'b0;
        end else begin
            status_changed <= (realign && aligned) || (boundary && !realign);
        end
    end

    // NCO step count of the coming boundary, moved with car_run
    logic [23:0] step_count;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            step_count <= '0;
        end else if (realign) begin
            step_count <= '0;
        end else if (state_update) begin
            step_count <= step_count + 24'd1;
        end
    end

    assign nco_base = {step_count, 8'd0};

    // ---------------------------------------------------------------
    // Carrier states
    // ---------------------------------------------------------------
    // Bit 2a+c is antenna a, carrier c. The state registers change one edge
    // before the boundary, so they drive car_run and car_lead directly, and
    // in_run goes to the readers as a register output.
    //   off {car_run, car_lead, in_run} = 000, lead 010, run 101, drain 100
    logic [7:0] in_run;
    logic [7:0] stop_requested;
    logic [7:0] starting;
    logic [7:0] is_off;
    logic [7:0] draining;
    logic [7:0] stop_now;
    logic [7:0] entering_off;

    assign is_off       = ~car_run & ~car_lead;
    assign draining     = car_run & ~in_run;
    assign stop_now     = stop_requested | ~carrier_enable;
    assign entering_off = (car_lead & stop_now) | draining;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            car_run        <= '0;
            car_lead       <= '0;
            in_run         <= '0;
            stop_requested <= '0;
            starting       <= '0;
        end else if (realign) begin
            car_run        <= '0;
            car_lead       <= '0;
            in_run         <= '0;
            stop_requested <= '0;
            starting       <= '0;
        end else begin
            // start decided three edges early, for the antenna gate
            if (lead_decision) begin
                starting <= is_off & carrier_enable;
            end else if (state_update) begin
                starting <= '0;
            end

            if (state_update) begin
                car_lead       <= is_off & starting;
                car_run        <= (car_lead & ~stop_now) | in_run;
                in_run         <= (car_lead | in_run) & ~stop_now;
                stop_requested <= (stop_requested | (~carrier_enable & (car_lead | in_run))) & ~entering_off;
            end else begin
                stop_requested <= stop_requested | (~carrier_enable & (car_lead | in_run));
            end
        end
    end

    assign carrier_running = in_run;

    // ---------------------------------------------------------------
    // Antenna gate requests
    // ---------------------------------------------------------------
    for (genvar a = 0; a < 4; a++) begin : gate
        logic       active;
        logic       opening;
        logic [7:0] drain_timer;

        assign active  = |car_run[2*a +: 2] || |car_lead[2*a +: 2];
        assign opening = |starting[2*a +: 2] || (lead_decision && |(is_off[2*a +: 2] & carrier_enable[2*a +: 2]));

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                drain_timer  <= '0;
                gate_request[a] <= 1'b0;
            end else begin
                if (active) begin
                    drain_timer <= DRAIN_CYCLES;
                end else if (drain_timer != 8'd0) begin
                    drain_timer <= drain_timer - 8'd1;
                end
                gate_request[a] <= active || opening || (drain_timer != 8'd0);
            end
        end
    end

    // ---------------------------------------------------------------
    // Releases
    // ---------------------------------------------------------------
    // The slot tables are read one edge after the boundary, with the new
    // index, and the readers start one edge later.
    logic muted_check;

    assign slot_class = period_index[3:0];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot_release <= 1'b0;
            slot_clear   <= 1'b0;
            reader_abort <= 1'b0;
            reader_start <= '0;
            muted_check  <= 1'b0;
        end else begin
            slot_release <= boundary && !realign;
            slot_clear   <= realign;
            reader_abort <= realign;
            muted_check  <= slot_release && !realign;
            for (int a = 0; a < 4; a++) begin
                reader_start[a] <= slot_release && !realign && |in_run[2*a +: 2];
            end
        end
    end

    // ---------------------------------------------------------------
    // Muted pair count
    // ---------------------------------------------------------------
    // The Gray counter behind it steps at most every second cycle.
    logic [7:0] pair_muted;
    logic [3:0] muted_total;
    logic [3:0] muted_pending;

    always_comb begin
        for (int i = 0; i < 8; i++) begin
            pair_muted[i] = in_run[i] && !(slot_valid[2*i] && slot_valid[2*i + 1]);
        end
        muted_total = '0;
        for (int i = 0; i < 8; i++) begin
            muted_total = muted_total + {3'd0, pair_muted[i]};
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            muted_pending   <= '0;
            muted_increment <= 1'b0;
        end else begin
            if (muted_check) begin
                muted_pending <= muted_total;
            end else if ((muted_pending != 4'd0) && !muted_increment) begin
                muted_pending <= muted_pending - 4'd1;
            end
            muted_increment <= !muted_check && (muted_pending != 4'd0) && !muted_increment;
        end
    end

    // ---------------------------------------------------------------
    // Completion events
    // ---------------------------------------------------------------
    // event_data is {antenna, carrier, stream, sequence}.
    logic [1:0]  event_antenna;
    logic [11:0] event_sequence;
    logic [12:0] ahead_raw;
    logic [12:0] ahead;
    logic        in_window;

    assign event_antenna  = event_data[15:14];
    assign event_sequence = event_data[11:0];
    assign ahead_raw      = {1'b0, event_sequence} - {1'b0, period_index};
    assign ahead          = ahead_raw[12] ? ahead_raw + {1'b0, FRAME_LENGTH} : ahead_raw;
    assign in_window      = aligned && (ahead[12:4] == 9'd0) && (ahead[3:0] != 4'd0);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot_set      <= '0;
            slot_set_slot <= '0;
        end else begin
            for (int a = 0; a < 4; a++) begin
                slot_set[a] <= event_valid && in_window && (event_antenna == 2'(a));
            end
            slot_set_slot <= {event_sequence[3:0], event_data[13:12]};
        end
    end

endmodule
