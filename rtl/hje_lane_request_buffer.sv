// ------------------------------------------------------------------
// hje_lane_request_buffer.sv
// Eight-entry lane request buffer with bypass
// ------------------------------------------------------------------

module hje_lane_request_buffer (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        in_valid,
    input  logic [1:0]  in_op,
    input  logic [31:0] in_key,
    input  logic [31:0] in_row,
    input  logic [7:0]  in_bucket,
    input  logic [7:0]  in_fp,
    input  logic        pop,
    output logic        head_valid,
    output logic [1:0]  head_op,
    output logic [31:0] head_key,
    output logic [31:0] head_row,
    output logic [7:0]  head_bucket,
    output logic [7:0]  head_fp
);

    localparam int STORED = 7;
    localparam int WIDTH  = 82;

    logic [2:0]       write_ptr;
    logic [2:0]       read_ptr;
    logic [2:0]       count;
    logic             stored_empty;
    logic             head_full;
    logic             head_clk;
    logic             take_stored;
    logic             take_input;
    logic             push;
    logic [WIDTH-1:0] in_entry;
    logic [WIDTH-1:0] head_entry;
    logic [WIDTH-1:0] entry [STORED];

    // The oldest request sits in a head register of its own, so the
    // bucket address sees a two-way mux rather than the whole buffer.
    assign in_entry     = {in_op, in_key, in_row, in_bucket, in_fp};
    assign stored_empty = count == 3'd0;
    assign take_stored  = head_full && pop && !stored_empty;
    assign take_input   = in_valid && (head_full ? pop && stored_empty : !pop);
    assign push         = in_valid && head_full && !(pop && stored_empty);

    // ------------------------------------------------------------------
    // Head
    // ------------------------------------------------------------------
    hje_clock_gate u_head_gate (
        .clk     (clk),
        .en      (take_stored || take_input),
        .test_en (scan_en),
        .gclk    (head_clk)
    );

    always_ff @(posedge head_clk) begin
        head_entry <= take_stored ? entry[read_ptr] : in_entry;
    end

    // An empty buffer passes the request register straight to the head.
    assign head_valid = head_full || in_valid;
    assign {head_op, head_key, head_row, head_bucket, head_fp} = head_full ? head_entry : in_entry;

    // ------------------------------------------------------------------
    // Stored entries
    // ------------------------------------------------------------------
    for (genvar i = 0; i < STORED; i++) begin : g_entry
        logic             gclk;
        logic             write_select;
        logic [WIDTH-1:0] request;

        assign write_select = push && write_ptr == 3'(i);

        hje_clock_gate u_gate (
            .clk     (clk),
            .en      (write_select),
            .test_en (scan_en),
            .gclk    (gclk)
        );

        always_ff @(posedge gclk) begin
            request <= in_entry;
        end

        assign entry[i] = request;
    end

    // ------------------------------------------------------------------
    // Pointers
    // ------------------------------------------------------------------
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            head_full <= 1'b0;
            write_ptr <= '0;
            read_ptr  <= '0;
            count     <= '0;
        end else begin
            if (head_full) begin
                if (pop) begin
                    head_full <= !stored_empty || in_valid;
                end
            end else begin
                head_full <= in_valid && !pop;
            end
            if (push) begin
                write_ptr <= write_ptr == 3'(STORED - 1) ? 3'd0 : write_ptr + 3'd1;
            end
            if (take_stored) begin
                read_ptr <= read_ptr == 3'(STORED - 1) ? 3'd0 : read_ptr + 3'd1;
            end
            if (push && !take_stored) begin
                count <= count + 3'd1;
            end else if (take_stored && !push) begin
                count <= count - 3'd1;
            end
        end
    end

endmodule
