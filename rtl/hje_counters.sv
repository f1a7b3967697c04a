// ------------------------------------------------------------------
// hje_counters.sv
// Statistics counters and status bits on the core clock
// ------------------------------------------------------------------

module hje_counters (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        update,

    // Events
    input  logic [1:0]  stat_build_tuples,
    input  logic [1:0]  stat_probe_tuples,
    input  logic [2:0]  stat_matches,
    input  logic        stat_side,
    input  logic [3:0]  stat_drop,
    input  logic [3:0]  stat_hop,
    input  logic        alarm,
    input  logic        tuple_ready,

    // Clear request from the control domain
    input  logic        stat_clear,

    // Register values
    output logic [31:0] build_tuple_count,
    output logic [31:0] probe_tuple_count,
    output logic [31:0] match_count,
    output logic [31:0] drop_count,
    output logic [31:0] hop_count,
    output logic [31:0] side_count,
    output logic [31:0] droop_cycle_count,
    output logic        status_alarm,
    output logic        status_ready
);

    logic [1:0] build_step;
    logic [1:0] probe_step;
    logic [2:0] match_step;
    logic       side_step;
    logic [3:0] drop_events;
    logic [3:0] hop_events;
    logic [2:0] drop_step;
    logic [2:0] hop_step;
    logic       clear;

    // Event capture
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            build_step  <= 2'd0;
            probe_step  <= 2'd0;
            match_step  <= 3'd0;
            side_step   <= 1'b0;
            drop_events <= 4'd0;
            hop_events  <= 4'd0;
            clear       <= 1'b0;
        end else begin
            build_step  <= stat_build_tuples;
            probe_step  <= stat_probe_tuples;
            match_step  <= stat_matches;
            side_step   <= stat_side;
            drop_events <= stat_drop;
            hop_events  <= stat_hop;
            clear       <= stat_clear;
        end
    end

    // Lane event sums
    // The lane events come from both ends of the die, so their sums take
    // a register of their own between the event registers and the
    // counters, which counts them one cycle later.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            drop_step <= 3'd0;
            hop_step  <= 3'd0;
        end else begin
            drop_step <= 3'(drop_events[0]) + 3'(drop_events[1]) + 3'(drop_events[2]) + 3'(drop_events[3]);
            hop_step  <= 3'(hop_events[0]) + 3'(hop_events[1]) + 3'(hop_events[2]) + 3'(hop_events[3]);
        end
    end

    // Counters
    hje_event_counter #(.STEP_WIDTH(2)) u_build_tuples (
        .clk    (clk),
        .rst_n  (rst_n),
        .update (update),
        .clear  (clear),
        .step   (build_step),
        .count  (build_tuple_count)
    );

    hje_event_counter #(.STEP_WIDTH(2)) u_probe_tuples (
        .clk    (clk),
        .rst_n  (rst_n),
        .update (update),
        .clear  (clear),
        .step   (probe_step),
        .count  (probe_tuple_count)
    );

    hje_event_counter #(.STEP_WIDTH(3)) u_matches (
        .clk    (clk),
        .rst_n  (rst_n),
        .update (update),
        .clear  (clear),
        .step   (match_step),
        .count  (match_count)
    );

    hje_event_counter #(.STEP_WIDTH(3)) u_drops (
        .clk    (clk),
        .rst_n  (rst_n),
        .update (update),
        .clear  (clear),
        .step   (drop_step),
        .count  (drop_count)
    );

    hje_event_counter #(.STEP_WIDTH(3)) u_hops (
        .clk    (clk),
        .rst_n  (rst_n),
        .update (update),
        .clear  (clear),
        .step   (hop_step),
        .count  (hop_count)
    );

    hje_event_counter #(.STEP_WIDTH(1)) u_sides (
        .clk    (clk),
        .rst_n  (rst_n),
        .update (update),
        .clear  (clear),
        .step   (side_step),
        .count  (side_count)
    );

    hje_event_counter #(.STEP_WIDTH(1)) u_droop_cycles (
        .clk    (clk),
        .rst_n  (rst_n),
        .update (update),
        .clear  (clear),
        .step   (alarm),
        .count  (droop_cycle_count)
    );

    // Status bits
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            status_alarm <= 1'b0;
            status_ready <= 1'b0;
        end else if (update) begin
            status_alarm <= alarm;
            status_ready <= tuple_ready;
        end
    end

endmodule
