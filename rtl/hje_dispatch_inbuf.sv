// ------------------------------------------------------------------
// hje_dispatch_inbuf.sv
// Six-beat tuple input buffer
// ------------------------------------------------------------------

module hje_dispatch_inbuf (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic         tup_valid,
    input  logic [127:0] tup_data,
    input  logic [1:0]   tup_present,
    input  logic         tup_probe,
    input  logic         tup_last,
    output logic         tup_credit,
    input  logic         pop,
    input  logic         release_last,
    output logic         head_valid,
    output logic [127:0] head_data,
    output logic [1:0]   head_present,
    output logic         head_probe,
    output logic         head_last,
    output logic [3:0]   head_target0,
    output logic [3:0]   head_target1
);

    localparam int DEPTH = 6;
    localparam int WIDTH = 140;

    logic [DEPTH-1:0]            write_ptr;
    logic [DEPTH-1:0]            read_ptr;
    logic [DEPTH-1:0]            entry_valid;
    logic [DEPTH-1:0]            write_select;
    logic [DEPTH-1:0]            read_select;
    logic [DEPTH:0][WIDTH-1:0]   head_chain;

    // ------------------------------------------------------------------
    // Entries
    // ------------------------------------------------------------------
    // The target lanes are decoded in every entry rather than after the head
    // multiplexer, which keeps the multiplexer out of the queue write path.
    for (genvar i = 0; i < DEPTH; i++) begin : g_entry
        logic         gclk;
        logic [127:0] data;
        logic [1:0]   present;
        logic         probe;
        logic         last;
        logic [1:0]   lane0;
        logic [1:0]   lane1;
        logic [7:0]   targets;

        assign write_select[i] = tup_valid && write_ptr[i];
        assign read_select[i]  = pop && read_ptr[i];

        hje_clock_gate u_gate (
            .clk     (clk),
            .en      (write_select[i]),
            .test_en (scan_en),
            .gclk    (gclk)
        );

        always_ff @(posedge gclk) begin
            data    <= tup_data;
            present <= tup_present;
            probe   <= tup_probe;
            last    <= tup_last;
        end

        hje_dispatch_hash #(
            .LOW  (0),
            .HIGH (1)
        ) u_hash0 (
            .key  (data[31:0]),
            .hash (lane0)
        );

        hje_dispatch_hash #(
            .LOW  (0),
            .HIGH (1)
        ) u_hash1 (
            .key  (data[95:64]),
            .hash (lane1)
        );

        for (genvar k = 0; k < 4; k++) begin : g_lane
            assign targets[k]     = present[0] && lane0 == 2'(k);
            assign targets[k + 4] = present[1] && lane1 == 2'(k);
        end

        assign head_chain[i + 1] = head_chain[i] | ({WIDTH{read_ptr[i]}} & {targets, last, probe, present, data});
    end

    // ------------------------------------------------------------------
    // Head
    // ------------------------------------------------------------------
    // The read pointer is one-hot and selects the head by AND-OR.
    assign head_chain[0] = '0;
    assign head_valid    = |(entry_valid & read_ptr);
    assign {head_target1, head_target0, head_last, head_probe, head_present, head_data} = head_chain[DEPTH];

    // ------------------------------------------------------------------
    // Pointers and credit
    // ------------------------------------------------------------------
    // The credit of a beat with tup_last is held back until the side's
    // barrier opens. The input stage keeps the port closed until every
    // credit is back.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            write_ptr   <= DEPTH'(1);
            read_ptr    <= DEPTH'(1);
            entry_valid <= '0;
            tup_credit  <= 1'b0;
        end else begin
            if (tup_valid) begin
                write_ptr <= {write_ptr[DEPTH-2:0], write_ptr[DEPTH-1]};
            end
            if (pop) begin
                read_ptr <= {read_ptr[DEPTH-2:0], read_ptr[DEPTH-1]};
            end
            entry_valid <= (entry_valid | write_select) & ~read_select;
            tup_credit  <= (pop && !head_last) || release_last;
        end
    end

endmodule
