// ------------------------------------------------------------------
// hje_input_stage.sv
// Tuple input register and dispatch credit counter
// ------------------------------------------------------------------

module hje_input_stage (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         port_enable,

    // Tuple input port
    input  logic [127:0] s_tup_tdata,
    input  logic [15:0]  s_tup_tkeep,
    input  logic         s_tup_tuser,
    input  logic         s_tup_tlast,
    input  logic         s_tup_tvalid,
    output logic         s_tup_tready,

    // Dispatch tuple bus
    output logic         tup_valid,
    output logic [127:0] tup_data,
    output logic [1:0]   tup_present,
    output logic         tup_probe,
    output logic         tup_last,
    input  logic         tup_credit
);

    localparam logic [2:0] CREDITS = 3'd6;

    logic       ready;
    logic       closed;
    logic       closed_next;
    logic       accept;
    logic       credit_returned;
    logic [2:0] credits;
    logic [2:0] credits_next;

    // Beat handshake
    // The core synchronizer output blocks the handshake at once when
    // rst_n falls, because the registered reset arrives cycles later.
    assign s_tup_tready = ready & port_enable;
    assign accept       = s_tup_tvalid & s_tup_tready;

    // Credits
    assign credits_next = credits - {2'b00, accept} + {2'b00, credit_returned};

    // Side barrier
    // The dispatch returns the credit of a tlast beat only when the barrier
    // opens, so the port stays closed after a tlast until every credit is back.
    assign closed_next = (closed | (accept & s_tup_tlast)) & (credits_next != CREDITS);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            credits         <= CREDITS;
            credit_returned <= 1'b0;
            ready           <= 1'b0;
            closed          <= 1'b0;
            tup_valid       <= 1'b0;
        end else begin
            credits         <= credits_next;
            credit_returned <= tup_credit;
            ready           <= (credits_next != 3'd0) & ~closed_next;
            closed          <= closed_next;
            tup_valid       <= accept;
        end
    end

    // Beat register
    always_ff @(posedge clk) begin
        if (accept) begin
            tup_data       <= s_tup_tdata;
            tup_present[0] <= &s_tup_tkeep[7:0];
            tup_present[1] <= &s_tup_tkeep[15:8];
            tup_probe      <= s_tup_tuser;
            tup_last       <= s_tup_tlast;
        end
    end

endmodule
