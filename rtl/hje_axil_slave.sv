// ------------------------------------------------------------------
// hje_axil_slave.sv
// AXI4-Lite slave, one write and one read at a time
// ------------------------------------------------------------------

module hje_axil_slave (
    input  logic        clk,
    input  logic        rst_n,

    // AXI4-Lite port
    // Address bits [1:0] and the upper data and strobe bits reach no
    // register.
    // verilator lint_off UNUSEDSIGNAL
    input  logic [11:0] s_axil_awaddr,
    input  logic        s_axil_awvalid,
    output logic        s_axil_awready,
    input  logic [31:0] s_axil_wdata,
    input  logic [3:0]  s_axil_wstrb,
    input  logic        s_axil_wvalid,
    output logic        s_axil_wready,
    output logic [1:0]  s_axil_bresp,
    output logic        s_axil_bvalid,
    input  logic        s_axil_bready,
    input  logic [11:0] s_axil_araddr,
    // verilator lint_on UNUSEDSIGNAL
    input  logic        s_axil_arvalid,
    output logic        s_axil_arready,
    output logic [31:0] s_axil_rdata,
    output logic [1:0]  s_axil_rresp,
    output logic        s_axil_rvalid,
    input  logic        s_axil_rready,

    // Register access
    output logic        write_enable,
    output logic [9:0]  write_address,
    output logic [15:0] write_data,
    output logic        write_byte_enable,
    output logic        read_enable,
    output logic [9:0]  read_address,
    input  logic        read_done,
    input  logic [31:0] read_data,
    input  logic        write_unmapped,
    input  logic        read_unmapped
);

    logic       write_ready;
    logic       write_accept;
    logic       write_busy;
    logic       write_response;
    logic       read_ready;
    logic       read_accept;
    logic       read_request;
    logic       read_busy;
    logic       read_response;

    // Port outputs
    // The control synchronizer output forces every ready and valid low at
    // once when ctl_rst_n falls, ahead of the synchronous reset.
    assign s_axil_awready = write_ready & rst_n;
    assign s_axil_wready  = write_ready & rst_n;
    assign s_axil_bvalid  = write_response & rst_n;
    assign s_axil_arready = read_ready & rst_n;
    assign s_axil_rvalid  = read_response & rst_n;

    // Error responses
    // No new request is accepted while a response waits, so the address
    // registers still hold the address of the answered transfer and the
    // code is decoded from them. SLVERR is 2'b10.
    assign s_axil_bresp = {s_axil_bvalid & write_unmapped, 1'b0};
    assign s_axil_rresp = {s_axil_rvalid & read_unmapped, 1'b0};

    assign write_accept = s_axil_awvalid & s_axil_wvalid & s_axil_awready;
    assign read_accept  = s_axil_arvalid & s_axil_arready;

    // Readies
    // The ready registers follow the valids through reset, so a request
    // presented during reset is accepted on the third edge after release.
    // The outputs stay low until then because they are gated by rst_n.
    always_ff @(posedge clk) begin
        write_ready <= s_axil_awvalid & s_axil_wvalid & !write_accept & !write_enable & !write_response;
        read_ready  <= s_axil_arvalid & !read_accept & !read_request & !read_busy & !read_response;
    end

    // Accepted requests
    // The register access starts on the edge after the accept, from these
    // registers beside the pins, because the port's input delay leaves too
    // little of the cycle to reach the sensor interface.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            write_enable <= 1'b0;
            write_busy   <= 1'b0;
            read_request <= 1'b0;
        end else begin
            write_enable <= write_accept;
            write_busy   <= write_enable;
            read_request <= read_accept | read_request & !read_enable;
        end
    end

    always_ff @(posedge clk) begin
        if (write_accept) begin
            write_address     <= s_axil_awaddr[11:2];
            write_data        <= s_axil_wdata[15:0];
            write_byte_enable <= s_axil_wstrb[0];
        end
        if (read_accept) begin
            read_address <= s_axil_araddr[11:2];
        end
    end

    // A read waits while a write accepted on the same or the previous edge
    // takes effect, because a counter clear reaches the counters one
    // ctl_clk cycle after the register write.
    assign read_enable = read_request & !write_enable & !write_busy;

    // Write response
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            write_response <= 1'b0;
        end else begin
            write_response <= write_enable | write_response & !s_axil_bready;
        end
    end

    // Read response
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            read_busy     <= 1'b0;
            read_response <= 1'b0;
            s_axil_rdata  <= 32'd0;
        end else begin
            read_busy     <= (read_enable | read_busy) & !read_done;
            read_response <= read_done | read_response & !s_axil_rready;
            if (read_done) begin
                s_axil_rdata <= read_data;
            end
        end
    end

endmodule
