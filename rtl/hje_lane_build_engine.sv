// ------------------------------------------------------------------
// hje_lane_build_engine.sv
// Build read-modify-write, chain walk and search
// ------------------------------------------------------------------

module hje_lane_build_engine (
    input  logic         clk,
    input  logic         rst_n,

    input  logic         start,
    input  logic [31:0]  start_key,
    input  logic [31:0]  start_row,
    input  logic [7:0]   start_fp,
    input  logic [7:0]   start_bucket,
    input  logic [7:0]   generation,
    input  logic [116:0] bucket_word,
    input  logic [127:0] key_word [6],

    output logic         idle,
    output logic [7:0]   bucket,
    output logic         read_request,
    input  logic         read_grant,
    output logic         write_request,
    output logic [127:0] write_word,
    output logic [5:0]   key_write,
    output logic [127:0] key_write_word,
    output logic         entry_written
);

    typedef enum logic [2:0] {
        IDLE  = 3'd0,
        READ  = 3'd1,
        DATA  = 3'd2,
        WRITE = 3'd3,
        LINK  = 3'd4
    } state_t;

    localparam logic [3:0] FULL = 4'd12;

    state_t      state;
    logic [7:0]  address;
    logic        searching;
    logic [31:0] build_key;
    logic [31:0] build_row;
    logic [7:0]  build_fp;
    logic [7:0]  from_address;
    logic [95:0] from_fps;
    logic [95:0] target_fps;
    logic [3:0]  target_count;
    logic        target_half;
    logic [5:0]  target_sram;
    logic [63:0] other_half;

    logic        current;
    logic [3:0]  count;
    logic        linked;
    logic        full;
    logic        follow;
    logic [7:0]  next_address;
    logic [95:0] inserted_fps;
    logic [63:0] read_other_half;

    // ------------------------------------------------------------------
    // Bucket word just read
    // ------------------------------------------------------------------
    assign current      = bucket_word[116:109] == generation;
    assign count        = current ? bucket_word[99:96] : 4'd0;
    assign linked       = current && bucket_word[108];
    assign full         = count == FULL;
    assign follow       = linked && !searching;
    assign next_address = follow ? bucket_word[107:100] : address + 8'd1;

    always_comb begin
        for (int s = 0; s < 12; s++) begin
            inserted_fps[8*s +: 8] = count == 4'(s) ? build_fp : bucket_word[8*s +: 8];
        end
    end

    // The target slot's key word came with the bucket read. Keep the
    // other half so the key SRAM write can merge it.
    always_comb begin
        read_other_half = '0;
        for (int s = 0; s < 12; s++) begin
            if (count == 4'(s)) begin
                read_other_half = read_other_half | key_word[s/2][64*(1-s%2) +: 64];
            end
        end
    end

    // ------------------------------------------------------------------
    // Bucket port requests
    // ------------------------------------------------------------------
    // The next chain or search read is issued straight from the SRAM
    // output, so each further bucket read costs the build one cycle.
    assign idle          = state == IDLE;
    assign read_request  = state == READ || (state == DATA && full);
    assign write_request = state == WRITE || state == LINK;
    assign entry_written = state == WRITE;

    always_comb begin
        case (state)
            DATA:    bucket = next_address;
            LINK:    bucket = from_address;
            default: bucket = address;
        endcase
    end

    always_comb begin
        if (state == WRITE) begin
            write_word = {11'd0, generation, 1'b0, 8'd0, target_count, target_fps};
        end else begin
            write_word = {11'd0, generation, 1'b1, address, FULL, from_fps};
        end
    end

    assign key_write      = state == WRITE ? target_sram : 6'd0;
    assign key_write_word = target_half ? {build_row, build_key, other_half} : {other_half, build_row, build_key};

    // ------------------------------------------------------------------
    // State
    // ------------------------------------------------------------------
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            state <= IDLE;
        end else begin
            case (state)
                IDLE: begin
                    if (start) begin
                        state <= DATA;
                    end
                end
                READ: begin
                    if (read_grant) begin
                        state <= DATA;
                    end
                end
                DATA: begin
                    if (!full) begin
                        state <= WRITE;
                    end else if (!read_grant) begin
                        state <= READ;
                    end
                end
                WRITE: begin
                    if (searching) begin
                        state <= LINK;
                    end else begin
                        state <= IDLE;
                    end
                end
                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    always_ff @(posedge clk) begin
        if (state == IDLE && start) begin
            address   <= start_bucket;
            searching <= 1'b0;
            build_key <= start_key;
            build_row <= start_row;
            build_fp  <= start_fp;
        end

        if (state == DATA && full) begin
            address <= next_address;
            if (!follow) begin
                searching <= 1'b1;
            end
            if (!linked && !searching) begin
                from_address <= address;
                from_fps     <= bucket_word[95:0];
            end
        end

        if (state == DATA && !full) begin
            target_fps   <= inserted_fps;
            target_count <= count + 4'd1;
            target_half  <= count[0];
            other_half   <= read_other_half;
            for (int j = 0; j < 6; j++) begin
                target_sram[j] <= count[3:1] == 3'(j);
            end
        end
    end

endmodule
