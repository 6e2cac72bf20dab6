// ---------------------------------------------------------------
// duc_antenna_ring_node.sv
// Partition ring node, carrier words and fetch handshake
// ---------------------------------------------------------------

module duc_antenna_ring_node (
    input  logic             clk_ring,
    input  logic             rst_ring_n,
    input  logic [2:0]       node_id,

    input  logic [7:0]       ring_in_data,
    input  logic             ring_in_valid,
    output logic [7:0]       ring_out_data,
    output logic             ring_out_valid,

    input  logic [1:0]       fetch_request,
    output logic [1:0]       fetch_acknowledge,
    input  logic [1:0]       carrier_run,

    output logic [1:0][31:0] frequency,
    output logic [1:0][31:0] phase,
    output logic [1:0][15:0] gain,
    output logic [1:0]       output_format
);

    // register map
    localparam logic [6:0] OUTPUT_FORMAT  = 7'h03;
    localparam logic [6:0] ANTENNA_STATUS = 7'h08;

    logic [6:0]  address;
    logic        address_strobe;
    logic [31:0] read_data;
    logic        write_refused;
    logic        write_strobe;
    logic [31:0] write_data;

    duc_ring_port u_port (
        .clk_ring       (clk_ring),
        .rst_ring_n     (rst_ring_n),
        .node_id        (node_id),
        .in_data        (ring_in_data),
        .in_valid       (ring_in_valid),
        .out_data       (ring_out_data),
        .out_valid      (ring_out_valid),
        .address        (address),
        .address_strobe (address_strobe),
        .read_data      (read_data),
        .write_refused  (write_refused),
        .write_strobe   (write_strobe),
        .write_data     (write_data)
    );

    // synchronisers from clk_dsp
    logic [1:0] request;
    logic [1:0] run;

    for (genvar carrier = 0; carrier < 2; carrier++) begin : g_sync
        duc_sync_bit u_request_sync (
            .clk      (clk_ring),
            .rst_n    (rst_ring_n),
            .async_in (fetch_request[carrier]),
            .sync_out (request[carrier])
        );

        duc_sync_bit u_run_sync (
            .clk      (clk_ring),
            .rst_n    (rst_ring_n),
            .async_in (carrier_run[carrier]),
            .sync_out (run[carrier])
        );
    end

    // words of carrier address[2] at addresses 0 to 2 and 4 to 6
    logic       word_hit;
    logic       word_carrier;
    logic [1:0] hold;

    assign word_hit      = (address[6:3] == 4'd0) && (address[1:0] != 2'd3);
    assign word_carrier  = address[2];
    assign hold          = request | fetch_acknowledge;
    assign write_refused = word_hit && hold[word_carrier];

    always_comb begin
        read_data = 32'd0;
        if (word_hit) begin
            case (address[1:0])
                2'd0:    read_data = frequency[word_carrier];
                2'd1:    read_data = phase[word_carrier];
                default: read_data = {16'd0, gain[word_carrier]};
            endcase
        end else if (address == OUTPUT_FORMAT) begin
            read_data = {30'd0, output_format};
        end else if (address == ANTENNA_STATUS) begin
            read_data = {28'd0, hold, run};
        end
    end

    // A word write that passed its address byte before the hold began is
    // still applied, and the acknowledge waits until it has taken effect.
    logic [6:0] write_address;
    logic [1:0] write_pending;

    always_ff @(posedge clk_ring or negedge rst_ring_n) begin
        if (!rst_ring_n) begin
            write_address     <= 7'd0;
            write_pending     <= 2'd0;
            fetch_acknowledge <= 2'd0;
            frequency         <= '0;
            phase             <= '0;
            gain              <= '0;
            output_format     <= 2'd0;
        end else begin
            if (address_strobe) begin
                write_address <= address;
            end

            for (int carrier = 0; carrier < 2; carrier++) begin
                if (address_strobe && word_hit && (word_carrier == 1'(carrier)) && !hold[carrier]) begin
                    write_pending[carrier] <= 1'b1;
                end else if (!ring_in_valid) begin
                    write_pending[carrier] <= 1'b0;
                end

                fetch_acknowledge[carrier] <= request[carrier] && !write_pending[carrier];
            end

            if (write_strobe && (write_address[6:3] == 4'd0)) begin
                case (write_address[1:0])
                    2'd0:    frequency[write_address[2]] <= write_data;
                    2'd1:    phase[write_address[2]]     <= write_data;
                    2'd2:    gain[write_address[2]]      <= write_data[15:0];
                    default: ;
                endcase
            end

            if (write_strobe && (write_address == OUTPUT_FORMAT)) begin
                output_format <= write_data[1:0];
            end
        end
    end

endmodule
