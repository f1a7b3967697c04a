// ------------------------------------------------------------------
// vt_sensor_model.sv
// Voltage and temperature sensor model with its pin watch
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

    import hje_sensor_stim::*;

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

    // ==============================================================
    // Pin watch
    // ==============================================================

    // On each edge sel must be a known 0 while the control domain is in
    // reset, that is with ctl_rst_n low and on the two edges after it
    // rises, and otherwise high only for a SENSOR request that the slave
    // has taken and not yet served. The bench reports what is recorded.
    int unsigned since_release = 0;
    int unsigned falls_seen    = 0;
    int unsigned requests_seen = 0;
    int unsigned pending       = 0;

    always_comb select_pin = sel;

    task automatic record(input string text);
        faults++;
        last_fault = $sformatf("control clock edge %0d: %s", edges, text);
    endtask

    // Edges before the reset pins first fall come from the simulator's
    // initial values and are only counted. The clock stops while both
    // pins are low, so the reset window restarts on the pin's fall, which
    // may come with no edge.
    always @(posedge clk) begin : watch
        bit          in_reset;
        int unsigned taken;
        string       pins;
        if (!watch_on) begin
            if (sel !== 1'b0) early_accesses++;
        end else begin
            edges++;
            taken         = requests_taken - requests_seen;
            requests_seen = requests_taken;
            if (falls_seen != control_reset_falls) begin
                falls_seen    = control_reset_falls;
                since_release = 0;
            end
            if (control_reset_n !== 1'b1) since_release = 0;
            else if (since_release < 3) since_release++;
            in_reset = since_release <= 2;
            if (in_reset) begin
                edges_in_reset++;
                pending = 0;
            end

            if (sel !== 1'b0) begin
                accesses++;
                pins = $sformatf("we %b addr %0d wdata %04h", we, addr, wdata);
                if (sel !== 1'b1) begin
                    record($sformatf("unknown sel %b", sel));
                end else if (in_reset && since_release == 0) begin
                    record($sformatf("access in control reset, ctl_rst_n low (%s)", pins));
                end else if (in_reset) begin
                    record($sformatf("access in control reset, edge %0d after ctl_rst_n rose (%s)", since_release, pins));
                end else if (pending == 0) begin
                    record($sformatf("access with no SENSOR request waiting (%s)", pins));
                end else begin
                    pending--;
                end
                if ((^{we, addr, wdata}) === 1'bx) record("access with unknown we, addr or wdata");
            end

            // requests taken on this edge
            if (!in_reset) pending += taken;
        end
    end

endmodule
