// ---------------------------------------------------------------
// gate_check_tb.sv
// Clock gate monitor around the sign-off testbench
// ---------------------------------------------------------------

`timescale 1ps/1ps

module gate_check_tb;

    localparam int HISTORY      = 256;
    localparam int ANTENNA_TAIL = 130;

    caracara_duc_tb bench ();

    // ===============================================================
    // Gated clocks and carrier states
    // ===============================================================
    // Antenna a is entry a, carrier c of antenna a is entry 2a+c.
    logic       antenna_clock [4];
    logic       carrier_clock [8];
    logic [1:0] run_port      [4];
    logic [1:0] lead_port     [4];

    `include "gate_paths.svh"

    int antenna_rises [4];
    int carrier_rises [8];

    for (genvar gate = 0; gate < 4; gate++) begin : antenna_count
        always @(posedge antenna_clock[gate]) begin
            antenna_rises[gate] = antenna_rises[gate] + 1;
        end
    end

    for (genvar gate = 0; gate < 8; gate++) begin : carrier_count
        always @(posedge carrier_clock[gate]) begin
            carrier_rises[gate] = carrier_rises[gate] + 1;
        end
    end

    // ===============================================================
    // Pins at each clk_dsp edge
    // ===============================================================
    longint edge_index  = -1;
    longint judge_from  = -1;
    longint reset_last  = -1000;
    bit     reset_low   [HISTORY];
    bit     scan_mode   [HISTORY];
    bit     scan_enable [HISTORY];
    longint fall_time   = -1;
    longint last_time   = -1;
    bit     low_at_last = 1'b0;

    // A reset counts for an edge when the pin was low at any time after the
    // edge before it, up to but not at this edge: a pin that falls together
    // with a clock edge acts after that edge.
    always @(negedge bench.rst_dsp_n) begin
        fall_time = $time;
    end

    always @(posedge bench.clk_dsp) begin
        edge_index = edge_index + 1;
        reset_low[edge_index % HISTORY] = low_at_last || (fall_time >= 0 && fall_time >= last_time && fall_time < $time)
                                          || (!bench.rst_dsp_n && fall_time < $time);
        scan_mode[edge_index % HISTORY]   = bench.scan_mode;
        scan_enable[edge_index % HISTORY] = bench.scan_en;
        low_at_last = !bench.rst_dsp_n && fall_time < $time;
        last_time   = $time;
        if (reset_low[edge_index % HISTORY]) begin
            reset_last = edge_index;
            if (judge_from < 0) begin
                judge_from = edge_index + 2;
            end
        end
    end

    // A run starts with every flop at zero, so the first reset finds the
    // reset synchroniser's output low already and the enable registers see
    // no falling reset. They are set by the first edge in reset, and the
    // gates pass from the second, which is where judgement starts.

    // An edge must pass when rst_dsp_n was low since the edge before it or
    // before one of the two edges before that, which the reset synchroniser
    // adds; in scan mode the pin drives the reset directly.
    function automatic bit held_open(input longint index);
        int reach;
        reach = scan_mode[index % HISTORY] ? 0 : 2;
        if (scan_enable[index % HISTORY]) begin
            return 1'b1;
        end
        for (longint back = 0; back <= reach; back++) begin
            if (index - back >= 0 && reset_low[(index - back) % HISTORY]) begin
                return 1'b1;
            end
        end
        return 1'b0;
    endfunction

    // ===============================================================
    // Judgement, half a cycle after each edge
    // ===============================================================
    // Carrier gate: edge e passes when car_run or car_lead of the carrier was
    // high at the partition's port after edge e-3. Antenna gate: edge e
    // passes when any of its four was high after an edge from e-130 to e+1,
    // so the antenna edge is judged one edge late. A reset ends the count.
    bit     carrier_active [8][HISTORY];
    int     carrier_seen   [8][HISTORY];
    int     antenna_seen   [4][HISTORY];
    longint antenna_last   [4] = '{-1000, -1000, -1000, -1000};

    typedef struct {
        longint edges;
        longint required;
        longint missing;
        longint extra;
        longint closed;
        longint windows;
        longint reset_edges;
        longint shift_edges;
        bit     in_closed;
        longint first_fault;
    } gate_tally_t;

    gate_tally_t antenna_tally [4];
    gate_tally_t carrier_tally [8];
    int          antenna_taken [4];
    int          carrier_taken [8];

    function automatic void judge(inout gate_tally_t tally, input int rises, input bit must_open,
                                  input bit forced, input longint index);
        tally.edges = tally.edges + rises;
        if (forced) begin
            tally.reset_edges = tally.reset_edges + 1;
            if (scan_enable[index % HISTORY]) begin
                tally.shift_edges = tally.shift_edges + 1;
            end
        end
        if (must_open) begin
            tally.required  = tally.required + 1;
            tally.in_closed = 1'b0;
            if (rises != 1) begin
                tally.missing = tally.missing + 1;
                if (tally.first_fault < 0) begin
                    tally.first_fault = index;
                end
            end
        end else begin
            tally.closed = tally.closed + 1;
            if (!tally.in_closed) begin
                tally.windows   = tally.windows + 1;
                tally.in_closed = 1'b1;
            end
            if (rises != 0) begin
                tally.extra = tally.extra + rises;
                if (tally.first_fault < 0) begin
                    tally.first_fault = index;
                end
            end
        end
    endfunction

    initial begin
        for (int gate = 0; gate < 4; gate++) begin
            antenna_tally[gate] = '{default: 0, first_fault: -1};
        end
        for (int gate = 0; gate < 8; gate++) begin
            carrier_tally[gate] = '{default: 0, first_fault: -1};
        end
    end

    // +trace_from=N +trace_to=N print the edges of that range
    longint trace_from = -1;
    longint trace_to   = -2;

    initial begin
        void'($value$plusargs("trace_from=%d", trace_from));
        void'($value$plusargs("trace_to=%d", trace_to));
    end

    always @(negedge bench.clk_dsp) begin
        longint index;
        bit     forced;
        bit     active;

        index = edge_index;
        if (index >= 0) begin
            // edges since the last judgement
            for (int gate = 0; gate < 4; gate++) begin
                antenna_seen[gate][index % HISTORY] = antenna_rises[gate] - antenna_taken[gate];
                antenna_taken[gate] = antenna_rises[gate];
                if ((run_port[gate] | lead_port[gate]) != 2'b00) begin
                    antenna_last[gate] = index;
                end
            end
            for (int gate = 0; gate < 8; gate++) begin
                carrier_seen[gate][index % HISTORY] = carrier_rises[gate] - carrier_taken[gate];
                carrier_taken[gate] = carrier_rises[gate];
                carrier_active[gate][index % HISTORY] = run_port[gate / 2][gate % 2] | lead_port[gate / 2][gate % 2];
            end

            if (index >= trace_from && index <= trace_to) begin
                $display("gate trace edge %0d at %0t: reset %b scan_mode %b run %b%b%b%b lead %b%b%b%b antenna %0d%0d%0d%0d carrier %0d%0d%0d%0d%0d%0d%0d%0d",
                         index, $time, reset_low[index % HISTORY], scan_mode[index % HISTORY],
                         run_port[3], run_port[2], run_port[1], run_port[0], lead_port[3], lead_port[2], lead_port[1], lead_port[0],
                         antenna_seen[3][index % HISTORY], antenna_seen[2][index % HISTORY],
                         antenna_seen[1][index % HISTORY], antenna_seen[0][index % HISTORY],
                         carrier_seen[7][index % HISTORY], carrier_seen[6][index % HISTORY],
                         carrier_seen[5][index % HISTORY], carrier_seen[4][index % HISTORY],
                         carrier_seen[3][index % HISTORY], carrier_seen[2][index % HISTORY],
                         carrier_seen[1][index % HISTORY], carrier_seen[0][index % HISTORY]);
            end

            if (judge_from >= 0 && index >= judge_from) begin
                forced = held_open(index);
                for (int gate = 0; gate < 8; gate++) begin
                    active = (index >= 3) && carrier_active[gate][(index - 3) % HISTORY] && reset_last <= index - 3;
                    judge(carrier_tally[gate], carrier_seen[gate][index % HISTORY], active || forced, forced, index);
                end
                if (index - 1 >= judge_from) begin
                    forced = held_open(index - 1);
                    for (int gate = 0; gate < 4; gate++) begin
                        active = antenna_last[gate] >= index - 1 - ANTENNA_TAIL
                                 && !(reset_last > antenna_last[gate] && reset_last <= index - 1);
                        judge(antenna_tally[gate], antenna_seen[gate][(index - 1) % HISTORY], active || forced,
                              forced, index - 1);
                    end
                end
            end
        end
    end

    // ===============================================================
    // Tallies
    // ===============================================================
    function automatic void print_tally(input string name, input gate_tally_t tally);
        $display("GATE %s edges %0d required %0d missing %0d closed %0d windows %0d extra %0d reset %0d shift %0d first_fault %0d",
                 name, tally.edges, tally.required, tally.missing, tally.closed, tally.windows, tally.extra,
                 tally.reset_edges, tally.shift_edges, tally.first_fault);
    endfunction

    final begin
        for (int gate = 0; gate < 4; gate++) begin
            print_tally($sformatf("antenna%0d", gate), antenna_tally[gate]);
        end
        for (int gate = 0; gate < 8; gate++) begin
            print_tally($sformatf("antenna%0d.carrier%0d", gate / 2, gate % 2), carrier_tally[gate]);
        end
    end

endmodule
