// ------------------------------------------------------------------
// hje_lane.sv
// Lane partition: one quarter of the hash table
// ------------------------------------------------------------------

module hje_lane #(
    parameter int CONTEXTS = 16
) (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        req_valid,
    input  logic [1:0]  req_op,
    input  logic [31:0] req_key,
    input  logic [31:0] req_row,
    input  logic [7:0]  req_bucket,
    input  logic [7:0]  req_fp,
    output logic        req_credit,

    output logic        res_valid,
    output logic        res_end,
    output logic [31:0] res_probe_row,
    output logic [31:0] res_build_row,
    input  logic        res_credit,

    input  logic        throttle,
    output logic        stat_drop,
    output logic        stat_hop,

    input  logic        scan_en,
    // verilator lint_off UNUSEDSIGNAL
    input  logic [3:0]  scan_in,
    // verilator lint_on UNUSEDSIGNAL
    output logic [3:0]  scan_out
);

    localparam int         INDEX       = $clog2(CONTEXTS);
    localparam logic [11:0] TABLE_SLOTS = 12'd3072;

    // port registers
    logic             lane_rst_n;
    logic             request_valid;
    logic [1:0]       request_op;
    logic [31:0]      request_key;
    logic [31:0]      request_row;
    logic [7:0]       request_bucket;
    logic [7:0]       request_fp;
    logic             result_credit;
    logic             throttled;

    // request head
    logic             head_valid;
    logic [1:0]       head_op;
    logic [31:0]      head_key;
    logic [31:0]      head_row;
    logic [7:0]       head_bucket;
    logic [7:0]       head_fp;
    logic             head_build;
    logic             head_probe;
    logic             head_end;
    logic             quiet;
    logic             probe_start;
    logic             build_start;
    logic             build_drop;
    logic             end_answer;
    logic             end_of_probe;
    logic             pop;

    // table state
    logic             clear_active;
    logic [7:0]       clear_address;
    logic             clear_write;
    logic [7:0]       generation;
    logic [11:0]      free_slots;
    logic             free_empty;

    // bucket port
    logic             bucket_enable;
    logic             bucket_write;
    logic [7:0]       bucket_address;
    logic [127:0]     bucket_wdata;
    // verilator lint_off UNUSEDSIGNAL
    logic [127:0]     bucket_rdata;
    // verilator lint_on UNUSEDSIGNAL

    // contexts
    logic [INDEX-1:0] alloc_index;
    logic             free_any;
    logic             busy_any;
    logic             hop_valid;
    logic             hop_grant;
    logic [INDEX-1:0] hop_index;
    logic [7:0]       hop_bucket;
    logic [7:0]       hop_fp;
    logic             enum_request;
    logic             enum_grant;
    logic [INDEX-1:0] enum_index;
    logic [7:0]       enum_bucket;
    logic [11:0]      enum_slot;
    logic [INDEX-1:0] payload_index;
    logic [31:0]      payload_key;
    logic [31:0]      payload_row;

    // compare
    logic             probe_read;
    logic [INDEX-1:0] probe_index;
    logic [7:0]       probe_fp;
    logic [7:0]       probe_bucket;
    logic             update_valid;
    logic [INDEX-1:0] update_index;
    logic [11:0]      update_mask;
    logic             update_linked;
    logic [7:0]       update_next;
    logic             compare_issue;
    logic [5:0]       compare_enable;
    logic [11:0]      compare_slot;
    logic [7:0]       compare_bucket;

    // key port
    logic             key_issue;
    logic [INDEX-1:0] key_index;
    logic [11:0]      key_slot;
    logic             build_key_read;
    logic [5:0]       key_enable;
    logic [7:0]       key_address;
    logic [127:0]     key_rdata [6];
    logic             credit_ok;
    logic             verify_pending;

    // build engine
    logic             build_idle;
    logic [7:0]       build_bucket;
    logic             build_read_request;
    logic             build_read_grant;
    logic             build_write_request;
    logic [127:0]     build_write_word;
    logic [5:0]       build_key_write;
    logic [127:0]     build_key_word;
    logic             entry_written;

    // ------------------------------------------------------------------
    // Port registers
    // ------------------------------------------------------------------
    always_ff @(posedge clk) begin
        lane_rst_n <= rst_n;
        throttled  <= throttle;
    end

    always_ff @(posedge clk) begin
        if (!lane_rst_n) begin
            request_valid <= 1'b0;
            result_credit <= 1'b0;
        end else begin
            request_valid <= req_valid;
            result_credit <= res_credit;
        end
    end

    always_ff @(posedge clk) begin
        request_op     <= req_op;
        request_key    <= req_key;
        request_row    <= req_row;
        request_bucket <= req_bucket;
        request_fp     <= req_fp;
    end

    // ------------------------------------------------------------------
    // Request buffer
    // ------------------------------------------------------------------
    hje_lane_request_buffer u_request_buffer (
        .clk         (clk),
        .rst_n       (lane_rst_n),
        .scan_en     (scan_en),
        .in_valid    (request_valid),
        .in_op       (request_op),
        .in_key      (request_key),
        .in_row      (request_row),
        .in_bucket   (request_bucket),
        .in_fp       (request_fp),
        .pop         (pop),
        .head_valid  (head_valid),
        .head_op     (head_op),
        .head_key    (head_key),
        .head_row    (head_row),
        .head_bucket (head_bucket),
        .head_fp     (head_fp)
    );

    // ------------------------------------------------------------------
    // Head of the buffer
    // ------------------------------------------------------------------
    // A build or end marker waits for every probe context to finish and a
    // probe waits for the build engine, so the build engine, the clear
    // and the probes never compete for the bucket port. Only chain hops
    // and new probes need the fixed order between them.
    assign head_build = head_valid && head_op == 2'd0;
    assign head_probe = head_valid && head_op == 2'd1;
    assign head_end   = head_valid && head_op[1];
    assign quiet      = build_idle && !busy_any && !clear_active;

    assign probe_start  = head_probe && free_any && build_idle && !clear_active && !hop_valid && !throttled;
    assign build_start  = head_build && quiet && !free_empty && !throttled;
    assign build_drop   = head_build && quiet && free_empty;
    assign end_answer   = head_end && quiet && !verify_pending;
    assign end_of_probe = end_answer && head_op[0];
    assign pop          = probe_start || build_start || build_drop || end_answer;

    // ------------------------------------------------------------------
    // Clear, generation and free slots
    // ------------------------------------------------------------------
    assign clear_write = clear_active && !throttled;
    assign free_empty  = free_slots == 12'd0;

    always_ff @(posedge clk) begin
        if (!lane_rst_n) begin
            clear_active  <= 1'b1;
            clear_address <= 8'd0;
            generation    <= 8'd0;
            free_slots    <= TABLE_SLOTS;
        end else begin
            if (clear_write) begin
                clear_address <= clear_address + 8'd1;
                if (clear_address == 8'd255) begin
                    clear_active <= 1'b0;
                end
            end
            if (end_of_probe) begin
                generation <= generation + 8'd1;
                free_slots <= TABLE_SLOTS;
                if (generation == 8'd255) begin
                    clear_active <= 1'b1;
                end
            end else if (entry_written) begin
                free_slots <= free_slots - 12'd1;
            end
        end
    end

    // ------------------------------------------------------------------
    // Bucket port
    // ------------------------------------------------------------------
    assign build_read_grant = build_read_request && !throttled;
    assign hop_grant        = hop_valid && !throttled;
    assign bucket_write     = build_write_request || clear_write;
    assign bucket_enable    = bucket_write || build_read_grant || hop_grant || probe_start || build_start;

    always_comb begin
        if (!build_idle) begin
            bucket_address = build_bucket;
        end else if (clear_active) begin
            bucket_address = clear_address;
        end else if (hop_valid) begin
            bucket_address = hop_bucket;
        end else begin
            bucket_address = head_bucket;
        end
    end

    assign bucket_wdata = build_write_request ? build_write_word : {11'd0, generation, 109'd0};

    // ------------------------------------------------------------------
    // Probe contexts
    // ------------------------------------------------------------------
    hje_lane_contexts #(
        .CONTEXTS (CONTEXTS)
    ) u_contexts (
        .clk           (clk),
        .rst_n         (lane_rst_n),
        .scan_en       (scan_en),
        .alloc         (probe_start),
        .alloc_key     (head_key),
        .alloc_row     (head_row),
        .alloc_fp      (head_fp),
        .alloc_bucket  (head_bucket),
        .alloc_index   (alloc_index),
        .free_any      (free_any),
        .busy_any      (busy_any),
        .hop_valid     (hop_valid),
        .hop_grant     (hop_grant),
        .hop_index     (hop_index),
        .hop_bucket    (hop_bucket),
        .hop_fp        (hop_fp),
        .update_valid  (update_valid),
        .update_index  (update_index),
        .update_mask   (update_mask),
        .update_linked (update_linked),
        .update_next   (update_next),
        .credit_ok     (credit_ok),
        .enum_request  (enum_request),
        .enum_grant    (enum_grant),
        .enum_index    (enum_index),
        .enum_bucket   (enum_bucket),
        .enum_slot     (enum_slot),
        .payload_index (payload_index),
        .payload_key   (payload_key),
        .payload_row   (payload_row)
    );

    // ------------------------------------------------------------------
    // Bucket compare
    // ------------------------------------------------------------------
    assign probe_read   = hop_grant || probe_start;
    assign probe_index  = hop_grant ? hop_index : alloc_index;
    assign probe_fp     = hop_grant ? hop_fp : head_fp;
    assign probe_bucket = hop_grant ? hop_bucket : head_bucket;

    hje_lane_compare #(
        .CONTEXTS (CONTEXTS)
    ) u_compare (
        .clk           (clk),
        .rst_n         (lane_rst_n),
        .issue_valid   (probe_read),
        .issue_index   (probe_index),
        .issue_fp      (probe_fp),
        .issue_bucket  (probe_bucket),
        .generation    (generation),
        .bucket_word   (bucket_rdata[116:0]),
        .enum_request  (enum_request),
        .credit_ok     (credit_ok),
        .update_valid  (update_valid),
        .update_index  (update_index),
        .update_mask   (update_mask),
        .update_linked (update_linked),
        .update_next   (update_next),
        .key_issue     (compare_issue),
        .key_enable    (compare_enable),
        .key_slot      (compare_slot),
        .key_bucket    (compare_bucket)
    );

    // ------------------------------------------------------------------
    // Key port
    // ------------------------------------------------------------------
    // Probe key reads happen only while a context is busy and build key
    // accesses only while none is, so busy_any selects the address early.
    // The enumeration request picks the probe address before the L4
    // compare settles.
    assign build_key_read = build_start || build_read_grant;
    assign key_issue      = enum_grant || compare_issue;
    assign key_index      = enum_grant ? enum_index : update_index;
    assign key_slot       = enum_grant ? enum_slot : compare_slot;

    always_comb begin
        for (int j = 0; j < 6; j++) begin
            key_enable[j] = build_key_read || build_key_write[j] || compare_enable[j]
                         || (enum_grant && (enum_slot[2*j] || enum_slot[2*j+1]));
        end
    end

    always_comb begin
        if (!busy_any) begin
            key_address = build_idle ? head_bucket : build_bucket;
        end else if (enum_request) begin
            key_address = enum_bucket;
        end else begin
            key_address = compare_bucket;
        end
    end

    // ------------------------------------------------------------------
    // Key compare and results
    // ------------------------------------------------------------------
    hje_lane_verify #(
        .CONTEXTS (CONTEXTS)
    ) u_verify (
        .clk           (clk),
        .rst_n         (lane_rst_n),
        .issue_valid   (key_issue),
        .issue_index   (key_index),
        .issue_slot    (key_slot),
        .key_word      (key_rdata),
        .payload_index (payload_index),
        .payload_key   (payload_key),
        .payload_row   (payload_row),
        .end_marker    (end_answer),
        .result_credit (result_credit),
        .credit_ok     (credit_ok),
        .pending       (verify_pending),
        .res_valid     (res_valid),
        .res_end       (res_end),
        .res_probe_row (res_probe_row),
        .res_build_row (res_build_row)
    );

    // ------------------------------------------------------------------
    // Build engine
    // ------------------------------------------------------------------
    hje_lane_build_engine u_build_engine (
        .clk            (clk),
        .rst_n          (lane_rst_n),
        .start          (build_start),
        .start_key      (head_key),
        .start_row      (head_row),
        .start_fp       (head_fp),
        .start_bucket   (head_bucket),
        .generation     (generation),
        .bucket_word    (bucket_rdata[116:0]),
        .key_word       (key_rdata),
        .idle           (build_idle),
        .bucket         (build_bucket),
        .read_request   (build_read_request),
        .read_grant     (build_read_grant),
        .write_request  (build_write_request),
        .write_word     (build_write_word),
        .key_write      (build_key_write),
        .key_write_word (build_key_word),
        .entry_written  (entry_written)
    );

    // ------------------------------------------------------------------
    // SRAMs
    // ------------------------------------------------------------------
    hje_sram_256x128 u_bucket (
        .clk   (clk),
        .ce    (bucket_enable),
        .we    (bucket_write),
        .addr  (bucket_address),
        .wdata (bucket_wdata),
        .rdata (bucket_rdata)
    );

    hje_sram_256x128 u_key0 (
        .clk   (clk),
        .ce    (key_enable[0]),
        .we    (build_key_write[0]),
        .addr  (key_address),
        .wdata (build_key_word),
        .rdata (key_rdata[0])
    );

    hje_sram_256x128 u_key1 (
        .clk   (clk),
        .ce    (key_enable[1]),
        .we    (build_key_write[1]),
        .addr  (key_address),
        .wdata (build_key_word),
        .rdata (key_rdata[1])
    );

    hje_sram_256x128 u_key2 (
        .clk   (clk),
        .ce    (key_enable[2]),
        .we    (build_key_write[2]),
        .addr  (key_address),
        .wdata (build_key_word),
        .rdata (key_rdata[2])
    );

    hje_sram_256x128 u_key3 (
        .clk   (clk),
        .ce    (key_enable[3]),
        .we    (build_key_write[3]),
        .addr  (key_address),
        .wdata (build_key_word),
        .rdata (key_rdata[3])
    );

    hje_sram_256x128 u_key4 (
        .clk   (clk),
        .ce    (key_enable[4]),
        .we    (build_key_write[4]),
        .addr  (key_address),
        .wdata (build_key_word),
        .rdata (key_rdata[4])
    );

    hje_sram_256x128 u_key5 (
        .clk   (clk),
        .ce    (key_enable[5]),
        .we    (build_key_write[5]),
        .addr  (key_address),
        .wdata (build_key_word),
        .rdata (key_rdata[5])
    );

    // ------------------------------------------------------------------
    // Credit and statistics outputs
    // ------------------------------------------------------------------
    always_ff @(posedge clk) begin
        if (!lane_rst_n) begin
            req_credit <= 1'b0;
            stat_drop  <= 1'b0;
            stat_hop   <= 1'b0;
        end else begin
            req_credit <= pop;
            stat_drop  <= build_drop;
            stat_hop   <= hop_grant;
        end
    end

    assign scan_out = 4'd0;

endmodule
