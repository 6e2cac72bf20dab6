// ---------------------------------------------------------------
// scan_shift_tb.sv
// Patterns shifted through every scan chain of a netlist
// ---------------------------------------------------------------

`timescale 1ns / 1ps

module scan_shift_tb;

`ifdef SCAN_TOP
    localparam int CHAINS = 24;
`else
    localparam int CHAINS = 5;
`endif
    localparam int PATTERN = 256;

    // Every clock pin runs at 40 ns in shift mode.
    logic clk = 1'b0;
    always #20 clk = ~clk;

    logic [CHAINS-1:0] scan_in = '0;
    logic [CHAINS-1:0] scan_out;

    // ---------------------------------------------------------------
    // Design under test
    // ---------------------------------------------------------------
`ifdef SCAN_TOP
    caracara_duc dut (
        .clk_dsp        (clk),
        .clk_fh         (clk),
        .clk_ring       (clk),
        .rst_dsp_n      (1'b1),
        .rst_fh_n       (1'b1),
        .rst_ring_n     (1'b1),
        .fh_data        (32'd0),
        .fh_valid       (1'b0),
        .fh_sof         (1'b0),
        .frame_strobe   (1'b0),
        .ring_in_data   (8'd0),
        .ring_in_valid  (1'b0),
        .ring_out_data  (),
        .ring_out_valid (),
        .dac0_data      (),
        .dac0_valid     (),
        .dac1_data      (),
        .dac1_valid     (),
        .dac2_data      (),
        .dac2_valid     (),
        .dac3_data      (),
        .dac3_valid     (),
        .scan_en        (1'b1),
        .scan_mode      (1'b1),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );
`else
    duc_antenna dut (
        .clk_dsp        (clk),
        .clk_ring       (clk),
        .rst_dsp_n      (1'b1),
        .rst_ring_n     (1'b1),
        .rel_valid      (1'b0),
        .rel_code       (4'd0),
        .rel_stream     (1'b0),
        .rel_carrier    (1'b0),
        .rel_first      (1'b0),
        .rel_mute       (1'b0),
        .car_run        (2'd0),
        .car_lead       (2'd0),
        .nco_base       (32'd0),
        .dac_data       (),
        .dac_valid      (),
        .ring_in_data   (8'd0),
        .ring_in_valid  (1'b0),
        .ring_out_data  (),
        .ring_out_valid (),
        .node_id        (3'd1),
        .scan_en        (1'b1),
        .scan_mode      (1'b1),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );
`endif

    // ---------------------------------------------------------------
    // Chain lengths
    // ---------------------------------------------------------------
    int    length [CHAINS];
    string clock [CHAINS];
    int    longest;
    int    errors;

    initial begin
        string file;
        string name;
        int    handle;
        int    index;
        int    count;

        foreach (length[c]) length[c] = 0;
        if (!$value$plusargs("chains=%s", file)) $fatal(1, "no +chains=FILE");
        handle = $fopen(file, "r");
        if (handle == 0) $fatal(1, "cannot read %s", file);
        while ($fscanf(handle, "%d %s %d", index, name, count) == 3) begin
            if (index >= 0 && index < CHAINS) begin
                length[index] = count;
                clock[index] = name;
            end
        end
        $fclose(handle);
    end

    // ---------------------------------------------------------------
    // Shift
    // ---------------------------------------------------------------
    // A bit driven at falling edge h must be seen at scan_out at falling
    // edge h + length, that is after exactly length rising edges.
    logic [CHAINS-1:0] sent [$];
    int                mismatches [CHAINS];

    initial begin
        #1;
        longest = 0;
        foreach (length[c]) begin
            mismatches[c] = 0;
            if (length[c] < 1) begin
                $display("FAIL chain %0d has no length", c);
                errors++;
            end
            if (length[c] > longest) longest = length[c];
        end

        for (int h = 0; h < longest + PATTERN; h++) begin
            @(negedge clk);
            for (int c = 0; c < CHAINS; c++) begin
                if (length[c] > 0 && h >= length[c] && h < length[c] + PATTERN) begin
                    if (scan_out[c] !== sent[h - length[c]][c]) begin
                        if (mismatches[c] < 4) begin
                            $display("chain %0d: bit %0d sent %b, seen %b after %0d edges",
                                     c, h - length[c], sent[h - length[c]][c], scan_out[c], length[c]);
                        end
                        mismatches[c]++;
                    end
                end
            end
            for (int c = 0; c < CHAINS; c++) scan_in[c] = 1'($urandom);
            sent.push_back(scan_in);
        end

        for (int c = 0; c < CHAINS; c++) begin
            $display("%s chain %0d on %s: %0d flops, %0d of %0d bits wrong",
                     mismatches[c] ? "FAIL" : "ok  ", c, clock[c], length[c], mismatches[c], PATTERN);
            if (mismatches[c]) errors++;
        end
        if (errors) $display("SCAN SHIFT FAILED: %0d chains", errors);
        else        $display("SCAN SHIFT PASSED: %0d chains", CHAINS);
        $finish;
    end

endmodule
