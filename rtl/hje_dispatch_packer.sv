// ------------------------------------------------------------------
// hje_dispatch_packer.sv
// Result beat packer and output register
// ------------------------------------------------------------------

module hje_dispatch_packer (
    input  logic         clk,
    input  logic         rst_n,
    input  logic [3:0]   head_valid,
    input  logic [255:0] head_match,
    input  logic [3:0]   pending,
    input  logic         drain,
    output logic [3:0]   take,
    output logic         last_sent,
    output logic         last_out,
    output logic         out_valid,
    output logic [255:0] out_data,
    output logic [3:0]   out_keep,
    output logic         out_last,
    input  logic         out_credit,
    output logic [2:0]   stat_matches,
    output logic         stat_side
);

    logic [2:0]   credits;
    logic         credit_in;
    logic         credit_ready;
    logic         last_now;
    logic         send;
    logic [2:0]   filled;
    logic [255:0] packed_data;
    logic [3:0]   packed_keep;

    // ------------------------------------------------------------------
    // Beat decision
    // ------------------------------------------------------------------
    // The loop through the output stage takes four cycles, so the packer
    // starts with four credits. A returned credit is spent in the cycle it
    // is captured, which takes one cycle off the loop.
    assign credit_ready = credits != 3'd0 || credit_in;
    assign last_now     = drain && !(|pending);
    assign send         = credit_ready && ((|head_valid) || last_now);
    assign take         = head_valid & {4{send}};
    assign last_sent    = send && last_now;
    assign last_out     = out_valid && out_last;

    // ------------------------------------------------------------------
    // Slot packing
    // ------------------------------------------------------------------
    always_comb begin
        filled      = '0;
        packed_data = '0;
        for (int k = 0; k < 4; k++) begin
            for (int j = 0; j < 4; j++) begin
                if (head_valid[k] && filled == 3'(j)) begin
                    packed_data[64*j +: 64] = packed_data[64*j +: 64] | head_match[64*k +: 64];
                end
            end
            filled = filled + 3'(head_valid[k]);
        end
        for (int j = 0; j < 4; j++) begin
            packed_keep[j] = filled > 3'(j);
        end
    end

    // ------------------------------------------------------------------
    // Output register and credits
    // ------------------------------------------------------------------
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            credits      <= 3'd4;
            credit_in    <= 1'b0;
            out_valid    <= 1'b0;
            out_last     <= 1'b0;
            out_keep     <= '0;
            stat_matches <= '0;
            stat_side    <= 1'b0;
        end else begin
            credit_in    <= out_credit;
            credits      <= credits - 3'(send) + 3'(credit_in);
            out_valid    <= send;
            out_last     <= last_sent;
            out_keep     <= packed_keep;
            stat_matches <= send ? filled : 3'd0;
            stat_side    <= last_sent;
        end
    end

    always_ff @(posedge clk) begin
        out_data <= packed_data;
    end

endmodule
