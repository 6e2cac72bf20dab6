// ---------------------------------------------------------------
// four_state_tb.sv
// Known outputs of the top after each reset
// ---------------------------------------------------------------

`timescale 1ps / 1ps

module four_state_tb;

    // ---------------------------------------------------------------
    // Clocks and resets
    // ---------------------------------------------------------------
    logic clk_dsp  = 1'b0;
    logic clk_fh   = 1'b0;
    logic clk_ring = 1'b0;

    always #4069  clk_dsp  = ~clk_dsp;
    always #8138  clk_fh   = ~clk_fh;
    always #25000 clk_ring = ~clk_ring;

    logic rst_dsp_n  = 1'b1;
    logic rst_fh_n   = 1'b1;
    logic rst_ring_n = 1'b1;

    // ---------------------------------------------------------------
    // Design under test
    // ---------------------------------------------------------------
    logic [7:0]  ring_out_data;
    logic        ring_out_valid;
    logic [31:0] dac_data  [4];
    logic        dac_valid [4];
    logic [23:0] scan_out;

    caracara_duc dut (
        .clk_dsp        (clk_dsp),
        .clk_fh         (clk_fh),
        .clk_ring       (clk_ring),
        .rst_dsp_n      (rst_dsp_n),
        .rst_fh_n       (rst_fh_n),
        .rst_ring_n     (rst_ring_n),
        .fh_data        (32'd0),
        .fh_valid       (1'b0),
        .fh_sof         (1'b0),
        .frame_strobe   (1'b0),
        .ring_in_data   (8'd0),
        .ring_in_valid  (1'b0),
        .ring_out_data  (ring_out_data),
        .ring_out_valid (ring_out_valid),
        .dac0_data      (dac_data[0]),
        .dac0_valid     (dac_valid[0]),
        .dac1_data      (dac_data[1]),
        .dac1_valid     (dac_valid[1]),
        .dac2_data      (dac_data[2]),
        .dac2_valid     (dac_valid[2]),
        .dac3_data      (dac_data[3]),
        .dac3_valid     (dac_valid[3]),
        .scan_en        (1'b0),
        .scan_mode      (1'b0),
        .scan_in        (24'd0),
        .scan_out       (scan_out)
    );

    // ---------------------------------------------------------------
    // Output checks
    // ---------------------------------------------------------------
    // Each output is sampled at the falling edge of its own clock while
    // checking is on, so that it has settled after the rising edge.
    logic checking = 1'b0;
    int   errors   = 0;
    int   samples  = 0;

    task automatic report(input string what);
        if (errors < 20) $display("FAIL %0t ps: %s", $time, what);
        errors++;
    endtask

    always @(negedge clk_dsp) begin
        if (checking) begin
            samples++;
            for (int a = 0; a < 4; a++) begin
                if ($isunknown(dac_valid[a])) report($sformatf("dac%0d_valid is %b", a, dac_valid[a]));
                if ($isunknown(dac_data[a]))  report($sformatf("dac%0d_data is %h", a, dac_data[a]));
                if (dac_valid[a] === 1'b0 && dac_data[a] !== 32'd0) begin
                    report($sformatf("dac%0d_data is %h while dac%0d_valid is low", a, dac_data[a], a));
                end
            end
            if ($isunknown(scan_out)) report($sformatf("scan_out is %h", scan_out));
        end
    end

    always @(negedge clk_ring) begin
        if (checking) begin
            if ($isunknown(ring_out_valid)) report($sformatf("ring_out_valid is %b", ring_out_valid));
            if ($isunknown(ring_out_data))  report($sformatf("ring_out_data is %h", ring_out_data));
        end
    end

    // ---------------------------------------------------------------
    // Sequence
    // ---------------------------------------------------------------
    // The design starts unknown with its clocks running, then takes the
    // three resets together and each one alone, at the minimum length of
    // 200 ns, and is checked from the first release on.
    // +skip_reset=NAME leaves that reset pin high throughout.
    string skipped = "";

    initial begin
        void'($value$plusargs("skip_reset=%s", skipped));
        #1_000_000;
        rst_dsp_n  = skipped == "dsp";
        rst_fh_n   = skipped == "fh";
        rst_ring_n = skipped == "ring";
        #200_000;
        rst_dsp_n  = 1'b1;
        rst_fh_n   = 1'b1;
        rst_ring_n = 1'b1;
        checking   = 1'b1;
        #2_000_000;

        rst_dsp_n = skipped == "dsp";
        #200_000;
        rst_dsp_n = 1'b1;
        #1_000_000;

        rst_fh_n = skipped == "fh";
        #200_000;
        rst_fh_n = 1'b1;
        #1_000_000;

        rst_ring_n = skipped == "ring";
        #200_000;
        rst_ring_n = 1'b1;
        #2_000_000;

        if (samples == 0) report("no sample taken");
        if (errors) $display("FOUR-STATE CHECK FAILED: %0d unknown or nonzero outputs", errors);
        else        $display("FOUR-STATE CHECK PASSED: %0d clk_dsp samples", samples);
        $finish;
    end

endmodule
