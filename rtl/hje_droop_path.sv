// ------------------------------------------------------------------
// hje_droop_path.sv
// Droop alarm synchronizer and throttle register
// ------------------------------------------------------------------

module hje_droop_path (
    input  logic clk,
    input  logic rst_n,
    input  logic droop,
    output logic alarm
);

    logic droop_sync;

    hje_sync u_sync (
        .clk (clk),
        .d   (droop),
        .q   (droop_sync)
    );

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            alarm <= 1'b0;
        end else begin
            alarm <= droop_sync;
        end
    end

endmodule
