// ------------------------------------------------------------------
// hje_output_stage.sv
// Four-beat result buffer driving the result port
// ------------------------------------------------------------------

module hje_output_stage (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         port_enable,

    // Dispatch output bus
    input  logic         out_valid,
    input  logic [255:0] out_data,
    input  logic [3:0]   out_keep,
    input  logic         out_last,
    output logic         out_credit,

    // Result output port
    output logic [255:0] m_res_tdata,
    output logic [31:0]  m_res_tkeep,
    output logic         m_res_tlast,
    output logic         m_res_tvalid,
    input  logic         m_res_tready
);

    // The head register drives the port and three spare entries hold the
    // beats that arrive while it waits. The four entries match the
    // dispatch's four credits, one for each cycle of the credit loop.
    localparam int SPARES = 3;

    logic         head_valid;
    logic [255:0] head_data;
    logic [3:0]   head_keep;
    logic         head_last;

    logic [255:0] spare_data [SPARES];
    logic [3:0]   spare_keep [SPARES];
    logic         spare_last [SPARES];
    logic [1:0]   spare_count;
    logic [1:0]   spare_write_index;
    logic [1:0]   spare_read_index;

    logic         pop;
    logic         head_free;
    logic         head_from_spare;
    logic         head_from_input;
    logic         spare_write;

    function automatic logic [1:0] next_index(input logic [1:0] index);
        return (index == 2'(SPARES - 1)) ? 2'd0 : index + 2'd1;
    endfunction

    // Port
    assign m_res_tvalid = head_valid & port_enable;
    assign m_res_tdata  = head_data;
    assign m_res_tlast  = head_last;

    for (genvar slot = 0; slot < 4; slot++) begin : g_keep
        assign m_res_tkeep[8*slot +: 8] = {8{head_keep[slot]}};
    end

    // Buffer control
    assign pop             = m_res_tvalid & m_res_tready;
    assign head_free       = !head_valid || pop;
    assign head_from_spare = head_free && spare_count != 2'd0;
    assign head_from_input = head_free && spare_count == 2'd0 && out_valid;
    assign spare_write     = out_valid && !head_from_input;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            head_valid        <= 1'b0;
            spare_count       <= 2'd0;
            spare_write_index <= 2'd0;
            spare_read_index  <= 2'd0;
            out_credit        <= 1'b0;
        end else begin
            head_valid        <= head_from_spare || head_from_input || !head_free;
            spare_count       <= spare_count + {1'b0, spare_write} - {1'b0, head_from_spare};
            if (spare_write) begin
                spare_write_index <= next_index(spare_write_index);
            end
            if (head_from_spare) begin
                spare_read_index <= next_index(spare_read_index);
            end
            out_credit        <= pop;
        end
    end

    // Head register
    always_ff @(posedge clk) begin
        if (head_from_spare) begin
            head_data <= spare_data[spare_read_index];
            head_keep <= spare_keep[spare_read_index];
            head_last <= spare_last[spare_read_index];
        end else if (head_from_input) begin
            head_data <= out_data;
            head_keep <= out_keep;
            head_last <= out_last;
        end
    end

    // Spare entries
    always_ff @(posedge clk) begin
        if (spare_write) begin
            spare_data[spare_write_index] <= out_data;
            spare_keep[spare_write_index] <= out_keep;
            spare_last[spare_write_index] <= out_last;
        end
    end

endmodule
