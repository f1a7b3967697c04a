// ------------------------------------------------------------------
// hje_dispatch_queue.sv
// Per-lane request queue and request port
// ------------------------------------------------------------------

module hje_dispatch_queue (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        target0,
    input  logic        push0,
    input  logic        push1,
    input  logic [63:0] tuple0,
    input  logic [63:0] tuple1,
    input  logic        side_end,
    input  logic        side_probe,
    output logic        room,
    output logic        req_valid,
    output logic [1:0]  req_op,
    output logic [31:0] req_key,
    output logic [31:0] req_row,
    output logic [7:0]  req_bucket,
    output logic [7:0]  req_fp,
    input  logic        req_credit
);

    logic [7:0]       count;
    logic [7:0]       count_read;
    logic [7:0]       count_next;
    logic             write_bank;
    logic             read_bank;
    logic [1:0][5:0]  write_addr;
    logic [1:0][5:0]  read_addr;
    logic [1:0]       write_enable;
    logic [1:0]       read_enable;
    logic [1:0][63:0] write_data;
    logic [1:0][63:0] read_data;

    logic [3:0]       credits;
    logic             credit_in;
    logic             credit_ready;
    logic             end_pending;
    logic             read;
    logic             marker;

    logic             fetch_valid;
    logic             fetch_end;
    logic             fetch_bank;
    logic             word_valid;
    logic             word_end;
    logic [63:0]      word;
    logic [17:2]      hash;

    // ------------------------------------------------------------------
    // Queue SRAMs
    // ------------------------------------------------------------------
    // Entries alternate between the two banks. Both tuples of a beat for
    // this lane are written in one cycle, tuple 0 into the bank whose turn it is.
    for (genvar b = 0; b < 2; b++) begin : g_bank
        assign write_enable[b] = (push0 && write_bank == 1'(b)) || (push1 && (write_bank ^ push0) == 1'(b));
        assign write_data[b]   = (target0 && write_bank == 1'(b)) ? tuple0 : tuple1;
        assign read_enable[b]  = read && read_bank == 1'(b);

        hje_sram_64x64_2p u_sram (
            .clk   (clk),
            .wen   (write_enable[b]),
            .waddr (write_addr[b]),
            .wdata (write_data[b]),
            .ren   (read_enable[b]),
            .raddr (read_addr[b]),
            .rdata (read_data[b])
        );
    end

    // ------------------------------------------------------------------
    // Occupancy and room
    // ------------------------------------------------------------------
    assign room = count <= 8'd126;

    // ------------------------------------------------------------------
    // Read issue
    // ------------------------------------------------------------------
    // An entry is counted only from the edge that writes it, which keeps
    // every read off its own write edge. A returned credit is spent in the
    // cycle it is captured.
    assign credit_ready = credits != 4'd0 || credit_in;
    assign read         = count != 8'd0 && credit_ready;
    assign marker       = end_pending && count == 8'd0 && credit_ready;

    // Pushes arrive late in the cycle behind the lane hash. The sums are
    // formed from the registers and the pushes only select among them.
    assign count_read = read ? count - 8'd1 : count;

    always_comb begin
        count_next = count_read;
        if (push0 && push1) begin
            count_next = count_read + 8'd2;
        end else if (push0 || push1) begin
            count_next = count_read + 8'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            count       <= '0;
            write_bank  <= 1'b0;
            read_bank   <= 1'b0;
            write_addr  <= '0;
            read_addr   <= '0;
            credits     <= 4'd8;
            credit_in   <= 1'b0;
            end_pending <= 1'b0;
        end else begin
            count      <= count_next;
            write_bank <= write_bank ^ push0 ^ push1;
            read_bank  <= read_bank ^ read;
            for (int b = 0; b < 2; b++) begin
                if (write_enable[b]) begin
                    write_addr[b] <= write_addr[b] + 6'd1;
                end
                if (read_enable[b]) begin
                    read_addr[b] <= read_addr[b] + 6'd1;
                end
            end

            credit_in <= req_credit;
            credits   <= credits - 4'(read || marker) + 4'(credit_in);

            if (side_end) begin
                end_pending <= 1'b1;
            end else if (marker) begin
                end_pending <= 1'b0;
            end
        end
    end

    // ------------------------------------------------------------------
    // Fetch, read register, request register
    // ------------------------------------------------------------------
    hje_dispatch_hash #(
        .LOW  (2),
        .HIGH (17)
    ) u_hash (
        .key  (word[31:0]),
        .hash (hash)
    );

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            fetch_valid <= 1'b0;
            fetch_end   <= 1'b0;
            word_valid  <= 1'b0;
            word_end    <= 1'b0;
            req_valid   <= 1'b0;
            req_op      <= 2'd0;
        end else begin
            fetch_valid <= read || marker;
            fetch_end   <= marker;
            word_valid  <= fetch_valid;
            word_end    <= fetch_end;
            req_valid   <= word_valid;
            req_op      <= {word_end, side_probe};
        end
    end

    always_ff @(posedge clk) begin
        fetch_bank <= read_bank;
        word       <= fetch_bank ? read_data[1] : read_data[0];
        req_key    <= word[31:0];
        req_row    <= word[63:32];
        req_bucket <= hash[9:2];
        req_fp     <= hash[17:10];
    end

endmodule
