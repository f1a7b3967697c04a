// ------------------------------------------------------------------
// hje_event_counter.sv
// Wrapping 32-bit event counter read by the control domain
// ------------------------------------------------------------------

module hje_event_counter #(
    parameter int STEP_WIDTH = 1
) (
    input  logic                  clk,
    input  logic                  rst_n,
    input  logic                  update,
    input  logic                  clear,
    input  logic [STEP_WIDTH-1:0] step,
    output logic [31:0]           count
);

    // The count may change only on the edge on which ctl_clk falls, so the
    // events of the cycle before are held and added together with those of
    // the update cycle.
    logic [STEP_WIDTH-1:0] held;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            count <= 32'd0;
            held  <= '0;
        end else if (update) begin
            if (clear) begin
                count <= 32'd0;
            end else begin
                count <= count + 32'(held) + 32'(step);
            end
        end else begin
            held <= step;
        end
    end

endmodule
