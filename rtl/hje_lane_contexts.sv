// ------------------------------------------------------------------
// hje_lane_contexts.sv
// Probe contexts, hop select and hit enumeration
// ------------------------------------------------------------------

module hje_lane_contexts #(
    parameter  int CONTEXTS = 8,
    localparam int INDEX    = $clog2(CONTEXTS)
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             scan_en,

    input  logic             alloc,
    input  logic [31:0]      alloc_key,
    input  logic [31:0]      alloc_row,
    input  logic [7:0]       alloc_fp,
    input  logic [7:0]       alloc_bucket,
    output logic [INDEX-1:0] alloc_index,
    output logic             free_any,
    output logic             busy_any,

    output logic             hop_valid,
    input  logic             hop_grant,
    output logic [INDEX-1:0] hop_index,
    output logic [7:0]       hop_bucket,
    output logic [7:0]       hop_fp,

    input  logic             update_valid,
    input  logic [INDEX-1:0] update_index,
    input  logic [11:0]      update_mask,
    input  logic             update_linked,
    input  logic [7:0]       update_next,

    input  logic             credit_ok,
    output logic             enum_request,
    output logic             enum_grant,
    output logic [INDEX-1:0] enum_index,
    output logic [7:0]       enum_bucket,
    output logic [11:0]      enum_slot,

    input  logic [INDEX-1:0] payload_index,
    output logic [31:0]      payload_key,
    output logic [31:0]      payload_row
);

    logic [CONTEXTS-1:0] busy;
    logic [CONTEXTS-1:0] hop_request;
    logic [CONTEXTS-1:0] enum_pending;
    logic [CONTEXTS-1:0] enum_upper;
    logic [CONTEXTS-1:0] free_first;
    logic [CONTEXTS-1:0] hop_first;
    logic [CONTEXTS-1:0] enum_first;
    logic [CONTEXTS-1:0] enum_after;
    logic [CONTEXTS-1:0] round_robin;
    logic [7:0]          bucket [CONTEXTS];
    logic [7:0]          next [CONTEXTS];
    logic [7:0]          fp [CONTEXTS];
    logic [11:0]         lowest [CONTEXTS];
    logic [31:0]         key [CONTEXTS];
    logic [31:0]         row [CONTEXTS];

    function automatic logic [CONTEXTS-1:0] first_of(input logic [CONTEXTS-1:0] request);
        logic seen;
        seen = 1'b0;
        for (int c = 0; c < CONTEXTS; c++) begin
            first_of[c] = request[c] && !seen;
            seen        = seen || request[c];
        end
    endfunction

    function automatic logic [INDEX-1:0] index_of(input logic [CONTEXTS-1:0] onehot);
        index_of = '0;
        for (int c = 0; c < CONTEXTS; c++) begin
            if (onehot[c]) begin
                index_of = index_of | INDEX'(c);
            end
        end
    endfunction

    // ------------------------------------------------------------------
    // Contexts
    // ------------------------------------------------------------------
    for (genvar c = 0; c < CONTEXTS; c++) begin : g_context
        logic        gclk;
        logic        load;
        logic        hop;
        logic        update;
        logic        enumerate;
        logic        active;
        logic        waiting;
        logic        link;
        logic        pending;
        logic [11:0] hits;
        logic [11:0] first_hit;
        logic [11:0] remaining;
        logic [7:0]  address;
        logic [7:0]  link_bucket;
        logic [31:0] probe_key;
        logic [31:0] probe_row;
        logic [7:0]  probe_fp;

        assign load      = alloc && free_first[c];
        assign hop       = hop_grant && hop_first[c];
        assign update    = update_valid && update_index == INDEX'(c);
        assign enumerate = enum_grant && enum_first[c];

        // lowest hit
        always_comb begin
            logic seen;
            seen = 1'b0;
            for (int s = 0; s < 12; s++) begin
                first_hit[s] = hits[s] && !seen;
                seen         = seen || hits[s];
            end
        end

        assign remaining = hits & ~first_hit;

        // payload, loaded once on allocation
        hje_clock_gate u_gate (
            .clk     (clk),
            .en      (load),
            .test_en (scan_en),
            .gclk    (gclk)
        );

        always_ff @(posedge gclk) begin
            probe_key <= alloc_key;
            probe_row <= alloc_row;
            probe_fp  <= alloc_fp;
        end

        // state
        always_ff @(posedge clk) begin
            if (!rst_n) begin
                active  <= 1'b0;
                waiting <= 1'b0;
                link    <= 1'b0;
                pending <= 1'b0;
                hits    <= '0;
            end else if (load) begin
                active  <= 1'b1;
                waiting <= 1'b1;
            end else if (hop) begin
                waiting <= 1'b1;
                link    <= 1'b0;
            end else if (update) begin
                active  <= |update_mask || update_linked;
                waiting <= 1'b0;
                link    <= update_linked;
                pending <= |update_mask;
                hits    <= update_mask;
            end else if (enumerate) begin
                active  <= |remaining || link;
                pending <= |remaining;
                hits    <= remaining;
            end
        end

        always_ff @(posedge clk) begin
            if (load) begin
                address <= alloc_bucket;
            end else if (hop) begin
                address <= link_bucket;
            end
            if (update) begin
                link_bucket <= update_next;
            end
        end

        // A context with hits left enumerates them before it hops. The
        // pending flag copies |hits to keep the OR out of the arbiter.
        assign busy[c]         = active;
        assign hop_request[c]  = link && !waiting && !pending;
        assign enum_pending[c] = pending;
        assign bucket[c]       = address;
        assign next[c]         = link_bucket;
        assign fp[c]           = probe_fp;
        assign lowest[c]       = first_hit;
        assign key[c]          = probe_key;
        assign row[c]          = probe_row;
    end

    // ------------------------------------------------------------------
    // Allocation
    // ------------------------------------------------------------------
    assign free_first  = first_of(~busy);
    assign alloc_index = index_of(free_first);
    assign free_any    = !(&busy);
    assign busy_any    = |busy;

    // ------------------------------------------------------------------
    // Chain hops, lowest context first
    // ------------------------------------------------------------------
    assign hop_first = first_of(hop_request);
    assign hop_valid = |hop_request;
    assign hop_index = index_of(hop_first);

    always_comb begin
        hop_bucket = '0;
        hop_fp     = '0;
        for (int c = 0; c < CONTEXTS; c++) begin
            if (hop_first[c]) begin
                hop_bucket = hop_bucket | next[c];
                hop_fp     = hop_fp | fp[c];
            end
        end
    end

    // ------------------------------------------------------------------
    // Hit enumeration, round robin
    // ------------------------------------------------------------------
    assign enum_upper   = enum_pending & round_robin;
    assign enum_first   = first_of(|enum_upper ? enum_upper : enum_pending);
    assign enum_request = |enum_pending;
    assign enum_grant   = enum_request && credit_ok;
    assign enum_index   = index_of(enum_first);

    always_comb begin
        logic seen;
        seen = 1'b0;
        for (int c = 0; c < CONTEXTS; c++) begin
            enum_after[c] = seen;
            seen          = seen || enum_first[c];
        end
    end

    always_comb begin
        enum_bucket = '0;
        enum_slot   = '0;
        for (int c = 0; c < CONTEXTS; c++) begin
            if (enum_first[c]) begin
                enum_bucket = enum_bucket | bucket[c];
                enum_slot   = enum_slot | lowest[c];
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            round_robin <= '0;
        end else if (enum_grant) begin
            round_robin <= enum_after;
        end
    end

    // ------------------------------------------------------------------
    // Payload for the key compare
    // ------------------------------------------------------------------
    assign payload_key = key[payload_index];
    assign payload_row = row[payload_index];

endmodule
