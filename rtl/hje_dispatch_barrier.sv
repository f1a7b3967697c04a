// ------------------------------------------------------------------
// hje_dispatch_barrier.sv
// Side kind and side boundary barrier
// ------------------------------------------------------------------

module hje_dispatch_barrier (
    input  logic       clk,
    input  logic       rst_n,
    input  logic       pop,
    input  logic       head_probe,
    input  logic       head_last,
    input  logic [3:0] lane_end,
    input  logic       last_sent,
    input  logic       last_out,
    output logic       side_open,
    output logic       side_probe,
    output logic       beat_probe,
    output logic       side_end,
    output logic       drain,
    output logic       release_last
);

    logic       side_start;
    logic       waiting;
    logic [3:0] answered;
    logic       last_done;

    // ------------------------------------------------------------------
    // Side kind
    // ------------------------------------------------------------------
    assign beat_probe = side_start ? head_probe : side_probe;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            side_start <= 1'b1;
            side_probe <= 1'b0;
        end else if (pop) begin
            side_start <= head_last;
            if (side_start) begin
                side_probe <= head_probe;
            end
        end
    end

    // ------------------------------------------------------------------
    // Barrier
    // ------------------------------------------------------------------
    // A probe side opens the barrier only once its out_last beat is in the
    // output register, so the next side's matches can never pass that beat.
    assign side_open    = !waiting;
    assign side_end     = pop && head_last;
    assign drain        = waiting && side_probe && (&answered) && !last_done;
    assign release_last = waiting && (&answered) && (!side_probe || last_out);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            waiting   <= 1'b0;
            answered  <= '0;
            last_done <= 1'b0;
        end else if (release_last) begin
            waiting   <= 1'b0;
            answered  <= '0;
            last_done <= 1'b0;
        end else begin
            waiting   <= waiting || side_end;
            answered  <= answered | lane_end;
            last_done <= last_done || last_sent;
        end
    end

endmodule
