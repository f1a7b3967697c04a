// ------------------------------------------------------------------
// hje_dispatch_steer.sv
// Input pop and queue push decision
// ------------------------------------------------------------------

module hje_dispatch_steer (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         head_valid,
    input  logic [3:0]   target0,
    input  logic [3:0]   target1,
    input  logic [1:0]   head_present,
    input  logic         beat_probe,
    input  logic         side_open,
    input  logic [3:0]   room,
    output logic         pop,
    output logic [3:0]   push0,
    output logic [3:0]   push1,
    output logic [1:0]   stat_build_tuples,
    output logic [1:0]   stat_probe_tuples
);

    logic [1:0] tuples;

    // ------------------------------------------------------------------
    // Steering
    // ------------------------------------------------------------------
    // A beat waits until every queue, not only its targets, has room for two
    // tuples. This keeps the hash out of the pop decision, which would
    // otherwise not fit in the cycle together with the queue updates.
    assign pop   = head_valid && side_open && (&room);
    assign push0 = target0 & {4{pop}};
    assign push1 = target1 & {4{pop}};

    // ------------------------------------------------------------------
    // Tuple counters
    // ------------------------------------------------------------------
    assign tuples = 2'(head_present[0]) + 2'(head_present[1]);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            stat_build_tuples <= '0;
            stat_probe_tuples <= '0;
        end else begin
            stat_build_tuples <= (pop && !beat_probe) ? tuples : 2'd0;
            stat_probe_tuples <= (pop && beat_probe) ? tuples : 2'd0;
        end
    end

endmodule
