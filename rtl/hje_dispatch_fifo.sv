// ------------------------------------------------------------------
// hje_dispatch_fifo.sv
// Per-lane result register and result FIFO
// ------------------------------------------------------------------

module hje_dispatch_fifo (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        res_valid,
    input  logic        res_end,
    input  logic [31:0] res_probe_row,
    input  logic [31:0] res_build_row,
    output logic        res_credit,
    output logic        lane_end,
    input  logic        take,
    output logic        head_valid,
    output logic [63:0] head_match,
    output logic        pending
);

    logic        result_valid;
    logic        result_end;
    logic [63:0] result_match;

    logic [6:0]  count;
    logic [5:0]  write_addr;
    logic [5:0]  read_addr;
    logic        write;
    logic        read;
    logic [63:0] read_data;
    logic [1:0]  occupancy;

    logic        fetch_valid;
    logic        spare_valid;
    logic [63:0] spare_match;

    // ------------------------------------------------------------------
    // Result register
    // ------------------------------------------------------------------
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            result_valid <= 1'b0;
            result_end   <= 1'b0;
        end else begin
            result_valid <= res_valid;
            result_end   <= res_end;
        end
    end

    always_ff @(posedge clk) begin
        result_match <= {res_build_row, res_probe_row};
    end

    assign write    = result_valid && !result_end;
    assign lane_end = result_valid && result_end;

    // ------------------------------------------------------------------
    // FIFO SRAM
    // ------------------------------------------------------------------
    hje_sram_64x64_2p u_sram (
        .clk   (clk),
        .wen   (write),
        .waddr (write_addr),
        .wdata (result_match),
        .ren   (read),
        .raddr (read_addr),
        .rdata (read_data)
    );

    // ------------------------------------------------------------------
    // Read issue
    // ------------------------------------------------------------------
    // A read is issued only while the head and spare registers can take
    // its word whatever the packer does next cycle.
    assign occupancy = 2'(head_valid) + 2'(spare_valid) + 2'(fetch_valid) - 2'(take);
    assign read      = count != 7'd0 && occupancy <= 2'd1;
    assign pending   = count != 7'd0 || fetch_valid || spare_valid;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            count       <= '0;
            write_addr  <= '0;
            read_addr   <= '0;
            res_credit  <= 1'b0;
            fetch_valid <= 1'b0;
        end else begin
            count       <= count + 7'(write) - 7'(read);
            write_addr  <= write_addr + 6'(write);
            read_addr   <= read_addr + 6'(read);
            res_credit  <= read;
            fetch_valid <= read;
        end
    end

    // ------------------------------------------------------------------
    // Head and spare registers
    // ------------------------------------------------------------------
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            head_valid  <= 1'b0;
            spare_valid <= 1'b0;
        end else if (head_valid && !take) begin
            spare_valid <= spare_valid || fetch_valid;
        end else begin
            head_valid  <= spare_valid || fetch_valid;
            spare_valid <= spare_valid && fetch_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (head_valid && !take) begin
            if (fetch_valid) begin
                spare_match <= read_data;
            end
        end else if (spare_valid) begin
            head_match  <= spare_match;
            spare_match <= read_data;
        end else begin
            head_match <= read_data;
        end
    end

endmodule
