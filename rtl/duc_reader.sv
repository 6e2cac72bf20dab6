// ---------------------------------------------------------------
// duc_reader.sv
// Frame buffer reader and release stream of one antenna
// ---------------------------------------------------------------

module duc_reader (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        start,
    input  logic        abort,
    input  logic [3:0]  slot_class,
    input  logic [1:0]  carrier_run,
    input  logic [3:0]  slot_valid,

    output logic        read_enable,
    output logic [8:0]  read_address,
    input  logic [31:0] read_data,

    output logic        rel_valid,
    output logic [3:0]  rel_code,
    output logic        rel_stream,
    output logic        rel_carrier,
    output logic        rel_first,
    output logic        rel_mute
);

    // ---------------------------------------------------------------
    // Input registers
    // ---------------------------------------------------------------
    // The scheduler and the slot tables sit at the clock root, far from this
    // reader, so each of their signals is registered here and only the copies
    // are used.
    logic       start_sampled;
    logic       abort_sampled;
    logic [3:0] class_sampled;
    logic [1:0] run_sampled;
    logic [3:0] valid_sampled;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            start_sampled <= 1'b0;
            abort_sampled <= 1'b0;
            class_sampled <= '0;
            run_sampled   <= '0;
            valid_sampled <= '0;
        end else begin
            start_sampled <= start;
            abort_sampled <= abort;
            class_sampled <= slot_class;
            run_sampled   <= carrier_run;
            valid_sampled <= slot_valid;
        end
    end

    // ---------------------------------------------------------------
    // Release position
    // ---------------------------------------------------------------
    logic       active;
    logic [7:0] position;
    logic [3:0] read_class;
    logic [1:0] pair_muted;

    // Cycle 4n+2c+s of a release carries code n of carrier c, stream s.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            active     <= 1'b0;
            position   <= '0;
            read_class <= '0;
            pair_muted <= '0;
        end else if (abort_sampled) begin
            active <= 1'b0;
        end else if (start_sampled) begin
            active        <= 1'b1;
            position      <= '0;
            read_class    <= class_sampled;
            pair_muted[0] <= !(run_sampled[0] && valid_sampled[0] && valid_sampled[1]);
            pair_muted[1] <= !(run_sampled[1] && valid_sampled[2] && valid_sampled[3]);
        end else if (active) begin
            position <= position + 8'd1;
            if (position == 8'd255) begin
                active <= 1'b0;
            end
        end
    end

    // word n/8 of slot {class, carrier, stream}, skipped for a muted pair
    assign read_enable  = active && !pair_muted[position[1]];
    assign read_address = {read_class, position[1], position[0], position[7:5]};

    // ---------------------------------------------------------------
    // Read pipeline
    // ---------------------------------------------------------------
    logic       issue_valid;
    logic       issue_stream;
    logic       issue_carrier;
    logic [2:0] issue_nibble;
    logic       issue_first;
    logic       issue_mute;

    logic        data_valid;
    logic        data_stream;
    logic        data_carrier;
    logic [2:0]  data_nibble;
    logic        data_first;
    logic        data_mute;
    logic [31:0] data_word;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            issue_valid   <= 1'b0;
            issue_stream  <= 1'b0;
            issue_carrier <= 1'b0;
            issue_nibble  <= '0;
            issue_first   <= 1'b0;
            issue_mute    <= 1'b0;
            data_valid    <= 1'b0;
            data_stream   <= 1'b0;
            data_carrier  <= 1'b0;
            data_nibble   <= '0;
            data_first    <= 1'b0;
            data_mute     <= 1'b0;
        end else begin
            issue_valid   <= active && !abort_sampled;
            issue_stream  <= position[0];
            issue_carrier <= position[1];
            issue_nibble  <= position[4:2];
            issue_first   <= position[7:2] == 6'd0;
            issue_mute    <= pair_muted[position[1]];
            data_valid    <= issue_valid && !abort_sampled;
            data_stream   <= issue_stream;
            data_carrier  <= issue_carrier;
            data_nibble   <= issue_nibble;
            data_first    <= issue_first;
            data_mute     <= issue_mute;
        end
    end

    // capture register straight at the macro's read data
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            data_word <= '0;
        end else begin
            data_word <= read_data;
        end
    end

    // ---------------------------------------------------------------
    // Release stream
    // ---------------------------------------------------------------
    logic data_live;
    assign data_live = data_valid && !abort_sampled;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rel_valid   <= 1'b0;
            rel_code    <= '0;
            rel_stream  <= 1'b0;
            rel_carrier <= 1'b0;
            rel_first   <= 1'b0;
            rel_mute    <= 1'b0;
        end else begin
            rel_valid   <= data_live;
            rel_code    <= (data_live && !data_mute) ? data_word[{data_nibble, 2'b00} +: 4] : 4'd0;
            rel_stream  <= data_live && data_stream;
            rel_carrier <= data_live && data_carrier;
            rel_first   <= data_live && data_first;
            rel_mute    <= data_live && data_mute;
        end
    end

endmodule
