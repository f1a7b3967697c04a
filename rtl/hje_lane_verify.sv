// ------------------------------------------------------------------
// hje_lane_verify.sv
// Key select, key compare, result register and credits
// ------------------------------------------------------------------

module hje_lane_verify #(
    parameter  int CONTEXTS = 8,
    localparam int INDEX    = $clog2(CONTEXTS)
) (
    input  logic             clk,
    input  logic             rst_n,

    input  logic             issue_valid,
    input  logic [INDEX-1:0] issue_index,
    input  logic [11:0]      issue_slot,
    input  logic [127:0]     key_word [6],

    output logic [INDEX-1:0] payload_index,
    input  logic [31:0]      payload_key,
    input  logic [31:0]      payload_row,

    input  logic             end_marker,
    input  logic             result_credit,
    output logic             credit_ok,
    output logic             pending,

    output logic             res_valid,
    output logic             res_end,
    output logic [31:0]      res_probe_row,
    output logic [31:0]      res_build_row
);

    localparam logic [6:0] RESULT_CREDITS = 7'd64;

    logic         access_valid;
    logic [11:0]  access_slot;
    logic [63:0]  entry;
    logic         check_valid;
    logic [63:0]  check_entry;
    logic [31:0]  check_key;
    logic [31:0]  check_row;
    logic         match;
    logic         miss;
    logic [6:0]   credits;

    // ------------------------------------------------------------------
    // L5: key SRAM access
    // ------------------------------------------------------------------
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            access_valid <= 1'b0;
        end else begin
            access_valid <= issue_valid;
        end
    end

    always_ff @(posedge clk) begin
        payload_index <= issue_index;
        access_slot   <= issue_slot;
    end

    // Only the SRAM that was read drives known data, so the select is an
    // AND-OR on the one-hot slot rather than an indexed mux.
    always_comb begin
        entry = '0;
        for (int s = 0; s < 12; s++) begin
            if (access_slot[s]) begin
                entry = entry | key_word[s/2][64*(s%2) +: 64];
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            check_valid <= 1'b0;
        end else begin
            check_valid <= access_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (access_valid) begin
            check_entry <= entry;
        end
        check_key <= payload_key;
        check_row <= payload_row;
    end

    // ------------------------------------------------------------------
    // L6: key compare and result register
    // ------------------------------------------------------------------
    assign match = check_entry[31:0] == check_key;
    assign miss  = check_valid && !match;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            res_valid <= 1'b0;
            res_end   <= 1'b0;
        end else begin
            res_valid <= (check_valid && match) || end_marker;
            res_end   <= end_marker;
        end
    end

    always_ff @(posedge clk) begin
        if (check_valid && match) begin
            res_probe_row <= check_row;
            res_build_row <= check_entry[63:32];
        end
    end

    assign pending = access_valid || check_valid;

    // ------------------------------------------------------------------
    // Result credits
    // ------------------------------------------------------------------
    // A key read takes a credit, and a key that differs returns it in L6.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            credits <= RESULT_CREDITS;
        end else begin
            credits <= credits - 7'(issue_valid) + 7'(miss) + 7'(result_credit);
        end
    end

    assign credit_ok = credits != 7'd0;

endmodule
