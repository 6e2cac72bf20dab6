// ---------------------------------------------------------------
// duc_event_crossing.sv
// Toggle crossing with held data
// ---------------------------------------------------------------

module duc_event_crossing #(
    parameter int WIDTH       = 16,
    parameter bit ACKNOWLEDGE = 1'b0
) (
    input  logic             clk_source,
    input  logic             rst_source_n,
    input  logic             send,
    input  logic [WIDTH-1:0] send_data,

    input  logic             clk_destination,
    input  logic             rst_destination_n,
    output logic             event_pulse,
    output logic [WIDTH-1:0] event_data
);

    logic             toggle;
    logic [WIDTH-1:0] held;
    logic             launch;
    logic             toggle_synced;
    logic             toggle_seen;

    // ---------------------------------------------------------------
    // Source
    // ---------------------------------------------------------------
    always_ff @(posedge clk_source or negedge rst_source_n) begin
        if (!rst_source_n) begin
            toggle <= 1'b0;
            held   <= '0;
        end else if (launch) begin
            toggle <= !toggle;
            held   <= send_data;
        end
    end

    // The acknowledged form keeps a request until the destination has taken
    // the previous value, and then sends the value current at that time.
    generate
        if (ACKNOWLEDGE) begin : acknowledged
            logic pending;
            logic seen_synced;

            duc_sync_bit u_sync_seen (
                .clk      (clk_source),
                .rst_n    (rst_source_n),
                .async_in (toggle_seen),
                .sync_out (seen_synced)
            );

            assign launch = (send || pending) && (toggle == seen_synced);

            always_ff @(posedge clk_source or negedge rst_source_n) begin
                if (!rst_source_n) begin
                    pending <= 1'b0;
                end else begin
                    pending <= (send || pending) && !launch;
                end
            end
        end else begin : plain
            assign launch = send;
        end
    endgenerate

    // ---------------------------------------------------------------
    // Destination
    // ---------------------------------------------------------------
    duc_sync_bit u_sync_toggle (
        .clk      (clk_destination),
        .rst_n    (rst_destination_n),
        .async_in (toggle),
        .sync_out (toggle_synced)
    );

    always_ff @(posedge clk_destination or negedge rst_destination_n) begin
        if (!rst_destination_n) begin
            toggle_seen <= 1'b0;
            event_pulse <= 1'b0;
            event_data  <= '0;
        end else begin
            toggle_seen <= toggle_synced;
            event_pulse <= toggle_synced != toggle_seen;
            if (toggle_synced != toggle_seen) begin
                event_data <= held;
            end
        end
    end

endmodule
