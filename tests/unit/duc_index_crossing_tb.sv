// ---------------------------------------------------------------
// duc_index_crossing_tb.sv
// Period index crossing to clk_fh at every phase
// ---------------------------------------------------------------

`timescale 1ps/1ps

module duc_index_crossing_tb;

    localparam longint      DSP_PERIOD  = 8138;
    localparam longint      FH_PERIOD   = 2 * DSP_PERIOD;
    localparam longint      PHASE_STEPS = 128;
    localparam logic [11:0] LAST_INDEX  = 12'd2399;

    // The copy must equal the status once the status has been still for
    // this many cycles. A change can wait up to a round trip (9 cycles) for
    // its launch, and reaches the copy at most 8 cycles after the launch.
    // With metastable samples (INDEX_META, tests/unit/duc_sync_bit_meta.sv)
    // each synchroniser can take a change one of its cycles later, and the
    // Specification allows 21 cycles.
`ifdef INDEX_META
    localparam int STILL_BOUND = 22;
`else
    localparam int STILL_BOUND = 20;
`endif

    // Bounds of the Specification: the copy takes each change 7 to 21
    // clk_dsp cycles after the scheduler and at most 11 after a still
    // status (section 2.1), and the round trip of the crossing is at most
    // 12 cycles (section 5.3).
    localparam real LAG_MIN        = 7.0;
    localparam real LAG_STILL_MAX  = 11.0;
    localparam real LAG_MAX        = 21.0;
    localparam int  ROUND_TRIP_MAX = 12;

    // positions of the realignment and release offsets under test
    localparam int POSITION_FIRST = -4;
    localparam int POSITION_LAST  = 4;
    localparam int OFFSET_COUNT   = 8;
    localparam int OFFSETS [OFFSET_COUNT] = '{0, 1, 2, 3, 5, 8, 16, 511};

    // ---------------------------------------------------------------
    // Clocks and resets
    // ---------------------------------------------------------------
    // clk_fh is stopped during each reset and started again at the phase
    // under test, a fixed time after a clk_dsp rising edge.
    logic clk_dsp    = 1'b0;
    logic clk_fh     = 1'b0;
    logic fh_running = 1'b0;
    longint fh_phase = 0;
    logic rst_dsp_n  = 1'b0;
    logic rst_fh_n   = 1'b0;

    always #(DSP_PERIOD / 2) clk_dsp = !clk_dsp;

    always begin
        wait (fh_running);
        #(fh_phase);
        while (fh_running) begin
            clk_fh = 1'b1;
            #(FH_PERIOD / 2);
            clk_fh = 1'b0;
            #(FH_PERIOD / 2);
        end
    end

    // ---------------------------------------------------------------
    // Scheduler status
    // ---------------------------------------------------------------
    // Same timeline as duc_scheduler: a boundary every 512 cycles, and
    // boundary 0 of a new alignment 14 + RELEASE_OFFSET edges after the
    // edge at which the realignment acts. The source starts aligned near
    // the end of a frame, so that every run passes index 2399. Its first
    // boundary comes well within STILL_BOUND, since the status it starts
    // with is never sent.
    localparam logic [11:0] START_INDEX     = 12'd2397;
    localparam logic [9:0]  START_REMAINING = 10'd4;

    logic        aligned;
    logic [11:0] period_index;
    logic [9:0]  remaining;
    logic        status_changed;
    logic        boundary;
    logic        realign;
    logic [8:0]  release_offset = '0;
    int          cycle;
    int          realign_cycle = 0;

    assign boundary = (remaining == 10'd0);
    assign realign  = (cycle == realign_cycle);

    always_ff @(posedge clk_dsp or negedge rst_dsp_n) begin
        if (!rst_dsp_n) begin
            aligned        <= 1'b1;
            period_index   <= START_INDEX;
            remaining      <= START_REMAINING;
            status_changed <= 1'b0;
            cycle          <= 0;
        end else begin
            cycle          <= cycle + 1;
            status_changed <= (realign && aligned) || (boundary && !realign);
            if (realign) begin
                aligned   <= 1'b0;
                remaining <= {1'b0, release_offset} + 10'd13;
            end else if (boundary) begin
                aligned   <= 1'b1;
                remaining <= 10'd511;
                if (!aligned || (period_index == LAST_INDEX)) begin
                    period_index <= '0;
                end else begin
                    period_index <= period_index + 12'd1;
                end
            end else begin
                remaining <= remaining - 10'd1;
            end
        end
    end

    // ---------------------------------------------------------------
    // Crossing and receiver copy
    // ---------------------------------------------------------------
    logic        index_event;
    logic [12:0] index_data;
    logic        copy_aligned;
    logic [11:0] copy_index;

    duc_event_crossing #(
        .WIDTH       (13),
        .ACKNOWLEDGE (1'b1)
    ) u_crossing (
        .clk_source        (clk_dsp),
        .rst_source_n      (rst_dsp_n),
        .send              (status_changed),
        .send_data         ({aligned, period_index}),
        .clk_destination   (clk_fh),
        .rst_destination_n (rst_fh_n),
        .event_pulse       (index_event),
        .event_data        (index_data)
    );

    always_ff @(posedge clk_fh or negedge rst_fh_n) begin
        if (!rst_fh_n) begin
            copy_aligned <= 1'b0;
            copy_index   <= '0;
        end else if (index_event) begin
            copy_aligned <= index_data[12];
            copy_index   <= index_data[11:0];
        end
    end

    // ---------------------------------------------------------------
    // Records and figures
    // ---------------------------------------------------------------
    typedef struct {
        logic [12:0] status;
        longint      time_changed;
        bit          busy;
    } change_t;

    change_t pending [$];

    int     errors       = 0;
    int     scenarios    = 0;
    int     changes      = 0;
    int     taken        = 0;
    string  scenario     = "";
    bit     checking     = 1'b0;
    real    lag_still_min  = 1.0e9;
    real    lag_still_max  = 0.0;
    real    lag_busy_min   = 1.0e9;
    real    lag_busy_max   = 0.0;
    int     round_trip_min = 1 << 30;
    int     round_trip_max = 0;
    int     still_count    = 0;
    int     busy_count     = 0;

    int failures [string];

    task automatic fail(input string check, input string text);
        errors++;
        failures[check] = failures.exists(check) ? failures[check] + 1 : 1;
        if (errors <= 20) begin
            $display("ERROR %s at %0t ps (%s): %s", check, $time, scenario, text);
        end
    endtask

    function automatic string status_name(input logic [12:0] status);
        if (status[12]) begin
            return $sformatf("aligned %0d", status[11:0]);
        end
        return $sformatf("unaligned %0d", status[11:0]);
    endfunction

    // ---------------------------------------------------------------
    // Source side, sampled in the middle of each clk_dsp cycle
    // ---------------------------------------------------------------
    // A change is busy when the crossing does not launch it at the next
    // edge. The interval from the launch before a busy change to the
    // launch that sends it is the round trip.
    logic [12:0] status_last;
    logic        toggle_last;
    longint      launch_last   = 0;
    int          still_cycles  = 0;
    bit          launch_due    = 1'b0;
    bit          launch_waits  = 1'b0;

    always @(negedge clk_dsp) begin
        if (checking && rst_dsp_n) begin
            if (u_crossing.toggle != toggle_last) begin
                if (launch_waits) begin
                    int trip;

                    trip           = int'(($time - launch_last) / DSP_PERIOD);
                    round_trip_min = (trip < round_trip_min) ? trip : round_trip_min;
                    round_trip_max = (trip > round_trip_max) ? trip : round_trip_max;
                    launch_waits   = 1'b0;
                end
                launch_last = $time;
            end
            if (launch_due) begin
                if (u_crossing.toggle == toggle_last) begin
                    pending[pending.size() - 1].busy = 1'b1;
                    launch_waits = 1'b1;
                end
                launch_due = 1'b0;
            end

            if ({aligned, period_index} != status_last) begin
                changes++;
                pending.push_back('{status: {aligned, period_index},
                                    time_changed: $time - DSP_PERIOD / 2, busy: 1'b0});
                launch_due   = 1'b1;
                still_cycles = 0;
            end else if (still_cycles < STILL_BOUND) begin
                still_cycles++;
            end

            if (still_cycles >= STILL_BOUND && {copy_aligned, copy_index} != {aligned, period_index}) begin
                fail("settle", $sformatf("copy %s, scheduler still at %s for %0d cycles",
                                         status_name({copy_aligned, copy_index}),
                                         status_name({aligned, period_index}), still_cycles));
            end
        end
        status_last = {aligned, period_index};
        toggle_last = u_crossing.toggle;
    end

    // ---------------------------------------------------------------
    // Copy side, sampled in the middle of each clk_fh cycle
    // ---------------------------------------------------------------
    logic [12:0] copy_last;

    always @(negedge clk_fh) begin
        if (checking && rst_fh_n && {copy_aligned, copy_index} != copy_last) begin
            logic [12:0] copy;
            int          position;
            real         lag;

            copy     = {copy_aligned, copy_index};
            position = -1;
            foreach (pending[i]) begin
                if (position < 0 && pending[i].status == copy) begin
                    position = i;
                end
            end

            // every status, in order
            if (position < 0) begin
                fail("order", $sformatf("copy took %s, which the scheduler has not held since %s",
                                        status_name(copy), status_name(copy_last)));
            end else begin
                for (int i = 0; i < position; i++) begin
                    fail("order", $sformatf("copy passed from %s to %s, skipping %s",
                                            status_name(copy_last), status_name(copy),
                                            status_name(pending[i].status)));
                end
                lag = real'($time - FH_PERIOD / 2 - pending[position].time_changed) / real'(DSP_PERIOD);
                if (pending[position].busy) begin
                    busy_count++;
                    lag_busy_min = (lag < lag_busy_min) ? lag : lag_busy_min;
                    lag_busy_max = (lag > lag_busy_max) ? lag : lag_busy_max;
                end else begin
                    still_count++;
                    lag_still_min = (lag < lag_still_min) ? lag : lag_still_min;
                    lag_still_max = (lag > lag_still_max) ? lag : lag_still_max;
                end
                taken++;
                for (int i = 0; i <= position; i++) begin
                    void'(pending.pop_front());
                end
            end

            // aligned to aligned only by one step
            if (copy_last[12] && copy[12] &&
                copy[11:0] != ((copy_last[11:0] == LAST_INDEX) ? 12'd0 : copy_last[11:0] + 12'd1)) begin
                fail("index", $sformatf("copy passed from %s to %s", status_name(copy_last), status_name(copy)));
            end
        end
        copy_last = {copy_aligned, copy_index};
    end

    // ---------------------------------------------------------------
    // Sweep
    // ---------------------------------------------------------------
    // Each run: reset, boundary to 2398, the realignment within 4 cycles
    // of the boundary to 2399, then boundaries 0 and 1 of the new alignment.
    task automatic run(input longint phase, input int position, input int offset);
        int boundary_cycle;
        int last_cycle;

        fh_running = 1'b0;
        repeat (4) @(posedge clk_dsp);
        checking  = 1'b0;
        rst_dsp_n = 1'b0;
        rst_fh_n  = 1'b0;

        boundary_cycle = int'(START_REMAINING) + 512;
        realign_cycle  = boundary_cycle + position;
        release_offset = 9'(offset);
        last_cycle     = realign_cycle + 14 + offset + 512 + 2 * STILL_BOUND;
        scenario       = $sformatf("phase %0d ps, realignment %0d, offset %0d", phase, position, offset);

        @(negedge clk_dsp);
        pending.delete();
        status_last  = {aligned, period_index};
        copy_last    = '0;
        toggle_last  = 1'b0;
        launch_due   = 1'b0;
        launch_waits = 1'b0;
        still_cycles = 0;
        rst_fh_n     = 1'b1;

        @(posedge clk_dsp);
        fh_phase   = phase;
        fh_running = 1'b1;
        @(negedge clk_dsp);
        rst_dsp_n = 1'b1;
        checking  = 1'b1;

        wait (cycle == last_cycle);
        @(negedge clk_dsp);

        if (pending.size() != 0) begin
            fail("order", $sformatf("%0d status changes never taken, first %s", pending.size(),
                                    status_name(pending[0].status)));
        end
        if ({copy_aligned, copy_index} != {aligned, period_index}) begin
            fail("settle", $sformatf("copy %s at the end, scheduler %s",
                                     status_name({copy_aligned, copy_index}),
                                     status_name({aligned, period_index})));
        end
        scenarios++;
    endtask

    initial begin
        for (longint step = 0; step < PHASE_STEPS; step++) begin
            for (int position = POSITION_FIRST; position <= POSITION_LAST; position++) begin
                for (int choice = 0; choice < OFFSET_COUNT; choice++) begin
                    run(step * FH_PERIOD / PHASE_STEPS, position, OFFSETS[choice]);
                end
            end
        end

        // ---------------------------------------------------------------
        // Figures
        // ---------------------------------------------------------------
        $display("runs %0d, status changes %0d, taken by the copy %0d", scenarios, changes, taken);
        $display("phase step %0d ps over the clk_fh period of %0d ps", FH_PERIOD / PHASE_STEPS, FH_PERIOD);
        if (still_count > 0) begin
            $display("lag after a still status    %5.2f to %5.2f clk_dsp cycles (%0d changes)",
                     lag_still_min, lag_still_max, still_count);
        end
        if (busy_count > 0) begin
            $display("lag behind a busy crossing  %5.2f to %5.2f clk_dsp cycles (%0d changes)",
                     lag_busy_min, lag_busy_max, busy_count);
            $display("round trip                  %2d to %2d clk_dsp cycles, launch to next launch",
                     round_trip_min, round_trip_max);
        end else begin
            fail("sweep", "no change found the crossing busy");
        end
        if (still_count > 0 && (lag_still_min < LAG_MIN || lag_still_max > LAG_STILL_MAX)) begin
            fail("bound", $sformatf("lag after a still status %.2f to %.2f cycles, outside %.0f to %.0f",
                                    lag_still_min, lag_still_max, LAG_MIN, LAG_STILL_MAX));
        end
        if (busy_count > 0 && (lag_busy_min < LAG_MIN || lag_busy_max > LAG_MAX)) begin
            fail("bound", $sformatf("lag behind a busy crossing %.2f to %.2f cycles, outside %.0f to %.0f",
                                    lag_busy_min, lag_busy_max, LAG_MIN, LAG_MAX));
        end
        if (busy_count > 0 && round_trip_max > ROUND_TRIP_MAX) begin
            fail("bound", $sformatf("round trip up to %0d cycles, over %0d", round_trip_max, ROUND_TRIP_MAX));
        end

        if (errors == 0) begin
            $display("TEST PASS");
            $finish;
        end else begin
            foreach (failures[check]) begin
                $display("failed %-8s %0d times", check, failures[check]);
            end
            $display("TEST FAIL %0d", errors);
            $fatal(1, "index crossing failed");
        end
    end

endmodule
