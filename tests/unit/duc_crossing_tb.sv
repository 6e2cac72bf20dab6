// ---------------------------------------------------------------
// duc_crossing_tb.sv
// Toggle and Gray crossings under random resets
// ---------------------------------------------------------------

`timescale 1ps/1ps

module duc_crossing_tb;

    // ---------------------------------------------------------------
    // Clocks and resets
    // ---------------------------------------------------------------
    logic clk_fh   = 1'b0;
    logic clk_dsp  = 1'b0;
    logic clk_ring = 1'b0;
    logic rst_fh_n  = 1'b0;
    logic rst_dsp_n = 1'b0;

    // ring slightly off 50 ns so that every phase is met
    always #8138 clk_fh = !clk_fh;
    always #4069 clk_dsp = !clk_dsp;
    always #25013 clk_ring = !clk_ring;

    logic fh_reset_n;
    logic dsp_fh_reset_n;
    logic dsp_reset_n;
    logic fh_dsp_reset_n;
    logic dsp_ring_reset_n;
    logic fh_ring_reset_n;

    duc_reset_sync u_reset_fh       (.clk(clk_fh),   .rst_in_n(rst_fh_n),  .scan_mode(1'b0), .rst_out_n(fh_reset_n));
    duc_reset_sync u_reset_dsp_fh   (.clk(clk_fh),   .rst_in_n(rst_dsp_n), .scan_mode(1'b0), .rst_out_n(dsp_fh_reset_n));
    duc_reset_sync u_reset_dsp      (.clk(clk_dsp),  .rst_in_n(rst_dsp_n), .scan_mode(1'b0), .rst_out_n(dsp_reset_n));
    duc_reset_sync u_reset_fh_dsp   (.clk(clk_dsp),  .rst_in_n(rst_fh_n),  .scan_mode(1'b0), .rst_out_n(fh_dsp_reset_n));
    duc_reset_sync u_reset_dsp_ring (.clk(clk_ring), .rst_in_n(rst_dsp_n), .scan_mode(1'b0), .rst_out_n(dsp_ring_reset_n));
    duc_reset_sync u_reset_fh_ring  (.clk(clk_ring), .rst_in_n(rst_fh_n),  .scan_mode(1'b0), .rst_out_n(fh_ring_reset_n));

    int     errors = 0;
    int     epoch = 0;
    longint reset_time = 0;

    always @(negedge rst_fh_n or negedge rst_dsp_n) begin
        epoch++;
        reset_time = $time;
    end

    task automatic fail(input string text);
        errors++;
        $display("ERROR at %0t ps: %s", $time, text);
    endtask

    // ---------------------------------------------------------------
    // Completion events, clk_fh to clk_dsp
    // ---------------------------------------------------------------
    // Both sides take both resets, as in the top. Each event carries the
    // reset epoch and a sequence number.
    logic        send = 1'b0;
    logic [15:0] send_data = '0;
    logic        event_pulse;
    logic [15:0] event_data;

    duc_event_crossing #(
        .WIDTH       (16),
        .ACKNOWLEDGE (1'b0)
    ) u_completion (
        .clk_source        (clk_fh),
        .rst_source_n      (fh_reset_n && dsp_fh_reset_n),
        .send              (send),
        .send_data         (send_data),
        .clk_destination   (clk_dsp),
        .rst_destination_n (dsp_reset_n && fh_dsp_reset_n),
        .event_pulse       (event_pulse),
        .event_data        (event_data)
    );

    int sent = 0;
    int received = 0;
    int gap = 0;

    always @(posedge clk_fh) begin
        send <= 1'b0;
        if (fh_reset_n && dsp_fh_reset_n) begin
            if (gap == 0) begin
                sent++;
                send      <= 1'b1;
                send_data <= {6'(epoch), 10'(sent)};
                gap = 9 + $urandom_range(0, 4);
            end else begin
                gap--;
            end
        end
    end

    // no stale event, no repeat, and a loss only next to a reset
    int last_number = 0;
    int last_epoch = -1;

    always @(posedge clk_dsp) begin
        if (event_pulse) begin
            received++;
            if (event_data[15:10] != 6'(epoch)) begin
                fail($sformatf("stale event from epoch %0d in epoch %0d", event_data[15:10], epoch));
            end
            if (last_epoch == epoch && 10'(event_data[9:0] - 10'(last_number)) > 10'd100) begin
                fail($sformatf("event %0d repeated or out of order after %0d", event_data[9:0], last_number));
            end
            if (last_epoch == epoch && event_data[9:0] != 10'(last_number + 1) && $time - reset_time > 2000000) begin
                fail($sformatf("event lost between %0d and %0d", last_number, event_data[9:0]));
            end
            last_epoch  = epoch;
            last_number = int'(event_data[9:0]);
        end
    end

    // ---------------------------------------------------------------
    // Scheduler status, clk_dsp to clk_ring
    // ---------------------------------------------------------------
    // Changes come in bursts 16 cycles apart, faster than the ring samples.
    logic [12:0] status = '0;
    logic        status_send = 1'b0;
    logic        status_event;
    logic [12:0] status_copy;
    int          status_gap = 0;
    longint      status_time = 0;

    duc_event_crossing #(
        .WIDTH       (13),
        .ACKNOWLEDGE (1'b1)
    ) u_status (
        .clk_source        (clk_dsp),
        .rst_source_n      (dsp_reset_n),
        .send              (status_send),
        .send_data         (status),
        .clk_destination   (clk_ring),
        .rst_destination_n (dsp_ring_reset_n),
        .event_pulse       (status_event),
        .event_data        (status_copy)
    );

    always @(posedge clk_dsp or negedge dsp_reset_n) begin
        if (!dsp_reset_n) begin
            status      <= '0;
            status_send <= 1'b0;
            status_gap = 0;
        end else begin
            status_send <= 1'b0;
            if (status_gap == 0) begin
                status      <= status + 13'd1;
                status_send <= 1'b1;
                status_time = $time;
                status_gap  = ($urandom_range(0, 3) == 0) ? 600 : 16;
            end else begin
                status_gap--;
            end
        end
    end

    always @(posedge clk_ring) begin
        if (dsp_ring_reset_n && dsp_reset_n) begin
            if (status_copy > status) begin
                fail($sformatf("status copy %0d ahead of its source %0d", status_copy, status));
            end
            if ($time - status_time > 500000 && $time - reset_time > 500000 && status_copy !== status) begin
                fail($sformatf("status copy %0d settled away from its source %0d", status_copy, status));
            end
        end
    end

    // ---------------------------------------------------------------
    // Drop counter, clk_fh to clk_ring
    // ---------------------------------------------------------------
    logic        increment = 1'b0;
    logic [15:0] count;
    int          source_count = 0;
    int          last_count = 0;

    duc_gray_crossing #(
        .WIDTH (16)
    ) u_counter (
        .clk_source        (clk_fh),
        .rst_source_n      (fh_reset_n),
        .increment         (increment),
        .clk_destination   (clk_ring),
        .rst_destination_n (fh_ring_reset_n),
        .count             (count)
    );

    always @(posedge clk_fh or negedge fh_reset_n) begin
        if (!fh_reset_n) begin
            increment <= 1'b0;
            source_count = 0;
        end else begin
            increment <= 1'($urandom_range(0, 1));
            if (increment) begin
                source_count++;
            end
        end
    end

    always @(posedge clk_ring) begin
        if (fh_ring_reset_n) begin
            if (int'(count) < last_count || int'(count) > source_count) begin
                fail($sformatf("count %0d after %0d, source at %0d", count, last_count, source_count));
            end
            last_count = int'(count);
        end else begin
            last_count = 0;
        end
    end

    // ---------------------------------------------------------------
    // Reset sequence
    // ---------------------------------------------------------------
    // Each reset is 200 to 400 ns long, alone or overlapping the other.
    initial begin
        #1us;
        rst_fh_n  = 1'b1;
        rst_dsp_n = 1'b1;
        for (int round = 0; round < 300; round++) begin
            #($urandom_range(300, 6000) * 1ns);
            case ($urandom_range(0, 2))
                0: begin
                    rst_fh_n = 1'b0;
                    #($urandom_range(200, 400) * 1ns);
                    rst_fh_n = 1'b1;
                end
                1: begin
                    rst_dsp_n = 1'b0;
                    #($urandom_range(200, 400) * 1ns);
                    rst_dsp_n = 1'b1;
                end
                default: begin
                    rst_fh_n = 1'b0;
                    #($urandom_range(0, 50) * 1ns);
                    rst_dsp_n = 1'b0;
                    #($urandom_range(200, 400) * 1ns);
                    rst_fh_n = 1'b1;
                    #($urandom_range(0, 50) * 1ns);
                    rst_dsp_n = 1'b1;
                end
            endcase
        end
        #5us;
        $display("events sent %0d, received %0d", sent, received);
        if (errors == 0) begin
            $display("TEST PASS");
        end else begin
            $display("TEST FAIL %0d", errors);
        end
        $finish;
    end

endmodule
