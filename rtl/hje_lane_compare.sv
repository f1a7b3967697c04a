// ------------------------------------------------------------------
// hje_lane_compare.sv
// Bucket word register, fingerprint compare and encode
// ------------------------------------------------------------------

module hje_lane_compare #(
    parameter  int CONTEXTS = 8,
    localparam int INDEX    = $clog2(CONTEXTS)
) (
    input  logic             clk,
    input  logic             rst_n,

    input  logic             issue_valid,
    input  logic [INDEX-1:0] issue_index,
    input  logic [7:0]       issue_fp,
    input  logic [7:0]       issue_bucket,
    input  logic [7:0]       generation,
    input  logic [116:0]     bucket_word,

    input  logic             enum_request,
    input  logic             credit_ok,

    output logic             update_valid,
    output logic [INDEX-1:0] update_index,
    output logic [11:0]      update_mask,
    output logic             update_linked,
    output logic [7:0]       update_next,

    output logic             key_issue,
    output logic [5:0]       key_enable,
    output logic [11:0]      key_slot,
    output logic [7:0]       key_bucket
);

    logic             read_valid;
    logic [INDEX-1:0] read_index;
    logic [7:0]       read_fp;
    logic [7:0]       read_bucket;
    logic             current;
    logic [3:0]       count;
    logic [11:0]      occupied;
    logic [7:0]       word_fp;
    logic [95:0]      word_fps;
    logic [11:0]      word_occupied;
    logic [11:0]      hit;
    logic [5:0]       pair;
    logic [5:0]       first_pair;
    logic             key_ready;
    logic             any_hit;

    // ------------------------------------------------------------------
    // L3: bucket SRAM access
    // ------------------------------------------------------------------
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            read_valid <= 1'b0;
        end else begin
            read_valid <= issue_valid;
        end
    end

    always_ff @(posedge clk) begin
        read_index  <= issue_index;
        read_fp     <= issue_fp;
        read_bucket <= issue_bucket;
    end

    // Count and generation are decoded into a slot mask here, to keep
    // the compare cycle down to the fingerprint match and the encode.
    assign current = bucket_word[116:109] == generation;
    assign count   = bucket_word[99:96];

    always_comb begin
        for (int s = 0; s < 12; s++) begin
            occupied[s] = current && count > 4'(s);
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            update_valid <= 1'b0;
        end else begin
            update_valid <= read_valid;
        end
    end

    always_ff @(posedge clk) begin
        update_index <= read_index;
        word_fp      <= read_fp;
        key_bucket   <= read_bucket;
    end

    always_ff @(posedge clk) begin
        if (read_valid) begin
            word_fps      <= bucket_word[95:0];
            word_occupied <= occupied;
            update_linked <= current && bucket_word[108];
            update_next   <= bucket_word[107:100];
        end
    end

    // ------------------------------------------------------------------
    // L4: compare and priority encode
    // ------------------------------------------------------------------
    always_comb begin
        for (int s = 0; s < 12; s++) begin
            hit[s] = word_occupied[s] && word_fps[8*s +: 8] == word_fp;
        end
    end

    always_comb begin
        logic seen;
        seen = 1'b0;
        for (int j = 0; j < 6; j++) begin
            pair[j]       = hit[2*j] || hit[2*j+1];
            first_pair[j] = pair[j] && !seen;
            seen          = seen || pair[j];
        end
    end

    always_comb begin
        for (int j = 0; j < 6; j++) begin
            key_slot[2*j]   = first_pair[j] && hit[2*j];
            key_slot[2*j+1] = first_pair[j] && !hit[2*j];
        end
    end

    // Enumerating contexts take the key port ahead of the probe in L4.
    // The enables need no hit test of their own, because first_pair is
    // zero without a hit, which keeps the wide OR off the SRAM pins.
    assign key_ready   = update_valid && !enum_request && credit_ok;
    assign any_hit     = |pair;
    assign key_issue   = key_ready && any_hit;
    assign key_enable  = key_ready ? first_pair : 6'd0;
    assign update_mask = key_issue ? hit & ~key_slot : hit;

endmodule
