// ---------------------------------------------------------------
// duc_period_counter.sv
// Cycle and block counters locked to period boundaries
// ---------------------------------------------------------------

module duc_period_counter (
    input  logic       clk,
    input  logic       rst_n,
    input  logic [1:0] car_run,
    input  logic [1:0] car_lead,
    output logic [8:0] cycle,
    output logic [8:0] cycle_next,
    output logic [1:0] period
);

    logic [3:0] state_previous;
    logic       state_edge;

    // car_run and car_lead only change at boundaries
    assign state_edge = ({car_run, car_lead} != state_previous);
    assign cycle_next = state_edge ? 9'd1 : cycle + 9'd1;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state_previous <= 4'd0;
            cycle          <= 9'd0;
            period         <= 2'd0;
        end else begin
            state_previous <= {car_run, car_lead};

            // cycle k is the k-th cycle after the boundary edge
            cycle <= cycle_next;

            if (cycle == 9'd511) begin
                period <= period + 2'd1;
            end
        end
    end

endmodule
