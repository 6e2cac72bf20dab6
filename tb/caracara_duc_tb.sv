// ---------------------------------------------------------------
// caracara_duc_tb.sv
// Self-checking top-level testbench
// ---------------------------------------------------------------

`timescale 1ps/1ps

module caracara_duc_tb;

    // ===============================================================
    // Constants
    // ===============================================================
    localparam longint FH_PERIOD    = 16276;
    localparam longint RING_PERIOD  = 50000;
    localparam longint HOLD         = 100;
    localparam int     RING_LATENCY = 4;
    localparam int     LATENCY_MIN  = 16;
    localparam int     LATENCY_MAX  = 96;
    localparam int     RESET_SLACK  = 2;
    localparam longint NEVER        = 64'h7fff_ffff_ffff_ffff;

    localparam longint unsigned HASH_START = 64'hcbf29ce484222325;
    localparam longint unsigned HASH_PRIME = 64'h00000100000001b3;

    localparam int EXPECT_PASS      = 0;
    localparam int EXPECT_NOTHING   = 1;
    localparam int EXPECT_BURST     = 2;
    localparam int EXPECT_LAST_DONE = 3;
    localparam int EXPECT_ANY       = 4;
    localparam int EXPECT_TRACK     = 5;

    // ===============================================================
    // Clocks, resets and ports
    // ===============================================================
    logic clk_dsp  = 1'b0;
    logic clk_fh   = 1'b0;
    logic clk_ring = 1'b0;

    longint dsp_cycle  = -1;
    longint ring_cycle = -1;

    longint dsp_period = 8138;
    longint dsp_phase  = 2000;
    longint fh_phase   = 5000;
    longint ring_phase = 11000;
    longint end_time   = 0;
    bit     loaded     = 1'b0;

    logic        rst_dsp_n     = 1'b1;
    logic        rst_fh_n      = 1'b1;
    logic        rst_ring_n    = 1'b1;
    logic [31:0] fh_data       = '0;
    logic        fh_valid      = 1'b0;
    logic        fh_sof        = 1'b0;
    logic        frame_strobe  = 1'b0;
    logic [7:0]  ring_in_data  = '0;
    logic        ring_in_valid = 1'b0;
    logic        scan_en       = 1'b0;
    logic        scan_mode     = 1'b0;
    logic [23:0] scan_in       = '0;

    wire  [7:0]  ring_out_data;
    wire         ring_out_valid;
    wire  [31:0] dac0_data;
    wire  [31:0] dac1_data;
    wire  [31:0] dac2_data;
    wire  [31:0] dac3_data;
    wire         dac0_valid;
    wire         dac1_valid;
    wire         dac2_valid;
    wire         dac3_valid;
    wire  [23:0] scan_out;

    caracara_duc dut (
        .clk_dsp        (clk_dsp),
        .clk_fh         (clk_fh),
        .clk_ring       (clk_ring),
        .rst_dsp_n      (rst_dsp_n),
        .rst_fh_n       (rst_fh_n),
        .rst_ring_n     (rst_ring_n),
        .fh_data        (fh_data),
        .fh_valid       (fh_valid),
        .fh_sof         (fh_sof),
        .frame_strobe   (frame_strobe),
        .ring_in_data   (ring_in_data),
        .ring_in_valid  (ring_in_valid),
        .ring_out_data  (ring_out_data),
        .ring_out_valid (ring_out_valid),
        .dac0_data      (dac0_data),
        .dac1_data      (dac1_data),
        .dac2_data      (dac2_data),
        .dac3_data      (dac3_data),
        .dac0_valid     (dac0_valid),
        .dac1_valid     (dac1_valid),
        .dac2_valid     (dac2_valid),
        .dac3_valid     (dac3_valid),
        .scan_en        (scan_en),
        .scan_mode      (scan_mode),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );

    logic [31:0] dac_data  [4];
    logic        dac_valid [4];

    assign dac_data[0]  = dac0_data;
    assign dac_data[1]  = dac1_data;
    assign dac_data[2]  = dac2_data;
    assign dac_data[3]  = dac3_data;
    assign dac_valid[0] = dac0_valid;
    assign dac_valid[1] = dac1_valid;
    assign dac_valid[2] = dac2_valid;
    assign dac_valid[3] = dac3_valid;

    // ===============================================================
    // Verdict
    // ===============================================================
    bit failed = 1'b0;

    function automatic void fail(input string reason);
        if (!failed) begin
            failed = 1'b1;
            $display("BENCH FAIL at %0t ps (dsp cycle %0d): %s", $time, dsp_cycle, reason);
            $finish;
        end
    endfunction

    // The DAC monitor runs every clk_dsp cycle, and Verilator runs it much slower when it can print or finish.
    // It records its messages and verdict instead, and a process on clk_ring prints them.
    string report_lines [$];
    string late_verdict = "";

    function automatic void report(input string line);
        report_lines.push_back(line);
    endfunction

    function automatic void fail_later(input string reason);
        if (late_verdict == "") begin
            late_verdict = $sformatf("BENCH FAIL at %0t ps (dsp cycle %0d): %s", $time, dsp_cycle, reason);
        end
    endfunction

    function automatic void print_reports();
        while (report_lines.size() != 0) begin
            $display("%s", report_lines.pop_front());
        end
        if (late_verdict != "" && !failed) begin
            failed = 1'b1;
            $display("%s", late_verdict);
            $finish;
        end
    endfunction

    // ===============================================================
    // Scenario
    // ===============================================================
    string  test;
    string  cases          = "tests/cases";
    int     dump_antenna   = -1;
    bit     figures_wanted = 1'b0;
    longint measure_from   = -1;
    longint measure_to     = -1;

    longint      pin_time   [$];
    int          pin_number [$];
    int          pin_value  [$];

    longint      pin_offset [$];

    longint      pause_time   [$];
    longint      pause_length [$];

    longint      frame_time  [$];
    int          frame_sof   [$];
    int          frame_count [$];
    logic [63:0] frame_gaps  [$];
    int          frame_first [$];
    logic [31:0] frame_word  [$];

    longint      packet_time   [$];
    int          packet_count  [$];
    int          packet_mode   [$];
    int          packet_tag    [$];
    int          packet_return [$];
    logic [7:0]  packet_byte   [$];
    logic [7:0]  packet_expect [$];
    logic [7:0]  packet_mask   [$];

    int              first_dependent = 7;
    int              chunk           = 32;
    longint          segment_boundary [4][$];
    longint          segment_samples  [4][$];
    longint          segment_cut      [4][$];
    bit              segment_realign  [4][$];
    int              segment_first    [4][$];
    int              segment_other    [4][$];
    int              other_first      [4][$];
    longint unsigned hash_value       [$];
    int              equal_mask       [$];
    longint          equal_start      [$];
    longint          equal_length     [$];
    int              free_antenna     [$];
    longint          free_start       [$];
    longint          free_length      [$];
    longint          window_start     [4][$];
    longint          window_end       [4][$];
    int              window_format    [4][$];
    bit              window_either    [4][$];

    // Scenario times run on the model's clock, which stands still during a pause. Every pause at or before a
    // time delays it, except a pause that starts exactly then when the time lies inside that pause.
    function automatic longint bench_time(input longint model_time, input bit in_pause = 1'b0);
        longint shifted;
        shifted = model_time;
        for (int item = 0; item < pause_time.size(); item++) begin
            if (pause_time[item] < model_time || (pause_time[item] == model_time && !in_pause)) begin
                shifted = shifted + pause_length[item];
            end
        end
        return shifted;
    endfunction

    task automatic wait_for(input longint model_time);
        longint target;
        target = bench_time(model_time);
        if (target > $time) begin
            #(target - $time);
        end
    endtask

    function automatic string case_path(input string suffix);
        return {cases, "/", test, suffix};
    endfunction

    task automatic read_commands();
        int     file;
        int     items;
        string  kind;
        string  rest;
        longint time_value;
        int     count;
        int     number;
        int     value;
        logic [63:0] gaps;
        logic [31:0] word;
        logic [7:0]  data_byte;

        file = $fopen(case_path(".cmd"), "r");
        if (file == 0) begin
            fail({"cannot open ", case_path(".cmd")});
        end
        while (!$feof(file)) begin
            kind = "";
            items = $fscanf(file, "%s", kind);
            if (items != 1) begin
                break;
            end
            if (kind == "#") begin
                items = $fgets(rest, file);
            end else if (kind == "H") begin
                items = $fscanf(file, "%d %d %d %d %d", dsp_phase, fh_phase, ring_phase, end_time, value);
                figures_wanted = (value != 0);
            end else if (kind == "M") begin
                items = $fscanf(file, "%d %d", measure_from, measure_to);
            end else if (kind == "P") begin
                items = $fscanf(file, "%d %d %d", time_value, number, value);
                pin_time.push_back(time_value);
                pin_number.push_back(number);
                pin_value.push_back(value);
                pin_offset.push_back(-1);
            end else if (kind == "S") begin
                items = $fscanf(file, "%d %d", time_value, count);
                pause_time.push_back(time_value);
                pause_length.push_back(count);
            end else if (kind == "W") begin
                items = $fscanf(file, "%d %d %d %d", time_value, count, number, value);
                pin_time.push_back(time_value);
                pin_number.push_back(number);
                pin_value.push_back(value);
                pin_offset.push_back(count);
            end else if (kind == "F") begin
                items = $fscanf(file, "%d %d %d %h", time_value, value, count, gaps);
                frame_time.push_back(time_value);
                frame_sof.push_back(value);
                frame_count.push_back(count);
                frame_gaps.push_back(gaps);
                frame_first.push_back(frame_word.size());
                for (int position = 0; position < count; position++) begin
                    items = $fscanf(file, "%h", word);
                    frame_word.push_back(word);
                end
            end else if (kind == "R") begin
                items = $fscanf(file, "%d %d", time_value, count);
                packet_time.push_back(time_value);
                packet_count.push_back(count);
                for (int position = 0; position < 6; position++) begin
                    items = $fscanf(file, "%h", data_byte);
                    packet_byte.push_back(data_byte);
                end
                items = $fscanf(file, "%d", value);
                packet_mode.push_back(value);
                for (int position = 0; position < 6; position++) begin
                    items = $fscanf(file, "%h", data_byte);
                    packet_expect.push_back(data_byte);
                end
                for (int position = 0; position < 6; position++) begin
                    items = $fscanf(file, "%h", data_byte);
                    packet_mask.push_back(data_byte);
                end
                items = $fscanf(file, "%d", value);
                packet_tag.push_back(value);
                items = $fscanf(file, "%d", value);
                packet_return.push_back(value);
            end else if (kind == "B") begin
                items = $fscanf(file, "%d %d %h", time_value, count, word);
                frame_time.push_back(time_value);
                frame_sof.push_back(2);
                frame_count.push_back(count);
                frame_gaps.push_back('0);
                frame_first.push_back(frame_word.size());
                frame_word.push_back(word);
            end else begin
                fail({"unknown command ", kind, " in ", case_path(".cmd")});
            end
        end
        $fclose(file);

        // a pin change inside a pause is placed from the start of that pause
        for (int item = 0; item < pin_time.size(); item++) begin
            if (pin_offset[item] >= 0) begin
                pin_time[item] = bench_time(pin_time[item], 1'b1) + pin_offset[item];
            end else begin
                pin_time[item] = bench_time(pin_time[item]);
            end
        end
        foreach (frame_time[item]) begin
            frame_time[item] = bench_time(frame_time[item]);
        end
        foreach (packet_time[item]) begin
            packet_time[item] = bench_time(packet_time[item]);
        end
        end_time = bench_time(end_time);
    endtask

    task automatic read_expected();
        int     file;
        int     items;
        string  kind;
        string  rest;
        int     antenna;
        longint boundary;
        int     count;
        longint cut;
        int     realign;
        int     output_format;
        int     last;
        longint start;
        longint finish;
        int     either;
        longint unsigned value;

        file = $fopen(case_path(".dac"), "r");
        if (file == 0) begin
            fail({"cannot open ", case_path(".dac")});
        end
        while (!$feof(file)) begin
            kind = "";
            items = $fscanf(file, "%s", kind);
            if (items != 1) begin
                break;
            end
            if (kind == "#") begin
                items = $fgets(rest, file);
            end else if (kind == "D") begin
                items = $fscanf(file, "%d %d", first_dependent, chunk);
            end else if (kind == "A") begin
                items = $fscanf(file, "%d %d %d %d %d", antenna, boundary, count, cut, realign);
                segment_boundary[antenna].push_back(boundary);
                segment_samples[antenna].push_back(count);
                segment_cut[antenna].push_back(cut);
                segment_realign[antenna].push_back(realign != 0);
                segment_first[antenna].push_back(hash_value.size());
                segment_other[antenna].push_back(-1);
                other_first[antenna].push_back(-1);
                for (int position = 0; position < (count + chunk - 1) / chunk; position++) begin
                    items = $fscanf(file, "%h", value);
                    hash_value.push_back(value);
                end
            end else if (kind == "K") begin
                items = $fscanf(file, "%d %d", antenna, output_format);
                last  = segment_boundary[antenna].size() - 1;
                if (last < 0) begin
                    fail({"K record before its segment in ", case_path(".dac")});
                end
                segment_other[antenna][last] = output_format;
                other_first[antenna][last]   = hash_value.size();
                for (int position = 0; position < (segment_samples[antenna][last] + chunk - 1) / chunk; position++) begin
                    items = $fscanf(file, "%h", value);
                    hash_value.push_back(value);
                end
            end else if (kind == "F") begin
                items = $fscanf(file, "%d %d %d %d %d", antenna, start, finish, output_format, either);
                window_start[antenna].push_back(start);
                window_end[antenna].push_back(finish);
                window_format[antenna].push_back(output_format);
                window_either[antenna].push_back(either != 0);
            end else if (kind == "Q") begin
                items = $fscanf(file, "%d %d %d", antenna, boundary, cut);
                equal_mask.push_back(antenna);
                equal_start.push_back(boundary);
                equal_length.push_back(cut);
            end else if (kind == "O") begin
                items = $fscanf(file, "%d %d %d", antenna, boundary, cut);
                free_antenna.push_back(antenna);
                free_start.push_back(boundary);
                free_length.push_back(cut);
            end else begin
                fail({"unknown record ", kind, " in ", case_path(".dac")});
            end
        end
        $fclose(file);
    endtask

    initial begin
        real period_ns;

        if (!$value$plusargs("test=%s", test)) begin
            fail("no +test=NAME given");
        end
        void'($value$plusargs("dump_dac=%d", dump_antenna));
        void'($value$plusargs("cases=%s", cases));
        if ($value$plusargs("period_ns=%f", period_ns)) begin
            dsp_period = longint'(period_ns * 1000.0);
        end
        read_commands();
        read_expected();
        if (dsp_period != 8138) begin
            $display("note: clk_dsp period %0d ps, the scenario was planned for 8138 ps", dsp_period);
        end
        $display("test %s: %0d pin changes, %0d frames, %0d ring packets, end at %0d ns",
                 test, pin_time.size(), frame_time.size(), packet_time.size(), end_time / 1000);
        loaded = 1'b1;
    end

    // ===============================================================
    // Clock generators
    // ===============================================================
    initial begin
        longint edge_time;
        wait (loaded);
        edge_time = dsp_phase;
        forever begin
            wait_for(edge_time);
            dsp_cycle = dsp_cycle + 1;
            clk_dsp = 1'b1;
            wait_for(edge_time + dsp_period / 2);
            clk_dsp = 1'b0;
            edge_time = edge_time + dsp_period;
        end
    end

    initial begin
        longint edge_time;
        wait (loaded);
        edge_time = fh_phase;
        forever begin
            wait_for(edge_time);
            clk_fh = 1'b1;
            wait_for(edge_time + FH_PERIOD / 2);
            clk_fh = 1'b0;
            edge_time = edge_time + FH_PERIOD;
        end
    end

    initial begin
        longint edge_time;
        wait (loaded);
        edge_time = ring_phase;
        forever begin
            wait_for(edge_time);
            ring_cycle = ring_cycle + 1;
            clk_ring = 1'b1;
            wait_for(edge_time + RING_PERIOD / 2);
            clk_ring = 1'b0;
            edge_time = edge_time + RING_PERIOD;
        end
    end

    // ===============================================================
    // Strobe and reset pins
    // ===============================================================
    bit dsp_reset_seen  = 1'b0;
    bit ring_reset_seen = 1'b0;
    bit outputs_checked = 1'b0;

    initial begin
        wait (loaded);
        for (int item = 0; item < pin_time.size(); item++) begin
            if (pin_time[item] > $time) begin
                #(pin_time[item] - $time);
            end
            case (pin_number[item])
                0: frame_strobe = pin_value[item][0];
                1: begin
                    rst_dsp_n = pin_value[item][0];
                    if (!pin_value[item][0]) begin
                        dsp_reset_seen = 1'b1;
                    end
                end
                2: rst_fh_n = pin_value[item][0];
                4: scan_mode = pin_value[item][0];
                3: begin
                    rst_ring_n = pin_value[item][0];
                    if (!pin_value[item][0]) begin
                        ring_reset_seen = 1'b1;
                    end
                end
                default: fail("unknown pin number");
            endcase
        end
    end

    // control outputs are known once every domain has been reset
    always @(negedge clk_dsp) begin
        if (!outputs_checked && dsp_reset_seen && ring_reset_seen && rst_dsp_n && rst_fh_n && rst_ring_n) begin
            outputs_checked = 1'b1;
            if ($isunknown({dac0_valid, dac1_valid, dac2_valid, dac3_valid, ring_out_valid})) begin
                fail_later("a control output is unknown after reset");
            end
            if ($isunknown({dac0_data, dac1_data, dac2_data, dac3_data})) begin
                fail_later("a DAC bus is unknown after reset");
            end
        end
    end

    // ===============================================================
    // Fronthaul driver
    // ===============================================================
    initial begin
        wait (loaded);
        for (int frame = 0; frame < frame_time.size(); frame++) begin
            if (frame_time[frame] < $time) begin
                fail("fronthaul frames overlap in the scenario");
            end
            #(frame_time[frame] - $time);
            for (int position = 0; position < frame_count[frame]; position++) begin
                fh_valid = 1'b1;
                if (frame_sof[frame] == 2) begin
                    fh_sof  = 1'b1;
                    fh_data = frame_word[frame_first[frame]];
                end else begin
                    fh_sof  = (frame_sof[frame] != 0) && (position == 0);
                    fh_data = frame_word[frame_first[frame] + position];
                end
                @(posedge clk_fh);
                #(HOLD);
                for (int idle = 0; idle < int'(frame_gaps[frame][4 * position +: 4]); idle++) begin
                    fh_valid = 1'b0;
                    fh_sof   = 1'($urandom);
                    fh_data  = $urandom;
                    @(posedge clk_fh);
                    #(HOLD);
                end
            end
            fh_valid = 1'b0;
            fh_sof   = 1'($urandom);
            fh_data  = $urandom;
        end
    end

    // ===============================================================
    // Ring driver
    // ===============================================================
    longint     expect_cycle [$];
    int         expect_count [$];
    int         expect_mode  [$];
    int         expect_tag   [$];
    int         expect_index [$];
    logic [7:0] expect_byte  [$];
    logic [7:0] expect_mask  [$];
    logic [7:0] expect_sent  [$];

    initial begin
        wait (loaded);
        for (int packet = 0; packet < packet_time.size(); packet++) begin
            if (packet_time[packet] < $time) begin
                fail("ring packets overlap in the scenario");
            end
            #(packet_time[packet] - $time);
            for (int position = 0; position < packet_count[packet]; position++) begin
                ring_in_valid = 1'b1;
                ring_in_data  = packet_byte[6 * packet + position];
                @(posedge clk_ring);
                if (position == 0 && packet_mode[packet] != EXPECT_NOTHING) begin
                    expect_cycle.push_back(ring_cycle + RING_LATENCY);
                    expect_count.push_back(packet_return[packet]);
                    expect_mode.push_back(packet_mode[packet]);
                    expect_tag.push_back(packet_tag[packet]);
                    expect_index.push_back(packet);
                    for (int item = 0; item < 6; item++) begin
                        expect_byte.push_back(packet_expect[6 * packet + item]);
                        expect_mask.push_back(packet_mask[6 * packet + item]);
                        expect_sent.push_back(packet_byte[6 * packet + item]);
                    end
                end
                #(HOLD);
            end
            ring_in_valid = 1'b0;
            ring_in_data  = $urandom;
        end
    end

    // ===============================================================
    // Ring monitor
    // ===============================================================
    int          ring_position = 0;
    logic [7:0]  ring_received [6];
    int          burst_done    [int];
    logic [31:0] burst_value   [int];
    int          burst_refused [int];

    function automatic void ring_packet_done();
        int          mode;
        int          tag;
        logic [31:0] value;
        logic [31:0] read_value;
        logic [31:0] wanted;

        mode       = expect_mode[0];
        tag        = expect_tag[0];
        value      = {expect_sent[2], expect_sent[3], expect_sent[4], expect_sent[5]};
        read_value = {ring_received[2], ring_received[3], ring_received[4], ring_received[5]};
        if (mode == EXPECT_BURST) begin
            if (!burst_done.exists(tag)) begin
                burst_done[tag]    = 0;
                burst_refused[tag] = 0;
            end
            if (ring_received[1][7]) begin
                burst_done[tag]  = burst_done[tag] + 1;
                burst_value[tag] = value;
            end else begin
                burst_refused[tag] = burst_refused[tag] + 1;
            end
        end
        if (mode == EXPECT_LAST_DONE || mode == EXPECT_TRACK) begin
            wanted = {expect_byte[2], expect_byte[3], expect_byte[4], expect_byte[5]};
            if (mode == EXPECT_LAST_DONE && (!burst_refused.exists(tag) || burst_refused[tag] == 0)) begin
                fail($sformatf("no write of burst %0d was refused while the words were held", tag));
            end
            if (burst_value.exists(tag)) begin
                wanted = burst_value[tag];
            end
            if (read_value !== wanted) begin
                fail($sformatf("burst %0d: read back %08h, the last write marked done wrote %08h (%0d done, %0d refused)",
                               tag, read_value, wanted, burst_done[tag], burst_refused[tag]));
            end
            if (mode == EXPECT_LAST_DONE) begin
                $display("burst %0d: %0d writes done, %0d refused, register holds %08h",
                         tag, burst_done[tag], burst_refused[tag], read_value);
            end
        end
        expect_cycle.pop_front();
        expect_count.pop_front();
        expect_mode.pop_front();
        expect_tag.pop_front();
        expect_index.pop_front();
        for (int item = 0; item < 6; item++) begin
            void'(expect_byte.pop_front());
            void'(expect_mask.pop_front());
            void'(expect_sent.pop_front());
        end
        ring_position = 0;
    endfunction

    always @(negedge clk_ring) begin
        if (ring_reset_seen) begin
            if (!rst_ring_n && ring_out_valid) begin
                fail("ring output valid during a ring reset");
            end
            if (ring_out_valid) begin
                if (expect_cycle.size() == 0) begin
                    fail($sformatf("ring output byte %02h with no packet outstanding", ring_out_data));
                end else if (ring_cycle != expect_cycle[0] + ring_position) begin
                    fail($sformatf("ring packet %0d byte %0d left at ring cycle %0d, expected %0d",
                                   expect_index[0], ring_position, ring_cycle, expect_cycle[0] + ring_position));
                end else begin
                    ring_received[ring_position] = ring_out_data;
                    if (expect_mode[0] != EXPECT_ANY
                            && ((ring_out_data ^ expect_byte[ring_position]) & expect_mask[ring_position]) != 8'h00) begin
                        fail($sformatf("ring packet %0d byte %0d is %02h, expected %02h (mask %02h)",
                                       expect_index[0], ring_position, ring_out_data,
                                       expect_byte[ring_position], expect_mask[ring_position]));
                    end
                    ring_position = ring_position + 1;
                    if (ring_position == expect_count[0]) begin
                        ring_packet_done();
                    end
                end
            end else if (expect_cycle.size() != 0 && ring_cycle >= expect_cycle[0] + ring_position) begin
                fail($sformatf("ring packet %0d byte %0d missing at ring cycle %0d",
                               expect_index[0], ring_position, ring_cycle));
            end
        end
    end

    // ===============================================================
    // Output format
    // ===============================================================
    // The held pair of each antenna as the scenario leaves it. Inside a window the idle value may step once from
    // the zero of the held pair to that of the new one, and from the window's end the new pair is held. Where
    // either pair may be taken, the idle value seen at the end decides which. A window of no length puts the
    // step exactly on its cycle, as for a pair written while the antenna gate is closed.
    int          held_format   [4] = '{0, 0, 0, 0};
    int          window_item   [4] = '{0, 0, 0, 0};
    bit          window_open   [4] = '{0, 0, 0, 0};
    bit          window_moved  [4] = '{0, 0, 0, 0};
    int          window_old    [4] = '{0, 0, 0, 0};
    logic [31:0] idle_value    [4] = '{0, 0, 0, 0};
    longint      format_due    [4] = '{0, 0, 0, 0};

    function automatic logic [31:0] format_zero(input int output_format);
        return output_format[0] ? 32'h8000_8000 : 32'h0000_0000;
    endfunction

    function automatic void follow_format(input int antenna);
        int item;

        while (dsp_cycle >= format_due[antenna]) begin
            item = window_item[antenna];
            if (window_open[antenna]) begin
                if (!window_either[antenna][item] || window_moved[antenna]) begin
                    held_format[antenna] = window_format[antenna][item];
                end
                if (window_either[antenna][item]) begin
                    report($sformatf("dac%0d: pair %0d held at cycle %0d, from pair %0d and a write of %0d at cycle %0d",
                                     antenna, held_format[antenna], dsp_cycle, window_old[antenna],
                                     window_format[antenna][item], window_start[antenna][item]));
                end
                idle_value[antenna]  = format_zero(held_format[antenna]);
                window_open[antenna] = 1'b0;
                item                 = item + 1;
                window_item[antenna] = item;
            end else if (item < window_start[antenna].size() && dsp_cycle >= window_start[antenna][item]) begin
                window_open[antenna]  = 1'b1;
                window_moved[antenna] = 1'b0;
                window_old[antenna]   = held_format[antenna];
            end

            if (window_open[antenna]) begin
                format_due[antenna] = window_end[antenna][item];
            end else if (item < window_start[antenna].size()) begin
                format_due[antenna] = window_start[antenna][item];
            end else begin
                format_due[antenna] = NEVER;
            end
        end
    endfunction

    function automatic void check_idle(input int antenna, input logic [31:0] data);
        logic [31:0] moved_value;

        if (data === idle_value[antenna]) begin
            return;
        end
        if (window_open[antenna]) begin
            moved_value = format_zero(window_format[antenna][window_item[antenna]]);
            if (data === moved_value && !window_moved[antenna]) begin
                window_moved[antenna] = 1'b1;
                idle_value[antenna]   = moved_value;
                return;
            end
            fail_later($sformatf("dac%0d_data is %08h while dac%0d_valid is low, expected %08h or once after it %08h",
                                 antenna, data, antenna, format_zero(held_format[antenna]), moved_value));
        end else begin
            fail_later($sformatf("dac%0d_data is %08h while dac%0d_valid is low, expected %08h (pair %0d held)",
                                 antenna, data, antenna, idle_value[antenna], held_format[antenna]));
        end
    endfunction

    // ===============================================================
    // DAC monitor
    // ===============================================================
    bit              latency_known = 1'b0;
    longint          latency       = 0;
    int              segment       [4] = '{0, 0, 0, 0};
    longint unsigned running_hash  [4];
    logic [31:0]     chunk_samples [4][32];
    longint          valid_first   [4] = '{-1, -1, -1, -1};
    longint          valid_last    [4] = '{-1, -1, -1, -1};
    longint          valid_count   [4] = '{0, 0, 0, 0};
    longint          quiet_until   [4] = '{0, 0, 0, 0};

    // where the Interface leaves the outcome free, the scenario names a window in which nothing is compared
    function automatic bit outcome_free(input int antenna, input longint cycle);
        for (int item = 0; item < free_antenna.size(); item++) begin
            if (free_antenna[item] == antenna && cycle >= free_start[item] + latency
                    && cycle < free_start[item] + latency + free_length[item]) begin
                return 1'b1;
            end
        end
        return 1'b0;
    endfunction

    // a segment may have a second list of hashes, for the other pair that the scenario allows
    function automatic int segment_hashes(input int antenna, input int item);
        if (segment_other[antenna][item] >= 0 && held_format[antenna] == segment_other[antenna][item]) begin
            return other_first[antenna][item];
        end
        return segment_first[antenna][item];
    endfunction

    function automatic longint segment_start(input int antenna, input int item);
        return segment_boundary[antenna][item] + latency;
    endfunction

    // A segment ends where the model's output ends, also where a realignment drops dacN_valid, and its last
    // chunk may be short. Around a dsp reset nothing is checked for a few cycles.
    function automatic longint cut_start(input int antenna, input int item);
        if (segment_cut[antenna][item] < 0) begin
            return -1;
        end
        return segment_cut[antenna][item] - RESET_SLACK;
    endfunction

    function automatic longint segment_end(input int antenna, input int item);
        longint finish;

        finish = segment_start(antenna, item) + segment_samples[antenna][item];
        if (segment_cut[antenna][item] >= 0 && cut_start(antenna, item) < finish) begin
            finish = segment_cut[antenna][item] + RESET_SLACK;
        end
        return finish;
    endfunction

    function automatic void learn_latency(input int antenna, input longint cycle);
        if (segment_boundary[antenna].size() == 0) begin
            fail_later($sformatf("dac%0d_valid rose with no output expected", antenna));
        end else begin
            latency = cycle - segment_boundary[antenna][0];
            if (latency < LATENCY_MIN || latency + first_dependent > LATENCY_MAX) begin
                fail_later($sformatf("dac%0d: first sample %0d cycles after its boundary, outside %0d to %0d",
                                     antenna, latency, LATENCY_MIN, LATENCY_MAX - first_dependent));
            end
            latency_known = 1'b1;
            quiet_until   = '{0, 0, 0, 0};
            report($sformatf("release latency: sample 0 at boundary + %0d cycles, first dependent sample at + %0d",
                             latency, latency + first_dependent));
        end
    endfunction

    function automatic void check_antenna(input int antenna);
        longint cycle;
        logic   valid;
        logic [31:0] data;
        int     item;
        longint offset;
        longint cut;
        int     position;
        int     first;

        cycle = dsp_cycle;
        valid = dac_valid[antenna];
        data  = dac_data[antenna];

        if (valid !== 1'b1) begin
            check_idle(antenna, data);
        end
        if (valid === 1'b1) begin
            if (antenna == dump_antenna) begin
                report($sformatf("dac%0d cycle %0d data %08h", antenna, cycle, data));
            end
            if (valid_first[antenna] < 0) begin
                valid_first[antenna] = cycle;
            end
            valid_last[antenna]  = cycle;
            valid_count[antenna] = valid_count[antenna] + 1;
        end

        if (!latency_known) begin
            if (valid === 1'b1) begin
                learn_latency(antenna, cycle);
            end else if (segment_boundary[antenna].size() == 0) begin
                quiet_until[antenna] = 64'h7fff_ffff_ffff_ffff;
            end else if (cycle > segment_boundary[antenna][0] + LATENCY_MAX) begin
                fail_later($sformatf("dac%0d: no output within %0d cycles of boundary at cycle %0d",
                                     antenna, LATENCY_MAX, segment_boundary[antenna][0]));
            end else begin
                quiet_until[antenna] = segment_boundary[antenna][0] + LATENCY_MAX + 1;
            end
            if (!latency_known) begin
                return;
            end
        end
        if (outcome_free(antenna, cycle)) begin
            return;
        end

        while (segment[antenna] < segment_boundary[antenna].size() && cycle >= segment_end(antenna, segment[antenna])) begin
            segment[antenna] = segment[antenna] + 1;
        end
        item = segment[antenna];

        if (item < segment_boundary[antenna].size() && cycle >= segment_start(antenna, item)) begin
            offset = cycle - segment_start(antenna, item);
            cut    = cut_start(antenna, item);
            if (cut >= 0 && cycle >= cut) begin
                return;
            end
            if (valid !== 1'b1) begin
                fail_later($sformatf("dac%0d_valid low at sample %0d of the output from boundary cycle %0d",
                                     antenna, offset, segment_boundary[antenna][item]));
            end
            position = int'(offset % chunk);
            if (position == 0) begin
                running_hash[antenna] = HASH_START;
            end
            running_hash[antenna] = (running_hash[antenna] ^ {32'd0, data}) * HASH_PRIME;
            chunk_samples[antenna][position] = data;
            if (position == chunk - 1 || offset == segment_samples[antenna][item] - 1) begin
                first = segment_hashes(antenna, item) + int'(offset / chunk);
                if (running_hash[antenna] != hash_value[first] && dump_antenna < 0) begin
                    report($sformatf("dac%0d samples %0d to %0d of the output from boundary cycle %0d:",
                                     antenna, offset - position, offset, segment_boundary[antenna][item]));
                    for (int sample = 0; sample <= position; sample++) begin
                        report($sformatf("  %0d: %08h", offset - position + sample, chunk_samples[antenna][sample]));
                    end
                    fail_later($sformatf("dac%0d differs from the model in samples %0d to %0d from boundary cycle %0d",
                                         antenna, offset - position, offset, segment_boundary[antenna][item]));
                end
            end
        end else if (valid === 1'b0) begin
            quiet_until[antenna] = (item < segment_boundary[antenna].size()) ? segment_start(antenna, item) : 64'h7fff_ffff_ffff_ffff;
        end else begin
            if (item > 0 && segment_realign[antenna][item - 1]) begin
                fail_later($sformatf("dac%0d_valid high at cycle %0d, after a realignment ended the output at cycle %0d",
                                     antenna, cycle, segment_end(antenna, item - 1)));
            end
            fail_later($sformatf("dac%0d_valid high where the model has no output", antenna));
        end
    endfunction

    always @(negedge clk_dsp) begin
        if (dsp_reset_seen && !failed && late_verdict == "") begin
            // between segments only an idle output has to be confirmed
            for (int antenna = 0; antenna < 4; antenna++) begin
                if (dsp_cycle >= format_due[antenna]) begin
                    follow_format(antenna);
                end
                if (dsp_cycle >= quiet_until[antenna] || dac_valid[antenna] !== 1'b0
                        || dac_data[antenna] !== idle_value[antenna]) begin
                    check_antenna(antenna);
                end
            end
            if (latency_known) begin
                for (int item = 0; item < equal_start.size(); item++) begin
                    longint start;
                    start = equal_start[item] + latency;
                    if (dsp_cycle >= start && dsp_cycle < start + equal_length[item]) begin
                        for (int antenna = 1; antenna < 4; antenna++) begin
                            if (equal_mask[item][antenna] && equal_mask[item][0] && dac_data[antenna] !== dac_data[0]) begin
                                fail_later($sformatf("dac%0d and dac0 differ at cycle %0d where they carry one signal",
                                                     antenna, dsp_cycle));
                            end
                        end
                    end
                end
            end
        end
    end

    always @(negedge clk_ring) begin
        print_reports();
    end

    // ===============================================================
    // End of run
    // ===============================================================
    initial begin
        longint lowest_rate_count;
        real    lowest_rate;
        real    rate;

        wait (loaded);
        #(end_time);
        print_reports();
        if (expect_cycle.size() != 0) begin
            fail($sformatf("%0d ring packets never came back", expect_cycle.size()));
        end
        for (int antenna = 0; antenna < 4; antenna++) begin
            if (!latency_known && segment_boundary[antenna].size() != 0) begin
                fail($sformatf("dac%0d never gave its expected output", antenna));
            end
        end
        if (figures_wanted) begin
            lowest_rate = 2.0;
            for (int antenna = 0; antenna < 4; antenna++) begin
                rate = 0.0;
                if (valid_last[antenna] >= valid_first[antenna] && valid_first[antenna] >= 0) begin
                    rate = real'(valid_count[antenna]) / real'(valid_last[antenna] - valid_first[antenna] + 1);
                end
                if (rate < lowest_rate) begin
                    lowest_rate = rate;
                end
            end
            $display("FIGURE dac_samples_per_cycle %0.4f", lowest_rate);
            $display("FIGURE release_latency_cycles %0d", latency + first_dependent);
            if (measure_from >= 0) begin
                $display("FIGURE workload_from_ns %0d", measure_from / 1000);
                $display("FIGURE workload_to_ns %0d", measure_to / 1000);
            end
        end
        if (!failed) begin
            $display("BENCH PASS");
        end
        $finish;
    end

    // watchdog
    initial begin
        wait (loaded);
        #(end_time + 64'd1_000_000);
        fail("watchdog: the run did not end");
    end

endmodule
