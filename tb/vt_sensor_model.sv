// ------------------------------------------------------------------
// vt_sensor_model.sv
// Simulation model of the voltage and temperature sensor
// ------------------------------------------------------------------

module vt_sensor (
    input  logic        clk,
    input  logic        sel,
    input  logic        we,
    input  logic [3:0]  addr,
    input  logic [15:0] wdata,
    output logic [15:0] rdata,
    output logic        droop
);

    localparam logic [15:0] VT_ID = 16'h5654;

    logic [15:0] thresh;
    logic        force_alarm;
    logic [15:0] thresh_next;
    logic        force_alarm_next;
    logic [15:0] read_word;

    // Power-up values
    initial begin
        thresh      = 16'h0258;
        force_alarm = 1'b0;
        rdata       = 16'h0000;
    end

    assign droop = hje_sensor_stim::droop_in | force_alarm;

    // Register writes
    assign thresh_next      = sel && we && addr == 4'd3 ? wdata : thresh;
    assign force_alarm_next = sel && we && addr == 4'd4 ? wdata[0] : force_alarm;

    // A write access returns the written register
    always_comb begin
        case (addr)
            4'd0:    read_word = VT_ID;
            4'd1:    read_word = hje_sensor_stim::voltage_code;
            4'd2:    read_word = hje_sensor_stim::temp_code;
            4'd3:    read_word = thresh_next;
            4'd4:    read_word = {15'd0, force_alarm_next};
            default: read_word = 16'h0000;
        endcase
    end

    // Register port, read data 260 ps after the edge
    always @(posedge clk) begin
        if (sel) begin
            thresh      <= thresh_next;
            force_alarm <= force_alarm_next;
            rdata       <= #260ps read_word;
        end
    end

endmodule
