// ------------------------------------------------------------------
// hje_scan_stage.sv
// Pipeline register on the partition scan chains
// ------------------------------------------------------------------

module hje_scan_stage #(
    parameter int WIDTH = 1
) (
    input  logic             clk,
    input  logic [WIDTH-1:0] d,
    output logic [WIDTH-1:0] q
);

    always_ff @(posedge clk) begin
        q <= d;
    end

endmodule
